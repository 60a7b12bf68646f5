# Pictures of a bahia_mcf stage, drawn from its DEF by the open tools

source [file join [file dirname [info script]] config.tcl]
set stage $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(VT_LEFS) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(RESULTS_DIR) $stage.def]
set block [ord::get_db_block]

# Floorplan
# The GUI's highlight groups have fixed colours (0 green, 1 yellow, 2 cyan,
# 3 magenta, 4 red, 7 blue), and the labels take the same ones.
set cell_group 2
set lane_group 7
set lane_master mcf_lane

# Pin groups: highlight group, label colour, name and port patterns. A port
# takes the first group that matches.
set pin_groups {
  0 #00ff00 samples {smp*}
  1 #ffff00 chain {ups_* dns_*}
  4 #ff4040 capture {cap_in* cap_out*}
  3 #ff60ff {APB, clocks, resets, scan} {*}
}

proc pin_group {name} {
  foreach {group colour label patterns} $::pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $group $colour $label]
      }
    }
  }
}

proc nearest_edge {box die} {
  set distances [dict create \
    W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
    S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

proc common_prefix {names} {
  set prefix [lindex $names 0]
  foreach name $names {
    while {![string match "$prefix*" $name]} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  return $prefix
}

# Runs of pins, each a group's pins on one edge split where they lie more
# than 5 um apart: edge, first and last position along the edge (um), colour,
# name and directions. A run is named by what its ports share (smp0,
# smp*_valid), or else by its group.
proc pin_runs {block} {
  set die [$block getDieArea]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_group [$bterm getName]] group colour label
    set box [$bterm getBBox]
    set edge [nearest_edge $box $die]
    if {$edge in {W E}} {
      set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set position [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict lappend pins [list $edge $colour $label] \
      [list $position [regsub {\[.*} [$bterm getName] ""] [$bterm getIoType]]
  }

  set gap [ord::microns_to_dbu 5.0]
  set runs {}
  dict for {key members} $pins {
    lassign $key edge colour label
    set members [lsort -integer -index 0 $members]
    set first 0
    for {set index 1} {$index <= [llength $members]} {incr index} {
      if {$index < [llength $members] &&
          [lindex $members $index 0] - [lindex $members $index-1 0] <= $gap} {
        continue
      }
      set run [lrange $members $first $index-1]
      set first $index
      set names [lsort -unique [lmap member $run {lindex $member 1}]]
      set text [string trimright [common_prefix $names] _]
      set ending [string reverse [common_prefix [lmap name $names {string reverse $name}]]]
      if {[string length $text] < 3} {
        set text $label
      } elseif {[llength $names] > 1 && $ending ne ""} {
        set text "$text*$ending"
      }
      lappend runs [list $edge [ord::dbu_to_microns [lindex $run 0 0]] [ord::dbu_to_microns [lindex $run end 0]] \
                      $colour $text [lsort -unique [lmap member $run {lindex $member 2}]]]
    }
  }
  return $runs
}

# Text width in pixels, from the label font's usual proportions
proc text_width {text size} {
  return [expr {0.8 * $size * [string length $text]}]
}

# The die with its lanes named, pin labels beside the edges, the key above
# and a scale bar below, WIDTH pixels wide with lane and pin labels of the
# given font sizes
proc save_floorplan {file width lane_size pin_size} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  gui::clear_labels
  gui::clear_rulers
  set pad [expr {0.6 * $pin_size}]
  set row [expr {1.5 * $pin_size}]

  # Key entries, in as many rows as the width needs
  set key [list #00ffff "\u25a0 top standard cells" #7080ff "\u25a0 lanes ($::lane_master)" \
                #c0c0c0 "\u25a6 M8/M9 power grid" white "arrows: direction of data at the pins"]
  set key_rows 1
  set x 0
  foreach {colour text} $key {
    set entry [expr {[text_width $text $pin_size] + 4 * $pad}]
    if {$x > 0 && $x + $entry > $width - 2 * $pad} {
      incr key_rows
      set x 0
    }
    set x [expr {$x + $entry}]
  }

  # Margins (pixels): pin labels at the sides, a row of them below and
  # above, the scale bar below and the key above
  set margin [dict create W $pad E $pad S [expr {2 * $pad + $row}] N [expr {2 * $pad + $key_rows * $row}]]
  foreach run $::pin_runs {
    lassign $run edge first last colour name
    if {$edge in {W E}} {
      dict set margin $edge [expr {max([dict get $margin $edge], 2 * $pad + [text_width "$name \u2192" $pin_size])}]
    }
  }
  foreach edge {S N} {
    if {[lsearch -index 0 $::pin_runs $edge] >= 0} {
      dict set margin $edge [expr {[dict get $margin $edge] + $row}]
    }
  }
  set left [ord::dbu_to_microns [$die xMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set top [ord::dbu_to_microns [$die yMax]]
  set scale [expr {($right - $left) / ($width - [dict get $margin W] - [dict get $margin E])}]

  # Lane names
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} {
      continue
    }
    set box [$inst getBBox]
    add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                              [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -anchor center -color white -size $lane_size [$inst getName]
  }

  # Pin labels. Runs of one name closer than their label is long are named
  # once, and labels that would overlap are pushed apart along the edge. The
  # arrow points the way the data goes.
  set anchors {W {right center} E {left center} S {top center} N {bottom center}}
  set arrows [dict create \
    W [list INPUT \u2192 OUTPUT \u2190 INOUT \u2194] E [list INPUT \u2190 OUTPUT \u2192 INOUT \u2194] \
    S [list INPUT \u2191 OUTPUT \u2193 INOUT \u2195] N [list INPUT \u2193 OUTPUT \u2191 INOUT \u2195]]
  set offset [expr {$pad * $scale}]
  foreach edge {W E S N} {
    set labels {}
    foreach run [lsort -real -index 1 [lsearch -all -inline -index 0 $::pin_runs $edge]] {
      lassign $run edge first last colour name directions
      if {$edge in {W E}} {
        set extent [expr {$row * $scale}]
      } else {
        set extent [expr {([text_width "$name \u2192" $pin_size] + 2 * $pad) * $scale}]
      }
      if {[llength $labels] > 0 && [lindex $labels end 3] eq $name &&
          $first - [lindex $labels end 1] < $extent} {
        lset labels end 1 $last
        lset labels end 4 [lsort -unique [concat [lindex $labels end 4] $directions]]
      } else {
        lappend labels [list $first $last $colour $name $directions $extent]
      }
    }
    set reach ""
    foreach label $labels {
      lassign $label first last colour name directions extent
      set position [expr {($first + $last) / 2}]
      if {$reach ne "" && $position - $extent / 2 < $reach} {
        set position [expr {$reach + $extent / 2}]
      }
      set reach [expr {$position + $extent / 2}]
      set arrow [dict get $arrows $edge [expr {[llength $directions] == 1 ? $directions : "INOUT"}]]
      switch $edge {
        W {set point [list [expr {$left - $offset}] $position]; set text "$name $arrow"}
        E {set point [list [expr {$right + $offset}] $position]; set text "$arrow $name"}
        S {set point [list $position [expr {$bottom - $offset}]]; set text "$name $arrow"}
        N {set point [list $position [expr {$top + $offset}]]; set text "$name $arrow"}
      }
      add_label -position $point -anchor [dict get $anchors $edge] -color $colour -size $pin_size $text
    }
  }

  # Key
  set x 0
  set y [expr {$top + ([dict get $margin N] - $pad - $row / 2) * $scale}]
  foreach {colour text} $key {
    set entry [expr {[text_width $text $pin_size] + 4 * $pad}]
    if {$x > 0 && $x + $entry > $width - 2 * $pad} {
      set x 0
      set y [expr {$y - $row * $scale}]
    }
    add_label -position [list [expr {$left + $x * $scale}] $y] -anchor {left center} \
      -color $colour -size $pin_size $text
    set x [expr {$x + $entry}]
  }

  # Scale bar of 1, 2 or 5 times a power of ten, about a fifth of the die
  set target [expr {($right - $left) / 5.0}]
  set length [expr {10 ** floor(log10($target))}]
  foreach step {5 2 1} {
    if {$step * $length <= $target} {
      set length [expr {$step * $length}]
      break
    }
  }
  set y [expr {$bottom - ([dict get $margin S] - $pad - $row / 2) * $scale}]
  gui::add_ruler $left $y [expr {$left + $length}] $y "" ""
  add_label -position [list [expr {$left + $length + $pad * $scale}] $y] -anchor {left center} \
    -color white -size $pin_size [format "%g um" $length]

  save_image -area [list [expr {$left - [dict get $margin W] * $scale}] [expr {$bottom - [dict get $margin S] * $scale}] \
                         [expr {$right + [dict get $margin E] * $scale}] [expr {$top + [dict get $margin N] * $scale}]] \
    -width $width $file
}

# Lanes filled, the top's own cells and the nets of its pins highlighted, and
# the power grid faint over them
proc save_layout {stage} {
  set block [ord::get_db_block]
  gui::save_display_controls
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Layers/M8" color "#b0b0b030"
  gui::set_display_controls "Layers/M9" color "#e0e0e030"
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Rulers" color white

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::lane_master} {
      gui::highlight_inst [$inst getName] $::lane_group
    } elseif {[$master getType] eq "CORE"} {
      gui::highlight_inst [$inst getName] $::cell_group
    }
  }
  # An unrouted net would be drawn as flight lines to all its sinks
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      gui::highlight_net [$net getName] [lindex [pin_group [$bterm getName]] 0]
    }
  }

  save_floorplan [file join $::env(REPORTS_DIR) ${stage}_cells.png] 2400 44 22
  save_floorplan [file join $::env(REPORTS_DIR) ${stage}_cells_small.png] 1000 24 13

  gui::clear_labels
  gui::clear_rulers
  gui::clear_highlights -1
  gui::restore_display_controls
}

# Signal wiring of a routed stage, without the power mesh and the rails
proc save_wiring {stage} {
  gui::fit
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 2400 [file join $::env(REPORTS_DIR) ${stage}_wiring.png]
}

set pin_runs [pin_runs $block]
gui::show [list save_layout $stage] false
if {$stage eq "final"} {
  gui::show [list save_wiring $stage] false
}

# Congestion map
# The router draws no pictures, and the open router takes many minutes on
# this die, so the map is drawn from the router's own guides. A gcell is
# coloured by the wires that run through it on the horizontal layers, over
# the tracks it has on them. Over a lane only M6 is free, and the lane is
# drawn darker.

proc heat {share} {
  set share [expr {min(1.0, max(0.0, $share))}]
  if {$share < 0.5} {
    set t [expr {$share / 0.5}]
    return [list 0 [expr {int(40 + 160 * $t)}] [expr {int(200 - 160 * $t)}]]
  } elseif {$share < 0.75} {
    set t [expr {($share - 0.5) / 0.25}]
    return [list [expr {int(230 * $t)}] 200 40]
  }
  set t [expr {($share - 0.75) / 0.25}]
  return [list [expr {int(230 + 25 * $t)}] [expr {int(200 - 200 * $t)}] 40]
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

proc write_png {file width height raster} {
  set stream [open $file wb]
  puts -nonewline $stream "\x89PNG\r\n\x1a\n"
  puts -nonewline $stream [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $stream [png_chunk IDAT [zlib compress $raster]]
  puts -nonewline $stream [png_chunk IEND ""]
  close $stream
}

# map holds the share of every gcell by "column row", lane the gcells over a lane
proc write_map {file map lane marks first_column last_column first_row last_row scale} {
  set width [expr {($last_column - $first_column + 1) * $scale}]
  set height [expr {($last_row - $first_row + 1) * $scale}]
  set raster ""
  for {set row $last_row} {$row >= $first_row} {incr row -1} {
    set pixels {}
    for {set column $first_column} {$column <= $last_column} {incr column} {
      if {$column in $marks} {
        set colour {255 255 255}
      } else {
        set share 0.0
        if {[dict exists $map "$column $row"]} {
          set share [dict get $map "$column $row"]
        }
        set colour [heat $share]
        if {[dict exists $lane "$column $row"]} {
          set colour [lmap value $colour {expr {$value / 2 + 30}}]
        }
      }
      for {set repeat 0} {$repeat < $scale} {incr repeat} {
        lappend pixels {*}$colour
      }
    }
    set line "\x00[binary format c* $pixels]"
    for {set repeat 0} {$repeat < $scale} {incr repeat} {
      append raster $line
    }
  }
  write_png $file $width $height $raster
}

proc draw_congestion {stage} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set columns [llength $grid_x]
  set rows [llength $grid_y]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]

  # Tracks a gcell on each horizontal routing layer
  set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set tracks [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
        [$layer getRoutingLevel] >= $min_level && [$layer getRoutingLevel] <= $max_level} {
      dict set tracks [$layer getName] [expr {double($step_y) / [$layer getPitch]}]
    }
  }
  set free_tracks [tcl::mathop::+ {*}[dict values $tracks]]
  set lane_tracks [dict get $tracks M6]

  set lane [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set column [expr {([$box xMin] - $origin_x) / $step_x}]} \
        {$column <= ([$box xMax] - 1 - $origin_x) / $step_x} {incr column} {
      for {set row [expr {([$box yMin] - $origin_y) / $step_y}]} \
          {$row <= ([$box yMax] - 1 - $origin_y) / $step_y} {incr row} {
        dict set lane "$column $row" 1
      }
    }
  }

  # Wires through each gcell, one a net and layer
  set usage [dict create]
  set stream [open [file join $::env(RESULTS_DIR) $stage.guide]]
  while {[gets $stream line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $line ni {( )}} {
      set seen [dict create]
    } elseif {[llength $words] == 5} {
      lassign $words x_low y_low x_high y_high layer
      if {![dict exists $tracks $layer]} {
        continue
      }
      for {set row [expr {($y_low - $origin_y) / $step_y}]} \
          {$row <= ($y_high - 1 - $origin_y) / $step_y} {incr row} {
        for {set column [expr {($x_low - $origin_x) / $step_x}]} \
            {$column <= ($x_high - 1 - $origin_x) / $step_x} {incr column} {
          if {![dict exists $seen "$column $row $layer"]} {
            dict set seen "$column $row $layer" 1
            dict incr usage "$column $row"
          }
        }
      }
    }
  }
  close $stream

  set map [dict create]
  dict for {key used} $usage {
    set available [expr {[dict exists $lane $key] ? $lane_tracks : $free_tracks}]
    dict set map $key [expr {$used / $available}]
  }

  set stream [open [file join $::env(RESULTS_DIR) $stage.cuts]]
  set words [gets $stream]
  close $stream
  set cuts [lrange $words 0 3]
  lassign [lrange $words 5 6] spine_low spine_high
  set marks {}
  dict for {name x} $cuts {
    lappend marks [expr {([ord::microns_to_dbu $x] - $origin_x) / $step_x}]
  }

  write_map [file join $::env(REPORTS_DIR) ${stage}_congestion.png] $map $lane $marks \
    0 [expr {$columns - 1}] 0 [expr {$rows - 1}] 2

  # Close-ups of the cuts, 40 um either side and 20 um beyond the spine
  set reach_x [expr {[ord::microns_to_dbu 40.0] / $step_x}]
  set reach_y [expr {[ord::microns_to_dbu 20.0] / $step_y}]
  set low_row [expr {max(0, ([ord::microns_to_dbu $spine_low] - $origin_y) / $step_y - $reach_y)}]
  set high_row [expr {min($rows - 1, ([ord::microns_to_dbu $spine_high] - $origin_y) / $step_y + $reach_y)}]
  foreach name [dict keys $cuts] column $marks {
    write_map [file join $::env(REPORTS_DIR) ${stage}_congestion_$name.png] $map $lane $marks \
      [expr {max(0, $column - $reach_x)}] [expr {min($columns - 1, $column + $reach_x)}] $low_row $high_row 6
  }
}

if {[file exists [file join $::env(RESULTS_DIR) $stage.guide]]} {
  draw_congestion $stage
}
