# Revision B1 in bahia_mcf: bit 0 of I and Q becomes sat_high | sat_low | dns_bit0

set clock_tree_built 1
set previous_stage final
source [file join [file dirname [info script]] .. .. flow bahia_mcf load.tcl]
source [file join $flow_root eco b1 common.tcl]

# Revision A on its own extracted wires, in functional mode
read_corner_spef [file join $::env(RESULTS_DIR) final.spef]
set_case_analysis 0 [get_ports scan_en]

# Bit 0 registers
# dns_sum[24] carries bit 0 of I and dns_sum[0] bit 0 of Q.
set sides {}
foreach {side bit} {i 24 q 0} {
  set register [get_fanin -to [get_ports "dns_sum\[$bit\]"] -startpoints_only -only_cells]
  if {[llength $register] != 1} {
    error "dns_sum\[$bit\] is not driven by exactly one register"
  }
  set nets [lmap name {sat_low sat_high dns_bit0} {string cat u_crossbar. $name _ $side}]
  foreach name $nets {
    eco_net $name
  }
  set data_pin [get_full_name [get_pins -of_objects $register -filter "lib_pin_name == D"]]
  dict set sides $side [list [$block findInst [get_full_name $register]] $nets $data_pin]
}

set slacks_before {}
dict for {side entry} $sides {
  lassign $entry register nets data_pin
  lappend slacks_before {*}[change_slacks a_$side $nets [list $data_pin]]
}

# Change (a)
# The AOI211 of a spare group has A2 on the group's one net, which makes it
# a three-input NOR, and the group's inverter turns it into the OR. The OR
# takes over the loads of revision A's bit 0 gate, the one cell that reads
# dns_bit0, so that the repeater chain from there to the register at the die
# edge stays as it is. Driving that wire from a spare inverter cost up to
# 240 ps at SS. The old gate stays in place with no load. The inverter is
# the free one nearest the old gate, and the NOR the one nearest the
# inverter, from the same group where it is free. Spares taken next to the
# chain's first cell instead left the NOR with the flags' long wires, which
# cost another 22 to 26 ps at SS where that cell lay 35 um from the old gate.
global_route -start_incremental

dict for {side entry} $sides {
  lassign $entry register nets data_pin
  lassign [lmap name $nets {eco_net $name}] low high bit_zero
  set readers {}
  foreach iterm [$bit_zero getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers [$iterm getInst]
    }
  }
  if {[llength $readers] != 1} {
    error "[$bit_zero getName] has [llength $readers] loads, expected the one bit 0 gate"
  }
  set old_gate [lindex $readers 0]
  set old_output {}
  foreach iterm [$old_gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_output [$iterm getNet]
    }
  }
  if {[llength $old_output] != 1} {
    error "bit 0 gate [$old_gate getName] has no single output net"
  }
  set loads {}
  foreach iterm [[lindex $old_output 0] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
    }
  }

  set inverter [take_spare a inv [inst_centre $old_gate] "bit 0 of [string toupper $side], in place of [$old_gate getName]"]
  set nor [take_spare a nor3 [inst_centre $inverter] "NOR of sat_low_$side, sat_high_$side and dns_bit0_$side"]
  set nor_net [new_net b1_bit0_${side}_n]
  set bit_net [new_net b1_bit0_$side]
  move_pin $nor A1 $low
  move_pin $nor B $high
  move_pin $nor C $bit_zero
  move_pin $nor Y $nor_net
  move_pin $inverter A $nor_net
  move_pin $inverter Y $bit_net
  foreach {inst pin} $loads {
    move_pin $inst $pin $bit_net
  }
}
set gate_counts [check_gate_counts]

route_changes $::env(MAX_ROUTING_LAYER)

# B1 views
set def_file [write_b1_views bahia_mcf]
set shapes [def_signal_shapes $def_file {M1 M8 M9}]
puts "b1: signal wires and patches: [dict get $shapes M1] on M1, [dict get $shapes M8] on M8, [dict get $shapes M9] on M9"
if {[tcl::mathop::+ {*}[dict values $shapes]] > 0} {
  error "signal wires lie outside M2 to M7: $shapes"
}

set slacks_after {}
dict for {side entry} $sides {
  lassign $entry register nets data_pin
  lappend slacks_after {*}[change_slacks a_$side $nets [list $data_pin]]
}

# Reports
write_spare_report [file join $report_dir spares.rpt]
set channel [open [file join $report_dir slack.rpt] w]
puts $channel "paths through the clamp flags and bit 0 into the dns_sum registers, scan_en at 0, ps"
puts $channel "revision A, [file join $::env(RESULTS_DIR) final.spef]"
puts $channel [join $slacks_before "\n"]
puts $channel "revision B1, [file join $out_dir final.spef]"
puts $channel [join $slacks_after "\n"]
puts $channel "nets rewired: [join [lsort [dict keys $eco_nets]] {, }]"
close $channel
puts [join [concat $slacks_before $slacks_after] "\n"]
