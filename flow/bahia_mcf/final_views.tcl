# Final database, DEF, netlist, the signal layers check and timing on extracted wires of bahia_mcf

# Final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
set def_file [file join $::env(RESULTS_DIR) final.def]
write_db [file join $::env(RESULTS_DIR) final.odb]
write_def $def_file
write_verilog [file join $::env(RESULTS_DIR) final.v]

# Layers of the signal nets
# Every signal wire and patch lies on M2 to M7: M1 keeps only the cells' own
# shapes, so that a metal-only change can leave it alone, and M8 and M9 only
# the power mesh. Vias down to M1 pins are allowed.
set channel [open $def_file]
set text [read $channel]
close $channel
regexp {\nNETS \d+ ;(.*)\nEND NETS} $text -> nets
set shapes {}
foreach layer {M1 M8 M9} {
  dict set shapes $layer [regexp -all "(?:ROUTED|NEW) $layer \\( \[^)\]*\\) (?:\\(|RECT)" $nets]
}
puts "signal wires and patches: [dict get $shapes M1] on M1, [dict get $shapes M8] on M8, [dict get $shapes M9] on M9"
if {[tcl::mathop::+ {*}[dict values $shapes]] > 0} {
  error "signal wires lie outside M2 to M7: $shapes"
}

# Timing on extracted wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) final.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_top_stage 8_final
