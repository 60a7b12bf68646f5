# Stage reports of bahia_mcf

# dns registers of bit 0 of I and Q
proc bit_zero_registers {} {
  set registers {}
  foreach bit {0 24} {
    set found [get_fanin -to [get_ports "dns_sum\[$bit\]"] -startpoints_only -only_cells]
    if {[llength $found] != 1} {
      error "dns_sum\[$bit\] is not driven by exactly one register"
    }
    lappend registers "dns_sum\[$bit\]" $found
  }
  return $registers
}

proc bit_zero_slacks {} {
  set slacks {}
  foreach {port register} [bit_zero_registers] {
    set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
    lappend slacks $port [get_property $data slack_max] [get_full_name $data]
  }
  return $slacks
}

# Revision B1 puts spare gates on bit 0 of I and Q, so repair keeps a margin
# (BIT_ZERO_MARGIN) in hand at those two registers through a larger setup
# uncertainty on their clock pins. SETUP_UNCERTAINTY is the constraints' own
# value, which the pin setting replaces. Reports are taken without the margin.
proc reserve_bit_zero {margin} {
  foreach {port register} [bit_zero_registers] {
    set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
    if {$margin > 0} {
      set_clock_uncertainty -setup [expr {$::env(SETUP_UNCERTAINTY) + $margin}] $clock_pin
    } else {
      unset_clock_uncertainty -setup $clock_pin
    }
  }
}

proc report_top_stage {stage} {
  set block [ord::get_db_block]
  set file [file join $::env(REPORTS_DIR) $stage.rpt]

  set counts [dict create cells 0 taps 0 spares 0]
  set areas [dict create cells 0.0 taps 0.0 spares 0.0 lanes 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind lanes
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      set kind taps
    } elseif {[string match spare_* [$inst getName]]} {
      set kind spares
    } else {
      set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set all_area [tcl::mathop::+ {*}[dict values $areas]]
  set lane_area [dict get $areas lanes]

  set stream [open $file w]
  puts $stream [format "cells %d (%.1f um2), taps %d (%.1f um2), spares %d (%.1f um2), lanes %.1f um2, core %.1f um2" \
    [dict get $counts cells] [dict get $areas cells] [dict get $counts taps] [dict get $areas taps] \
    [dict get $counts spares] [dict get $areas spares] $lane_area $core_area]
  puts $stream [format "utilization %.1f%% (all over the core), %.1f%% of the area beside the lanes" \
    [expr {100.0 * $all_area / $core_area}] [expr {100.0 * ($all_area - $lane_area) / ($core_area - $lane_area)}]]
  puts $stream [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (scan_en free)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set hold_free {}
  foreach corner $::env(CORNERS) {
    dict set hold_free $corner [sta::worst_slack_scene [sta::find_scene $corner] min]
  }

  # The flow leaves scan_en free, which also times the shift paths at the
  # functional period. Sign-off holds it at 0 in this mode, so the functional
  # figures are taken that way too.
  set_case_analysis 0 [get_ports scan_en]
  puts $stream [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (scan_en at 0)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # The scan ports of the top and of the lanes carry nothing in this mode
  # either, but the lane abstract still times them, so they are set aside
  # for the last figures and the paths below.
  set scan_ends [concat [get_ports scan_out*] \
    [get_pins -of_objects [get_cells -filter "ref_name == mcf_lane"] -filter "name =~ scan_in*"]]
  set_false_path -to $scan_ends
  puts $stream [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (scan_en at 0, scan ports aside)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach {port slack pin} [bit_zero_slacks] {
    puts $stream [format "%s bit 0 at %s: setup slack %.1f ps" $port $pin $slack]
  }
  set figures [dict merge [corner_figures $hold_free] [area_figures]]
  foreach {port slack pin} [bit_zero_slacks] {
    dict set figures bit_zero_[string map {\[ _ \] ""} $port]_slow_setup_ps [format %.1f $slack]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set figures [dict merge $figures [tree_figures] [hold_buffer_figures]]
  }
  dict for {name value} $figures {
    puts $stream [format "%-36s %s" $name $value]
  }
  close $stream
  set metrics [open [file join $::env(REPORTS_DIR) $stage.metrics] w]
  dict for {name value} $figures {
    puts $metrics [format "%-36s %s" $name $value]
    puts [format "%s: %-36s %s" $stage $name $value]
  }
  close $metrics

  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $file
  foreach {port slack pin} [bit_zero_slacks] {
    report_checks -to $pin -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  }
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end \
    > $::env(REPORTS_DIR)/$stage.endpoints.rpt
  report_check_types -violators >> $file
  unset_path_exceptions -to $scan_ends
  unset_case_analysis [get_ports scan_en]
  return $figures
}

# Figures by corner, with scan_en at 0 and the scan ports aside; hold_free
# holds the worst hold slack of each corner with scan_en free.
proc corner_figures {hold_free} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures ${corner}_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set figures ${corner}_setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    dict set figures ${corner}_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    dict set figures ${corner}_hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    dict set figures ${corner}_hold_wns_shift_ps [format %.1f [sta::time_sta_ui [dict get $hold_free $corner]]]
  }
  return $figures
}

proc area_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macros 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      set taps [expr {$taps + $size}]
    } elseif {![$master isFiller]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [dict create cells $cells cell_area_um2 [format %.1f $area] \
    die_um [format "%.3f x %.3f" $width $height] aspect [format %.2f [expr {$width / $height}]] \
    utilization_pct [format %.1f [expr {100.0 * ($area + $taps + $macros) / $core_area}]] \
    utilization_beside_lanes_pct [format %.1f [expr {100.0 * ($area + $taps) / ($core_area - $macros)}]]]
}

# Mean register latency inside the lane, in ps by corner, from the lane's own
# final report. The lane's timing view gives only its earliest and latest
# register, as min_clock_tree_path and max_clock_tree_path.
proc lane_register_latency {corner} {
  set channel [open $::env(LANE_CLOCK_REPORT)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^${corner}_clock_latency_ps\\s+(\[-0-9.\]+)\$" $text -> latency]} {
    error "no ${corner}_clock_latency_ps in $::env(LANE_CLOCK_REPORT)"
  }
  return $latency
}

# Hold buffers from timing repair, in all and on paths from an input port or
# to an output port
proc hold_buffer_figures {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set buffers [$inst getName] 1
    }
  }
  set at_ports 0
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] \
                       [get_fanin -to [all_outputs] -only_cells]] {
    if {[dict exists $buffers [get_full_name $cell]]} {
      incr at_ports
      dict unset buffers [get_full_name $cell]
    }
  }
  return [dict create hold_buffers [expr {[dict size $buffers] + $at_ports}] hold_buffers_at_ports $at_ports]
}

