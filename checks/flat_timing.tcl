# Flat functional timing of bahia_mcf with every lane in full, at one corner

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common platform.tcl]
source [file join $project_root checks parasitics_once.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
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
set top_netlist [setting TIMING_TOP_NETLIST]
set top_spef [setting TIMING_TOP_SPEF]
set inputs [list $sdc_file $lane_netlist $lane_spef $top_netlist $top_spef]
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
read_verilog $top_netlist
link_design bahia_mcf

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

set lanes [lsort -dictionary [lmap lane [get_cells -filter "ref_name == mcf_lane" *] {get_full_name $lane}]]
if {[llength $lanes] != 8} {
  error "expected eight mcf_lane instances, found [llength $lanes]"
}

# Parasitics
# The top's SPEF goes first. Each lane's SPEF, read after it, joins every port
# net to the top's net across the lane's edge, whereas the top's replaces
# what a net already has, so read last it would cut the boundary nets at the
# lane's pins.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach lane $::lanes {
    read_spef -path $lane $::lane_spef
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
# scan_en is held at 0, whatever the caller's environment says.
set ::env(MCF_FREE_SCAN_ENABLE) 0
set ::env(MCF_TIMING_VIEW) 0
set clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's constraints know nothing of the SRAMs inside the lanes. They get
# the lane's own derate of 10%, as in the lane's constraints.
foreach memory $memories {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Arrivals asked for by the constraints keep each net's reduced model, which a
# later load does not reach, so the parasitics are read again. Each net's
# wire capacitance must then still equal its SPEF's total.
read_parasitics
check_parasitics_once $::top_spef $::lane_spef $::lanes

# Registers without a clock
# A register is clocked only where a clock reaches its clock pin on the edge
# that it samples.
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

# Arrivals are kept at the pins only once the timer has run.
sta::worst_slack -max
set clock_pins [all_registers -clock_pins]
set unclocked {}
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
    lappend unclocked [get_full_name $clock_pin]
  }
}
set channel [open [file join $out unclocked.txt] w]
puts $channel [join $unclocked \n]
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

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 2 > [file join $out setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 2 > [file join $out hold.rpt]
report_check_types -violators -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
  > [file join $out violators.rpt]

# Paths across a lane's edge
# Paths into a lane pass one of its inputs, paths out of one pass one of its
# outputs, and the config ring passes both. The clock's own pin is left out.
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
      lappend lane_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend lane_outputs $pin
    }
  }
}

proc crossing_paths {pins side count} {
  find_timing_paths -through $pins -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack
}
proc path_line {path_end} {
  format "%10.2f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

set crossing {}
set crossing_file [file join $out crossing.rpt]
file delete $crossing_file
foreach {direction pins} [list "into a lane" $lane_inputs "out of a lane" $lane_outputs] {
  foreach side {max min} {
    set path_ends [lrange [crossing_paths $pins $side 10] 0 9]
    if {![llength $path_ends]} {
      dict set crossing $direction $side none
      continue
    }
    dict set crossing $direction $side [format %.2f [get_property [lindex $path_ends 0] slack]]
    dict set crossing $direction $side,paths [lmap path_end $path_ends {path_line $path_end}]
    report_checks -through $pins -path_delay $side -fields {slew capacitance} -digits 2 >> $crossing_file
  }
}

# Figures
set failures {}
foreach {check figures} [list setup $setup hold $hold] {
  if {[dict get $figures worst] eq "none"} {
    lappend failures "no $check check is timed"
  } elseif {[dict get $figures violations] > 0} {
    lappend failures "$check violations: [dict get $figures violations]"
  }
}
foreach direction [dict keys $crossing] {
  foreach side {max min} {
    if {[dict get $crossing $direction $side] eq "none"} {
      lappend failures "no path $direction is timed for [dict get {max setup min hold} $side]"
    }
  }
}
if {[llength $unclocked]} {
  lappend failures "registers without a clock: [llength $unclocked]"
}

puts ""
puts "flat timing of bahia_mcf at $corner, functional mode"
puts [format "  %-28s %10s %10s %8s %8s" check "worst (ps)" "TNS (ps)" failing "at ports"]
foreach {check figures} [list setup $setup hold $hold] {
  puts [format "  %-28s %10s %10s %8s %8s" $check {*}[dict values $figures]]
}
puts [format "  %-28s %10s %10s" "across a lane's edge" "setup (ps)" "hold (ps)"]
foreach direction [dict keys $crossing] {
  puts [format "  %-28s %10s %10s" $direction [dict get $crossing $direction max] [dict get $crossing $direction min]]
}
puts "  registers: [llength $clock_pins], without a clock: [llength $unclocked]"
foreach direction [dict keys $crossing] {
  foreach side {max min} {
    if {[dict exists $crossing $direction $side,paths]} {
      puts ""
      puts "  worst [dict get {max setup min hold} $side] paths $direction (slack in ps)"
      foreach line [dict get $crossing $direction $side,paths] {
        puts "  $line"
      }
    }
  }
}
puts ""
# The port budgets count from the register nearest each clock's mean arrival.
# With the lanes flat, their registers count in that mean too, unlike in the
# top's sign-off, where the lanes are macros.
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
  puts "flat timing of bahia_mcf at $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "flat timing of bahia_mcf at $corner: PASS"
