# First global route of bahia_mcf and the wire count across the spine

set previous_stage 3_place
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file [file join $::env(REPORTS_DIR) 4_groute_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_top_stage 4_groute_first

# Repair on routed wires, setup with scan_en at 0 as after placement, then route again
repair_design
set_case_analysis 0 [get_ports scan_en]
reserve_bit_zero $::env(BIT_ZERO_MARGIN)
repair_timing -setup
reserve_bit_zero 0
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement
global_route -guide_file [file join $::env(RESULTS_DIR) 4_groute.guide] \
  -congestion_report_file [file join $::env(REPORTS_DIR) 4_groute_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_top_stage 4_groute

# Spine cuts
# A wire crosses a cut where a net's guide on a horizontal layer spans it.
# Crossings are counted over each spine's height at every gcell edge and set
# against the tracks of each layer in that spine. A spine is the gap between
# two rows of lanes. The cut just east of the westmost lanes' ports is the
# one the floorplan was sized for.
set lane_list [lanes]
set row_bottoms [lsort -integer -unique [lmap inst $lane_list {[$inst getBBox] yMin}]]
set spines {}
for {set row 1} {$row < [llength $row_bottoms]} {incr row} {
  set low ""
  foreach inst $lane_list {
    set box [$inst getBBox]
    if {[$box yMin] == [lindex $row_bottoms [expr {$row - 1}]]} {
      set low [$box yMax]
    }
  }
  lappend spines [list $low [lindex $row_bottoms $row]]
}
if {![llength $spines]} {
  error "no spine between rows of lanes"
}
set tech [[ord::get_db] getTech]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] >= $min_level && [$layer getRoutingLevel] <= $max_level} {
    lappend horizontal [$layer getName]
  }
}

set guides {}
set stream [open [file join $::env(RESULTS_DIR) 4_groute.guide]]
while {[gets $stream line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $line ni {( )}} {
    set net $line
  } elseif {[llength $words] == 5} {
    lassign $words x_low y_low x_high y_high layer
    if {$layer in $horizontal} {
      lappend guides [list $net $layer $x_low $y_low $x_high $y_high]
    }
  }
}
close $stream
set edges [[$block getGCellGrid] getGridX]

proc cut_line {edge} {
  global horizontal tracks crossings
  set line [format "x %7.2f um:" [ord::dbu_to_microns $edge]]
  set total 0
  set total_tracks 0
  foreach layer $horizontal {
    set wires 0
    if {[dict exists $crossings [list $edge $layer]]} {
      set wires [dict get $crossings [list $edge $layer]]
    }
    append line [format "  %s %4d/%4d" $layer $wires [dict get $tracks $layer]]
    incr total $wires
    incr total_tracks [dict get $tracks $layer]
  }
  append line [format "  all %4d/%4d (%.0f%%)" $total $total_tracks [expr {100.0 * $total / $total_tracks}]]
  return [list $total $line]
}

set report [open [file join $::env(REPORTS_DIR) 4_groute_spine.rpt] w]
set worst ""
foreach spine $spines {
  lassign $spine spine_low spine_high
  set tracks {}
  foreach name $horizontal {
    set count 0
    foreach y [[$block findTrackGrid [$tech findLayer $name]] getGridY] {
      if {$y > $spine_low && $y < $spine_high} {
        incr count
      }
    }
    dict set tracks $name $count
  }

  set spans {}
  foreach guide $guides {
    lassign $guide net layer x_low y_low x_high y_high
    if {$y_low < $spine_high && $y_high > $spine_low} {
      dict lappend spans [list $net $layer $y_low] [list $x_low $x_high]
    }
  }
  set crossings {}
  dict for {key intervals} $spans {
    set layer [lindex $key 1]
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach interval $merged {
      lassign $interval low high
      foreach edge $edges {
        if {$edge > $low && $edge < $high} {
          dict incr crossings [list $edge $layer]
        }
      }
    }
  }
  if {[dict size $crossings] == 0} {
    error "no guide crosses the spine at [ord::dbu_to_microns $spine_low] um"
  }

  # Ports of the westmost lanes that face this spine
  set west [lindex [lsort -integer [lmap inst $lane_list {[$inst getBBox] xMin}]] 0]
  set east_of_ports 0
  set near [ord::microns_to_dbu 5.0]
  foreach inst $lane_list {
    set box [$inst getBBox]
    if {[$box xMin] != $west || ([$box yMax] != $spine_low && [$box yMin] != $spine_high)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set pin [$iterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {abs($y - $spine_low) <= $near || abs($y - $spine_high) <= $near} {
          set east_of_ports [expr {max($east_of_ports, [$pin xMax])}]
        }
      }
    }
  }
  set planned_edge ""
  foreach edge $edges {
    if {$edge > $east_of_ports} {
      set planned_edge $edge
      break
    }
  }
  if {$planned_edge eq ""} {
    error "no gcell edge east of the west lanes' ports"
  }
  set busiest_edge [lindex $edges 0]
  set busiest 0
  foreach edge $edges {
    set total [lindex [cut_line $edge] 0]
    if {$total > $busiest} {
      set busiest $total
      set busiest_edge $edge
    }
  }

  puts $report [format "wires across the spine from y %.2f to %.2f um (%.2f um high) against its tracks" \
    [ord::dbu_to_microns $spine_low] [ord::dbu_to_microns $spine_high] \
    [ord::dbu_to_microns [expr {$spine_high - $spine_low}]]]
  puts $report "east of the west lanes' ports  [lindex [cut_line $planned_edge] 1]"
  puts $report "busiest cut                    [lindex [cut_line $busiest_edge] 1]"
  if {$worst eq "" || $busiest > [lindex $worst 0]} {
    set worst [list $busiest $planned_edge $busiest_edge $spine_low $spine_high]
  }
}
close $report

# The busiest spine's cuts, for the pictures
lassign $worst busiest planned_edge busiest_edge spine_low spine_high
set stream [open [file join $::env(RESULTS_DIR) 4_groute.cuts] w]
puts $stream [format "planned %.3f busiest %.3f spine %.3f %.3f" [ord::dbu_to_microns $planned_edge] \
  [ord::dbu_to_microns $busiest_edge] [ord::dbu_to_microns $spine_low] [ord::dbu_to_microns $spine_high]]
close $stream

# Supplies of the cells added by this stage
global_connect
check_supplies {VDD VSS} 0

write_db [file join $::env(RESULTS_DIR) 4_groute.odb]
write_def [file join $::env(RESULTS_DIR) 4_groute.def]
