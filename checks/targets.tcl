# Floorplan, spare and size targets of one level, read from its DEF files

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common platform.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting TARGETS_LEVEL]
if {$level ni {mcf_lane bahia_mcf}} {
  error "unknown level $level"
}

# Targets
# The outline of about 2:1 is taken as within 10%. The cell count is held
# within 10% of the plan's corrected size (about 15,400 cells a lane and
# 17,200 of the top's own, as placed), which replaced the requirements'
# estimate of 224,000 once the first synthesis had measured the units. Placement may grow a lane by 6 points over its
# floorplan utilization, as in the lane's own floorplan check.
set lanes 8
set srams_per_design 48
set target_utilization [setting TARGETS_UTILIZATION]
if {$target_utilization ne "report" && ![string is double -strict $target_utilization]} {
  error "TARGETS_UTILIZATION is $target_utilization, expected a percentage or report"
}
set utilization_tolerance 0.5
set utilization_growth 6.0
set max_channel 12.0
set target_aspect 2.0
set aspect_tolerance 0.2
set max_slvt_pct 35.0
set min_spare_pct 2.0
set max_spare_distance 30.0
set target_cells 140000
set cells_tolerance 0.1

# Results
set failures 0
proc report {status name value limit} {
  if {$status ni {pass info}} {
    incr ::failures
  }
  puts [format "%-4s  %-28s %-18s %s" $status $name $value $limit]
}

# A figure that cannot be computed is a failure, never a pass.
proc figure {name limit body} {
  if {[catch {uplevel 1 $body} result]} {
    report FAIL $name "not computed" "$limit ($result)"
    return
  }
  lassign $result passed value
  report [expr {$passed ? "pass" : "FAIL"}] $name $value $limit
}

# A figure that is shown without a limit
proc reported {name body} {
  if {[catch {uplevel 1 $body} result]} {
    report FAIL $name "not computed" "reported ($result)"
    return ""
  }
  report info $name [format "%.2f %%" $result] "reported, no target"
  return $result
}

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat [asap7_cell_lefs $::env(ASAP7_USE_VT)] \
                    [file join $::env(PLATFORM_DIR) lef fakeram_256x128.lef] \
                    [file join $::env(PLATFORM_DIR) lef fakeregfile_128x64.lef]] {
  read_lef $lef
}
if {$level eq "bahia_mcf"} {
  read_lef [setting LANE_LEF]
}

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_physical {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc is_sram {master} {
  return [expr {[$master isBlock] && [regexp {^fake(ram|regfile)_} [$master getName]]}]
}

proc load_def {file} {
  if {![file exists $file]} {
    error "$file not found"
  }
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_def $file
  return [ord::get_db_block]
}

# Instance counts and areas of the loaded block. Logic cells are the standard
# cells without taps and fill, spares included.
proc census {block} {
  set counts [dict create cells 0 slvt 0 srams 0 lanes 0 cell_area 0.0 tap_area 0.0 \
    macro_area 0.0 spare_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 $master]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      if {[is_sram $master]} {
        dict incr counts srams
      } elseif {[$master getName] eq "mcf_lane"} {
        dict incr counts lanes
      }
      continue
    }
    if {[is_physical $master]} {
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
      continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[string match spare_* [$inst getName]]} {
      dict set counts spare_area [expr {[dict get $counts spare_area] + $area}]
    } else {
      dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    }
  }
  return $counts
}

proc utilization_pct {block counts} {
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used [expr {[dict get $counts cell_area] + [dict get $counts spare_area] +
                  [dict get $counts tap_area] + [dict get $counts macro_area]}]
  return [expr {100.0 * $used / $core_area}]
}

