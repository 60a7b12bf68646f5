# Scan shift timing of one level with scan_en free, at one corner

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common platform.tcl]
source [file join $project_root checks parasitics_once.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting TIMING_LEVEL]
if {$level ni {mcf_lane bahia_mcf}} {
  error "unknown level $level"
}
set corner [setting TIMING_CORNER]
if {![dict exists {ss SS ff FF} $corner]} {
  error "unknown corner $corner, expected ss or ff"
}
set out [setting TIMING_OUT]
file mkdir $out
set sdc_file [setting TIMING_SDC]
set lane_netlist [setting TIMING_LANE_NETLIST]
set lane_spef [setting TIMING_LANE_SPEF]
set inputs [list $sdc_file $lane_netlist $lane_spef]
if {$level eq "bahia_mcf"} {
  set top_netlist [setting TIMING_TOP_NETLIST]
  set top_spef [setting TIMING_TOP_SPEF]
  lappend inputs $top_netlist $top_spef
}
set stamps [lmap file $inputs {file mtime $file}]
set started [clock seconds]

# Libraries
suppress_msg 1212
foreach lib [asap7_cell_libs $::env(ASAP7_USE_VT) [dict get {ss SS ff FF} $corner]] {
  read_liberty $lib
}
# The SRAMs have a typical view only, which serves at every corner.
set memories {fakeram_256x128 fakeregfile_128x64}
foreach memory $memories {
  read_liberty [file join $::env(PLATFORM_DIR) lib NLDM $memory.lib]
}

# Netlists
read_verilog $lane_netlist
if {$level eq "bahia_mcf"} {
  read_verilog $top_netlist
}
link_design $level

# Only the kit's fill and tap cells have no timing view. Any other cell
# without one would leave its paths silently untimed.
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    set master [get_property $cell ref_name]
    if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
      dict incr missing $master
    }
  }
}
if {[dict size $missing]} {
  error "cells without a timing view: $missing"
}

# Parasitics
# The top's SPEF goes first. Each lane's SPEF, read after it, joins every port
# net to the top's net across the lane's edge, whereas the top's replaces
# what a net already has, so read last it would cut the boundary nets at the
# lane's pins.
set lanes {}
if {$level eq "bahia_mcf"} {
  set lanes [lsort -dictionary [lmap lane [get_cells -filter "ref_name == mcf_lane" *] {get_full_name $lane}]]
  if {[llength $lanes] != 8} {
    error "expected eight mcf_lane instances, found [llength $lanes]"
  }
}
proc read_parasitics {} {
  if {$::level eq "bahia_mcf"} {
    read_spef $::top_spef
    foreach lane $::lanes {
      read_spef -path $lane $::lane_spef
    }
  } else {
    read_spef $::lane_spef
  }
}
read_parasitics

# Every driver with a load must be annotated. The kit's adders leave CON and
# SN open, and spare cells drive nothing, so those are passed over.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the annotation report names $name, which the netlist lacks"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port] && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {!$found && [$pins has_next]} {
    set other [$pins next]
    set found [expr {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])}]
  }
  $pins finish
  return $found
}
set annotation_file [file join $out annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set unannotated 0
set partial 0
set section ""
foreach line [split [read $channel] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> driver] && [loaded $driver]} {
    incr unannotated
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line]} {
    incr partial
  }
}
close $channel
if {$unannotated || $partial} {
  error "$unannotated loaded drivers without parasitics and $partial with some loads outside them, see $annotation_file"
}

# Constraints
set ::env(MCF_FREE_SCAN_ENABLE) 1
set ::env(MCF_TIMING_VIEW) 0
set clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's constraints know nothing of the SRAMs inside the lanes. They get
# the lane's own derate of 10%, as in the lane's constraints.
if {$level eq "bahia_mcf"} {
  foreach memory $memories {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  }
}

# Registers and their clock pins
set scan_flops {}
set scan_clock_pins {}
set other_clock_pins {}
foreach clock_pin [all_registers -clock_pins] {
  set register [$clock_pin instance]
  if {[string match SDFH* [get_property $register ref_name]]} {
    lappend scan_flops $register
    lappend scan_clock_pins $clock_pin
  } else {
    lappend other_clock_pins $clock_pin
  }
}
if {![llength $scan_flops]} {
  error "no scan flops (SDFH*) in $level"
}

