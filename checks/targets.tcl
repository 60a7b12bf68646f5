# Floorplan, spare and size targets of one level, read from its DEF files

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common platform.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional_setting {name {default ""}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  return $::env($name)
}

set level [setting TARGETS_LEVEL]
if {$level ni {mcf_lane bahia_mcf}} {
  error "unknown level $level"
}

# Targets
# A's outline of about 2:1 is taken as within 10%. The cell count is held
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
set target_aspect [optional_setting TARGETS_ASPECT 2.0]
if {$target_aspect ne "report" && ![string is double -strict $target_aspect]} {
  error "TARGETS_ASPECT is $target_aspect, expected a width to height ratio or report"
}
set aspect_tolerance 0.2
set max_slvt_pct 35.0
set min_spare_pct 2.0
set max_spare_distance 30.0
set target_cells 140000
set cells_tolerance 0.1

# Outline and lane placement of a derivative
# A derivative in its own outline is held to its die limits, its lane grid
# (columns and rows), each lane's orientation and the edge of every port.
# These are set by make for the derivative alone, and left out where unset.
set max_die_width [optional_setting TARGETS_DIE_MAX_WIDTH]
set max_die_area [optional_setting TARGETS_DIE_MAX_AREA]
set lane_grid [optional_setting TARGETS_LANE_GRID]
set lane_orientations [optional_setting TARGETS_LANE_ORIENTATIONS]
set pin_sides [optional_setting TARGETS_PIN_SIDES]
foreach {name value} [list TARGETS_DIE_MAX_WIDTH $max_die_width TARGETS_DIE_MAX_AREA $max_die_area] {
  if {$value ne "" && ![string is double -strict $value]} {
    error "$name is $value, expected a number"
  }
}
if {$lane_grid ne "" && ([llength $lane_grid] != 2 || [tcl::mathop::* {*}$lane_grid] != $lanes)} {
  error "TARGETS_LANE_GRID is $lane_grid, expected columns and rows that hold $lanes lanes"
}
if {[llength $lane_orientations] % 2 || [llength $pin_sides] % 2} {
  error "TARGETS_LANE_ORIENTATIONS and TARGETS_PIN_SIDES are lists of pairs"
}
foreach side [dict keys $pin_sides] {
  if {$side ni {left right bottom top}} {
    error "TARGETS_PIN_SIDES names edge $side, expected left, right, bottom or top"
  }
}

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

    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]
    if {$target_aspect eq "report"} {
      report info "outline aspect" [format "1:%.2f" [expr {$die_height / $die_width}]] \
        [format "reported, %.3f x %.3f um" $die_width $die_height]
    } else {
      figure "outline aspect" "$target_aspect +/- $aspect_tolerance" {
        set die [$block getDieArea]
        set aspect [expr {double([$die dx]) / [$die dy]}]
        list [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "%.3f" $aspect]
      }
    }
    if {$max_die_width ne ""} {
      figure "die width" "at most $max_die_width um" {
        list [expr {$die_width <= $max_die_width}] [format "%.3f um" $die_width]
      }
    }
    if {$max_die_area ne ""} {
      figure "die area" "at most $max_die_area um2" {
        set area [expr {$die_width * $die_height}]
        list [expr {$area <= $max_die_area}] [format "%.0f um2" $area]
      }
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

    if {$lane_grid ne ""} {
      figure "lane columns x rows" [join $lane_grid " x "] {
        set columns {}
        set rows {}
        foreach inst [$block getInsts] {
          if {[[$inst getMaster] getName] eq "mcf_lane"} {
            set box [$inst getBBox]
            lappend columns [$box xMin]
            lappend rows [$box yMin]
          }
        }
        set found [list [llength [lsort -unique $columns]] [llength [lsort -unique $rows]]]
        list [expr {[llength $columns] == $lanes && $found eq $lane_grid}] [join $found " x "]
      }
    }

    # Orientations as the placement database gives them (R0, MX and so on)
    if {$lane_orientations ne ""} {
      figure "lane orientations" "as planned for [dict size $lane_orientations] lanes" {
        set wrong {}
        set placed 0
        foreach inst [$block getInsts] {
          if {[[$inst getMaster] getName] ne "mcf_lane"} {
            continue
          }
          incr placed
          set name [$inst getName]
          if {![dict exists $lane_orientations $name]} {
            lappend wrong "$name unplanned"
          } elseif {[$inst getOrient] ne [dict get $lane_orientations $name]} {
            lappend wrong "$name [$inst getOrient]"
          }
        }
        if {$placed != [dict size $lane_orientations]} {
          lappend wrong "$placed lanes placed"
        }
        list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "all $placed"}]
      }
    }

    # Every signal port must match the patterns of exactly one edge and touch
    # that edge. The supply ports are the grid's.
    if {$pin_sides ne ""} {
      figure "ports on their edges" "every signal port on its planned edge" {
        set die [$block getDieArea]
        set wrong {}
        set ports 0
        foreach bterm [$block getBTerms] {
          if {[$bterm getSigType] in {POWER GROUND}} {
            continue
          }
          incr ports
          set name [$bterm getName]
          set planned {}
          dict for {side patterns} $pin_sides {
            foreach pattern $patterns {
              if {[string match $pattern $name]} {
                lappend planned $side
                break
              }
            }
          }
          if {[llength $planned] != 1} {
            lappend wrong "$name on [expr {[llength $planned] ? [join $planned { and }] : {no edge}}] in the plan"
            continue
          }
          set box [$bterm getBBox]
          switch [lindex $planned 0] {
            left {set touching [expr {[$box xMin] == [$die xMin]}]}
            right {set touching [expr {[$box xMax] == [$die xMax]}]}
            bottom {set touching [expr {[$box yMin] == [$die yMin]}]}
            top {set touching [expr {[$box yMax] == [$die yMax]}]}
          }
          if {!$touching} {
            lappend wrong "$name off the [lindex $planned 0] edge"
          }
        }
        if {$ports == 0} {
          error "no signal ports"
        }
        set shown [lrange $wrong 0 3]
        if {[llength $wrong] > 4} {
          lappend shown "[expr {[llength $wrong] - 4}] more"
        }
        list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $shown {, }] : "all $ports"}]
      }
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