# Worst distance from a point of the level's cell area to the middle of the
# nearest spare group. The points lie on a 1 um lattice over the rows,
# outside every macro.
proc spare_distance {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      set box [$inst getBBox]
      dict lappend groups $number [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  if {[dict size $groups] == 0} {
    error "no spare groups"
  }
  set centres {}
  dict for {number members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    lappend centres [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set step [ord::microns_to_dbu 1.0]
  set worst 0.0
  set points 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      set covered 0
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      incr points
      set nearest ""
      foreach {cx cy} $centres {
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  if {$points == 0} {
    error "no row points outside the macros"
  }
  return [list [ord::dbu_to_microns [expr {round($worst)}]] [dict size $groups]]
}

# Spare and threshold figures of the loaded level
proc level_figures {block counts} {
  figure "SLVT share" "at most $::max_slvt_pct %" {
    if {[dict get $counts cells] == 0} {
      error "no logic cells"
    }
    set share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
    list [expr {$share <= $::max_slvt_pct}] [format "%.1f %%" $share]
  }
  figure "spare share of cell area" "at least $::min_spare_pct %" {
    if {[dict get $counts cell_area] == 0.0} {
      error "no cell area"
    }
    set share [expr {100.0 * [dict get $counts spare_area] / [dict get $counts cell_area]}]
    list [expr {$share >= $::min_spare_pct}] [format "%.2f %%" $share]
  }
  figure "distance to a spare group" "at most $::max_spare_distance um" {
    lassign [spare_distance $block] worst groups
    list [expr {$worst <= $::max_spare_distance}] [format "%.2f um" $worst]
  }
}

puts "targets of $level"

if {$level eq "mcf_lane"} {
  # An outline taken from an earlier revision leaves the utilization to the
  # cells. It is then reported, and placement is held to the same growth
  # over it.
  if {$target_utilization eq "report"} {
    set floorplan_share [reported "utilization at floorplan" {
      set block [load_def [setting FLOORPLAN_DEF]]
      utilization_pct $block [census $block]
    }]
    set placed_limit [expr {$floorplan_share eq "" ? "" : [format %.2f [expr {$floorplan_share + $utilization_growth}]]}]
  } else {
    set placed_limit [expr {$target_utilization + $utilization_growth}]
    figure "utilization at floorplan" "$target_utilization +/- $utilization_tolerance %" {
      set block [load_def [setting FLOORPLAN_DEF]]
      set share [utilization_pct $block [census $block]]
      list [expr {abs($share - $target_utilization) <= $utilization_tolerance}] [format "%.2f %%" $share]
    }
  }

  if {[catch {load_def [setting PLACED_DEF]} block]} {
    report FAIL "placed lane" "not read" $block
  } else {
    set counts [census $block]
    figure "utilization as placed" "at most [expr {$placed_limit eq "" ? "floorplan + $utilization_growth" : $placed_limit}] %" {
      if {$placed_limit eq ""} {
        error "no floorplan utilization"
      }
      set share [utilization_pct $block $counts]
      list [expr {$share <= $placed_limit}] [format "%.2f %%" $share]
    }
    level_figures $block $counts
    figure "SRAMs" "[expr {$srams_per_design / $lanes}] a lane" {
      set srams [dict get $counts srams]
      list [expr {$srams * $lanes == $srams_per_design}] $srams
    }
    puts [format "      %-28s %d" "logic cells" [dict get $counts cells]]
  }
}

if {$level eq "bahia_mcf"} {
  set lane_counts ""
  if {[catch {census [load_def [setting LANE_DEF]]} lane_counts]} {
    report FAIL "placed lane" "not read" $lane_counts
    set lane_counts ""
  }

  if {[catch {load_def [setting PLACED_DEF]} block]} {
    report FAIL "placed top" "not read" $block
  } else {
    set counts [census $block]

    figure "outline aspect" "$target_aspect +/- $aspect_tolerance" {
      set die [$block getDieArea]
      set aspect [expr {double([$die dx]) / [$die dy]}]
      list [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "%.3f" $aspect]
    }

    # Channels between lane columns
    # Lanes that share a row are sorted west to east, and each gap is the
    # distance between neighbours.
    figure "widest lane channel" "at most $max_channel um" {
      set boxes {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mcf_lane"} {
          set box [$inst getBBox]
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $boxes] != $lanes} {
        error "[llength $boxes] lanes, not $lanes"
      }
      set widest ""
      foreach box $boxes {
        set east ""
        foreach other $boxes {
          if {[lindex $other 0] < [lindex $box 2] ||
              [lindex $other 1] >= [lindex $box 3] || [lindex $other 3] <= [lindex $box 1]} {
            continue
          }
          set gap [expr {[lindex $other 0] - [lindex $box 2]}]
          if {$east eq "" || $gap < $east} {
            set east $gap
          }
        }
        if {$east ne "" && ($widest eq "" || $east > $widest)} {
          set widest $east
        }
      }
      if {$widest eq ""} {
        error "no two lanes side by side"
      }
      set widest [ord::dbu_to_microns $widest]
      list [expr {$widest <= $max_channel}] [format "%.2f um" $widest]
    }

    level_figures $block $counts

    if {$target_utilization eq "report"} {
      reported "utilization as placed" {
        utilization_pct $block $counts
      }
    }

    figure "cells as placed" "about $target_cells (+/- [expr {round(100 * $cells_tolerance)}] %)" {
      if {$lane_counts eq ""} {
        error "no lane figures"
      }
      set total [expr {[dict get $counts cells] + [dict get $counts lanes] * [dict get $lane_counts cells]}]
      list [expr {abs($total - $target_cells) <= $cells_tolerance * $target_cells}] $total
    }
    figure "SRAMs" $srams_per_design {
      if {$lane_counts eq ""} {
        error "no lane figures"
      }
      set total [expr {[dict get $counts srams] + [dict get $counts lanes] * [dict get $lane_counts srams]}]
      list [expr {$total == $srams_per_design}] $total
    }
  }
}

if {$failures} {
  puts "targets of $level: $failures failed"
  exit 1
}
puts "targets of $level: all met"