# A register is clocked only where a clock reaches its clock pin on the edge
# that it samples. Behind an ICG cell with SE held at 1 the timer still
# carries the clock's falling edge, so the pin lists a clock while the
# register is untimed.
proc sampling_edge {clock_pin} {
  set sampling ""
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set sampling [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $sampling
}

proc unclocked {clock_pins} {
  # Arrivals are kept at the pins only once the timer has run.
  sta::worst_slack -max
  set found {}
  foreach clock_pin $clock_pins {
    set sampling [sampling_edge $clock_pin]
    set clocked 0
    if {$sampling ne ""} {
      set paths [[lindex [$clock_pin vertices] 0] path_iterator $sampling max]
      while {!$clocked && [$paths has_next]} {
        set clocked [regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]
      }
      $paths finish
    }
    if {!$clocked} {
      lappend found $clock_pin
    }
  }
  return $found
}

# scan_en free
# The shift constraints hold scan_en at 1, which stops every clock at the
# ICG cells, so the flops behind them have no clock. The hold is lifted here,
# and the shift paths into those flops are reported apart.
set scan_enable [sta::find_pin scan_en]
if {$scan_enable eq "NULL"} {
  error "$level has no scan_en port"
}
set held_value [sta::pin_case_logic_value $scan_enable]
set gated_inputs {}
if {$held_value ne "X"} {
  set gated_inputs [lmap clock_pin [unclocked $scan_clock_pins] {[$clock_pin instance] find_pin SI}]
  set held_unclocked [llength $gated_inputs]
  unset_case_analysis [get_ports scan_en]
  puts "scan_en: the constraints hold it at $held_value, lifted"
} else {
  set held_unclocked "not held"
  puts "scan_en: free in the constraints"
}
set scan_enable_value [sta::pin_sim_logic_value $scan_enable]
if {$scan_enable_value ne "X"} {
  error "scan_en is still at $scan_enable_value"
}

# Arrivals asked for by the constraints keep each net's reduced model, which a
# later load does not reach, so the parasitics are read again. Each net's
# wire capacitance must then still equal its SPEF's total.
read_parasitics
if {$level eq "bahia_mcf"} {
  check_parasitics_once $::top_spef $::lane_spef $::lanes
} else {
  check_parasitics_once "" $::lane_spef {}
}

set unclocked_scan [unclocked $scan_clock_pins]
set unclocked_other [unclocked $other_clock_pins]
set channel [open [file join $out unclocked.txt] w]
foreach clock_pin [concat $unclocked_scan $unclocked_other] {
  puts $channel [get_full_name $clock_pin]
}
close $channel

# Timing
proc slack_figures {side} {
  set worst [sta::worst_slack -$side]
  if {$worst > 1e20} {
    return [list worst none total 0.0 violations 0 at_ports 0]
  }
  set at_ports 0
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0
        && ([[get_property $path_end startpoint] is_top_level_port]
            || [[get_property $path_end endpoint] is_top_level_port])} {
      incr at_ports
    }
  }
  return [list worst [format %.2f $worst] total [format %.2f [sta::total_negative_slack -$side]] \
            violations [sta::endpoint_violation_count $side] at_ports $at_ports]
}
set setup [slack_figures max]
set hold [slack_figures min]

# Shift paths proper, those that end on a scan input
set scan_inputs [lmap flop $scan_flops {$flop find_pin SI}]
proc worst_to {pins side} {
  if {![llength $pins]} {
    return none
  }
  set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}
set shift_setup [worst_to $scan_inputs max]
set shift_hold [worst_to $scan_inputs min]
set gated_setup [worst_to $gated_inputs max]
set gated_hold [worst_to $gated_inputs min]

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 2 > [file join $out setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 2 > [file join $out hold.rpt]
report_checks -to $scan_inputs -path_delay min -group_path_count 5 -digits 2 > [file join $out shift_hold.rpt]
if {[llength $gated_inputs]} {
  report_checks -to $gated_inputs -path_delay min -group_path_count 5 -digits 2 > [file join $out gated_shift_hold.rpt]
}
report_check_types -violators -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
  > [file join $out violators.rpt]

# Figures
set failures {}
foreach {check figures} [list setup $setup hold $hold] {
  if {[dict get $figures worst] eq "none"} {
    lappend failures "no $check check is timed"
  } elseif {[dict get $figures violations] > 0} {
    lappend failures "$check violations: [dict get $figures violations]"
  }
}
if {$shift_setup eq "none" || $shift_hold eq "none"} {
  lappend failures "no path to a scan input is timed"
}
if {[llength $gated_inputs] && ($gated_setup eq "none" || $gated_hold eq "none")} {
  lappend failures "no path to a scan input behind a clock gate is timed"
}
if {[llength $unclocked_scan]} {
  lappend failures "scan flops without a clock: [llength $unclocked_scan]"
}
if {[llength $unclocked_other]} {
  lappend failures "other registers without a clock: [llength $unclocked_other]"
}

puts ""
puts "shift timing of $level at $corner, scan_en free"
puts [format "  %-28s %10s %10s %8s %8s" check "worst (ps)" "TNS (ps)" failing "at ports"]
foreach {check figures} [list setup $setup hold $hold] {
  puts [format "  %-28s %10s %10s %8s %8s" $check {*}[dict values $figures]]
}
puts [format "  %-28s %10s" "setup into SI, all flops" $shift_setup]
puts [format "  %-28s %10s" "hold into SI, all flops" $shift_hold]
puts [format "  %-28s %10s" "setup into SI, gated flops" $gated_setup]
puts [format "  %-28s %10s" "hold into SI, gated flops" $gated_hold]
puts "  scan flops: [llength $scan_flops], without a clock: [llength $unclocked_scan]\
  (with scan_en held: $held_unclocked)"
puts "  other registers: [llength $other_clock_pins], without a clock: [llength $unclocked_other]"
# The port budgets count from the register nearest each clock's mean arrival.
# At the top, where the lanes are flat, their registers count in that mean
# too, unlike in the top's sign-off, where the lanes are macros.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock reference
    puts "  port budgets on $clock count from $reference"
  }
}
# The layouts can be rebuilt while this runs.
foreach file $inputs stamp $stamps {
  puts "  read $file ([clock format $stamp -format {%Y-%m-%d %H:%M:%S}])"
  if {![file exists $file] || [file mtime $file] != $stamp} {
    lappend failures "$file changed during the run"
  }
}
puts "  run time: [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  puts "  reports: $out"
  puts "shift timing of $level at $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "shift timing of $level at $corner: PASS"