# Clock figures of clk and pclk by corner: the mean arrival and the spread at
# the top's own registers, the farthest that a register on a port path lies
# from that mean, and for clk the lanes' registers (clock pin plus the lane's
# own mean register latency) and how far the top's port registers lie from
# them. Clock gates and the lanes are no registers here, as
# in the sign-off timing.
proc tree_figures {} {
  set inputs [all_inputs -no_clocks]
  set at_ports {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set at_ports [get_full_name $cell] 1
  }
  set figures {}
  set slew 0.0
  foreach clock {clk pclk} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_pin $pin]
      set cell [$pin instance]
      if {[[[$inst getInst] getMaster] isBlock]} {
        continue
      }
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
        continue
      }
      lappend registers $pin
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach corner $::env(CORNERS) {
      set scene [sta::find_scene $corner]
      set arrivals {}
      set port_arrivals {}
      foreach pin $registers {
        set arrival [register_clock_arrival $pin $scene]
        if {$arrival eq ""} {
          continue
        }
        lappend arrivals $arrival
        if {[dict exists $at_ports [get_full_name [$pin instance]]]} {
          lappend port_arrivals $arrival
        }
      }
      if {![llength $arrivals]} {
        error "no register of $clock has an arrival at $corner"
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set port_skew 0.0
      foreach arrival $port_arrivals {
        set port_skew [expr {max($port_skew, abs($arrival - $mean))}]
      }
      set prefix ${corner}_${clock}
      dict set figures ${prefix}_latency_ps [format %.1f $mean]
      dict set figures ${prefix}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
      dict set figures ${prefix}_port_skew_ps [format %.1f $port_skew]
      if {$clock eq "clk"} {
        set lane_arrivals {}
        set lane_pins {}
        foreach inst [lanes] {
          set arrival [register_clock_arrival [get_pins [$inst getName]/clk] $scene]
          lappend lane_arrivals [expr {$arrival + [lane_register_latency $corner]}]
          lappend lane_pins $arrival
        }
        set lane_mean [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
        set port_to_lane 0.0
        foreach arrival $port_arrivals {
          if {abs($arrival - $lane_mean) > abs($port_to_lane)} {
            set port_to_lane [expr {$arrival - $lane_mean}]
          }
        }
        dict set figures ${corner}_lane_pin_latency_ps [format "%.1f to %.1f" \
          [tcl::mathfunc::min {*}$lane_pins] [tcl::mathfunc::max {*}$lane_pins]]
        dict set figures ${corner}_lane_register_latency_ps [format "%.1f to %.1f" \
          [tcl::mathfunc::min {*}$lane_arrivals] [tcl::mathfunc::max {*}$lane_arrivals]]
        dict set figures ${corner}_top_after_lanes_ps [format %.1f [expr {$mean - $lane_mean}]]
        dict set figures ${corner}_port_after_lanes_ps [format %.1f $port_to_lane]
      }
    }
  }
  dict set figures clock_pin_slew_ps [format %.1f $slew]
  return $figures
}
