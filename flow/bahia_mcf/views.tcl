# bahia_mcf timing view of one corner (CORNERS names it), and the abstract LEF

set clock_tree_built 1
set previous_stage final
if {[llength $::env(CORNERS)] != 1} {
  error "a timing view is written with one corner loaded, not $::env(CORNERS)"
}
source [file join [file dirname [info script]] config.tcl]
set ::env(INPUT_HOLD_RESERVE) 0

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEWS_DIR)

# Constraints without drivers
# The top's constraints give every input a driving cell, which the model
# writer would fold into every arc from the clock port. The view is written
# from a copy of the functional constraints with those lines taken out, and
# the parent applies its own drivers. Every file of the constraints folder
# is copied, since revision C's constraints read revision A's.
set sdc_dir [file join $::env(VIEWS_DIR) constraints_$corner]
file mkdir $sdc_dir
set dropped 0
set constraint_dir [file dirname $::env(SDC_FILE)]
foreach source [lsort [glob [file join $constraint_dir bahia_mcf*.sdc] [file join $constraint_dir bahia_mcf*.tcl]]] {
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set channel [open [file join $sdc_dir [file tail $source]] w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
if {$dropped == 0} {
  error "no set_driving_cell line found in the constraints; the view would be written from them as they are"
}
set ::env(SDC_FILE) [file join $sdc_dir [file tail $::env(SDC_FILE)]]
puts "views: $dropped set_driving_cell line(s) left out of $::env(SDC_FILE)"

source [file join [file dirname [info script]] load.tcl]

if {[llength [get_lib_cells -quiet */mcf_lane]] != 1} {
  error "expected one mcf_lane timing view at $corner"
}

# Parasitics of the final layout
# The final stage extracts with the same rules for every corner, so its SPEF
# is read here in place of a new extraction.
read_spef [file join $::env(RESULTS_DIR) final.spef]

write_timing_model -library_name bahia_mcf_$corner -cell_name $::env(DESIGN_NAME) \
  [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)_$corner.lib]

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME).lef]
}
