# Revision B1 in mcf_lane: history_advance becomes slot_start & sample_valid

set clock_tree_built 1
set previous_stage final
source [file join [file dirname [info script]] .. .. flow mcf_lane load.tcl]
source [file join $flow_root eco b1 common.tcl]

# Revision A on its own extracted wires, in functional mode
read_corner_spef [file join $::env(RESULTS_DIR) final.spef]
set_case_analysis 0 [get_ports scan_en]

set advance_name u_history_write.history_advance
set advance [eco_net $advance_name]
set endpoints {}
foreach pin [get_fanout -from [get_nets $advance_name] -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    lappend endpoints [get_full_name $pin]
  }
}
if {[llength $endpoints] == 0} {
  error "$advance_name reaches no endpoint"
}
set slacks_before [change_slacks b $advance_name $endpoints]

# sample_valid register and the output it has
set valid_cells [get_cells -quiet u_history_write.sample_valid*]
if {[llength $valid_cells] != 1} {
  error "no single register u_history_write.sample_valid"
}
set valid [$block findInst [get_full_name $valid_cells]]
set valid_q ""
set valid_qn ""
foreach {pin name} {Q valid_q QN valid_qn} {
  set iterm [$valid findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set $name [$iterm getNet]
  }
}

# Change (b)
# The old driver keeps slot_start on a net of its own, and the new gate
# drives history_advance. Both spares come from the group nearest the
# loads, so that the old driver, the stronger cell, keeps the long wire.
global_route -start_incremental

set driver [net_driver $advance]
set loads_centre [net_centre $advance [$driver getInst]]
set slot_start [new_net b1_slot_start]
move_pin [$driver getInst] [[$driver getMTerm] getName] $slot_start

if {$valid_q ne ""} {
  set nand [take_spare b nand2 $loads_centre "NAND of slot_start and sample_valid"]
  set inverter [take_spare b inv $loads_centre "history_advance, the inverted NAND"]
  set advance_n [new_net b1_advance_n]
  move_pin $nand A $slot_start
  move_pin $nand B $valid_q
  move_pin $nand Y $advance_n
  move_pin $inverter A $advance_n
  move_pin $inverter Y $advance
} elseif {$valid_qn ne ""} {
  set inverter [take_spare b inv $loads_centre "slot_start inverted"]
  set nor [take_spare b nor2 $loads_centre "history_advance, NOR of the inverted slot_start and sample_valid QN"]
  set slot_start_n [new_net b1_slot_start_n]
  move_pin $inverter A $slot_start
  move_pin $inverter Y $slot_start_n
  move_pin $nor A $slot_start_n
  move_pin $nor B $valid_qn
  move_pin $nor Y $advance
} else {
  error "u_history_write.sample_valid has no connected output"
}
set gate_counts [check_gate_counts]

route_changes $::env(MAX_ROUTING_LAYER)

# B1 views
set def_file [write_b1_views mcf_lane]
set shapes [def_signal_shapes $def_file {M1}]
puts "b1: signal wires and patches on M1: [dict get $shapes M1]"
if {[dict get $shapes M1] > 0} {
  error "[dict get $shapes M1] signal wires or patches lie on M1"
}

set slacks_after [change_slacks b $advance_name $endpoints]

# Reports
write_spare_report [file join $report_dir spares.rpt]
set channel [open [file join $report_dir slack.rpt] w]
puts $channel "paths through $advance_name into [llength $endpoints] endpoints, scan_en at 0, ps"
puts $channel "revision A, [file join $::env(RESULTS_DIR) final.spef]"
puts $channel [join $slacks_before "\n"]
puts $channel "revision B1, [file join $out_dir final.spef]"
puts $channel [join $slacks_after "\n"]
puts $channel "nets rewired: [join [lsort [dict keys $eco_nets]] {, }]"
close $channel
puts [join [concat $slacks_before $slacks_after] "\n"]
