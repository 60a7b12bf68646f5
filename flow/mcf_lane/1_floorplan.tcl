# mcf_lane outline, macros, taps, power grid, pins and scan flops

set previous_stage ""
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_root flow common scan.tcl]

check_constraints [file join $::env(REPORTS_DIR) 1_floorplan_constraints.rpt]

# ECO nets
# Repair may rebuild logic and drop a net that the netlist kept by name, so
# the nets that a metal-only change needs are marked dont_touch.
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in the netlist"
  }
  $net setDoNotTouch 1
}

# Measured areas
set db [ord::get_db]
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQN.*_([A-Z]+)$} [$master getName] -> flavour]} {
    set scan_master [$db findMaster [regsub {_[A-Z]+$} $::env(SCAN_FLOP_CELL) _$flavour]]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}

# Macros by cell
proc macros_of {cell count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $cell, found [llength $found]"
  }
  set named [lmap inst $found {list [$inst getName] $inst}]
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}
set tap_srams [macros_of $::env(TAP_SRAM) 2]
set history_srams [macros_of $::env(HISTORY_SRAM) 4]
set tap_master [[lindex $tap_srams 0] getMaster]
set history_master [[lindex $history_srams 0] getMaster]
set tap_width [ord::dbu_to_microns [$tap_master getWidth]]
set tap_height [ord::dbu_to_microns [$tap_master getHeight]]
set history_width [ord::dbu_to_microns [$history_master getWidth]]

# Outline
# The south edge holds, west to east, a tap SRAM, a channel, two history
# SRAMs back to back, a channel, two more, a channel and the other tap SRAM.
# Each channel takes the pins of the SRAMs on both sides, so it is as wide as
# a row of MACRO_CHANNEL_ROWS that still gets a tap, plus both halos. The
# core is about as narrow as that row of macros and channels, since the top is
# four lanes wide and two high and a narrow lane brings its die nearest to
# 2:1. The height is the whole number of row pairs that leaves the width at
# least that, and the width then gives CORE_UTILIZATION. The core is at least
# as tall as a tap SRAM, its halo and four rows, so that rows run the whole
# width along the north edge; a smaller netlist widens the core instead. Without those rows a DEF of the
# lane gives a core as narrow as its rows, and the tap step drops a strip of
# fewer than four rows above a macro.
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set macro_row [expr {2 * $tap_width + 4 * $history_width}]
set least_width [expr {$macro_row + 3 * ($::env(MACRO_CHANNEL_ROWS) + 2 * $halo_x)}]
set least_rows [expr {int(ceil(($tap_height + $halo_y) / $row_height - 1e-9)) + 4}]
set least_height [expr {2 * ceil($least_rows / 2.0) * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)

# Revision C keeps revision A's outline and pins (OUTLINE_DEF), and its
# utilization is then what its cells give.
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
  source [file join $flow_root flow common outline.tcl]
  lassign [dict get [read_def_outline $::env(OUTLINE_DEF)] die] die_x1 die_y1 die_x2 die_y2
  set fixed_core [list [expr {$die_x2 - $die_x1 - 2 * $margin}] [expr {$die_y2 - $die_y1 - 2 * $margin}]]
} elseif {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
  set fixed_core [list [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]]
}

# Taps depend on the outline, so the outline is found again with the tap
# area that the last one got, until the utilization is within 0.2 points.
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  if {[info exists fixed_core]} {
    lassign $fixed_core core_width core_height
  } else {
    set needed [expr {($cell_area + $scan_growth + $tap_area + $macro_area) / $utilization}]
    set core_height [expr {floor($needed / $least_width / (2 * $row_height)) * 2 * $row_height}]
    set core_height [expr {max($core_height, $least_height)}]
    set core_width [expr {max([snap_near [expr {$needed / $core_height}] $site_width],
                              [snap_up $least_width $site_width])}]
  }

  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(MAKE_TRACKS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # Macros
  # Tap SRAMs stand at the side edges with their pins facing in, the history
  # SRAMs at the south edge, each pair back to back so that one faces a tap
  # SRAM's pins and the other the middle channel. Every macro is flush with
  # the core edge, so no sliver of rows is left between them.
  set channel [expr {floor(($core_width - $macro_row) / 3.0 / $site_width) * $site_width}]
  set west $margin
  set east [expr {$margin + $core_width}]
  set south $margin
  set west_pair [snap_up [expr {$west + $tap_width + $channel}] $site_width]
  set east_pair [snap_up [expr {$west_pair + 2 * $history_width + $channel}] $site_width]
  set placements [list \
    [lindex $tap_srams 0] $west MY \
    [lindex $history_srams 0] $west_pair R0 \
    [lindex $history_srams 1] [expr {$west_pair + $history_width}] MY \
    [lindex $history_srams 2] $east_pair R0 \
    [lindex $history_srams 3] [expr {$east_pair + $history_width}] MY \
    [lindex $tap_srams 1] [expr {floor(($east - $tap_width) / $site_width) * $site_width}] R0]
  # A later pass moves macros past their old places, which may overlap for a
  # moment; check_macros below finds any overlap that stays.
  foreach {inst x orientation} $placements {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orientation -exact -allow_overlap
    $inst setPlacementStatus FIRM
  }

  tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

  set measured_tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
      set measured_tap_area [expr {$measured_tap_area + [master_area [$inst getMaster]]}]
    }
  }
  set placed_share [expr {($cell_area + $scan_growth + $measured_tap_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan pass %d: core %.3f x %.3f um, utilization %.2f %%" \
    $pass $core_width $core_height [expr {100.0 * $placed_share}]]
  if {[info exists fixed_core] || abs($placed_share - $utilization) < 0.002} {
    break
  }
  set tap_area $measured_tap_area
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
      odb::dbInst_destroy $inst
    }
  }
}

check_macros
check_row_taps $::env(TAP_CELL_NAME)

# Channel pockets
# Below the tops of the history SRAMs each channel is a pocket closed by
# macros on three sides, and a net from one pocket to another must climb over
# the macros, which block M1 to M4. Global placement cannot see that detour,
# and the first global route found slew misses on such nets, so soft
# blockages keep it out of the pockets. Detailed placement may still use
# them for repair and hold buffers.
set macro_boxes [lsort -integer -index 0 [lmap {inst x orientation} $placements {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set core [$block getCoreArea]
set pockets {}
foreach left [lrange $macro_boxes 0 end-1] right [lrange $macro_boxes 1 end] {
  if {[lindex $right 0] - [lindex $left 2] <= 0} {
    continue
  }
  set top [expr {min([lindex $left 3], [lindex $right 3]) + [ord::microns_to_dbu $halo_y]}]
  set pocket [odb::dbBlockage_create $block [lindex $left 2] [$core yMin] [lindex $right 0] $top]
  $pocket setSoft
  lappend pockets [list [lindex $left 2] [$core yMin] [lindex $right 0] $top]
}

set report [open [file join $::env(REPORTS_DIR) 1_floorplan.rpt] w]
puts $report [format "cell area            %9.2f um2" $cell_area]
puts $report [format "scan swap growth     %9.2f um2" $scan_growth]
puts $report [format "tap area             %9.2f um2" $measured_tap_area]
puts $report [format "macro area           %9.2f um2" $macro_area]
puts $report [format "least core width     %9.3f um (macro row %.3f um and three channels)" $least_width $macro_row]
puts $report [format "least core height    %9.3f um" $least_height]
puts $report [format "core                 %9.3f x %.3f um, margin %.3f um" $core_width $core_height $margin]
puts $report [format "channel              %9.3f um" $channel]
puts $report [format "utilization          %9.2f %%" [expr {100.0 * $placed_share}]]
foreach pocket $pockets {
  puts $report [format "pocket blockage      %.3f %.3f to %.3f %.3f" {*}[lmap value $pocket {ord::dbu_to_microns $value}]]
}
foreach {inst x orientation} $placements {
  set box [$inst getBBox]
  puts $report [format "%-26s %-20s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

# Power grid
source $::env(PDN_TCL)

# Pins
# Every port sits on the north edge, which faces the spine in the lower row
# and, mirrored, in the upper row. The clock pin takes the middle of it. The
# chains are stitched in columns from west to east, so the scan ports of
# each chain go to the stretch of the edge above its column.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
  place_pins_from_def $::env(OUTLINE_DEF)
} else {
  place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2.0}] $die_height] \
    -force_to_die_boundary

  set chains [dict get $::env(SCAN_CHAINS) clk]
  set column_width [expr {$die_width / [llength $chains]}]
  set scan_ports {}
  foreach number $chains {
    set column [lsearch $chains $number]
    set names [list "scan_in\[$number\]" "scan_out\[$number\]"]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $::env(PIN_EDGE) \
      [expr {$column * $column_width + 2.0}] [expr {($column + 1) * $column_width - 2.0}]]
    lappend scan_ports {*}$names
  }

  set ports {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name eq "clk" || $name in $scan_ports} {
      continue
    }
    lappend ports $name
  }
  set_io_pin_constraint -region $::env(PIN_EDGE):* -pin_names $ports
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$port getName] is not placed"
    }
  }
}

check_supplies {VDD VSS} -floorplanning

# Scan flops
scan_swap_flops DFFHQN* $::env(SCAN_FLOP_CELL) scan_en
global_connect

write_db [file join $::env(RESULTS_DIR) 1_floorplan.odb]
write_def [file join $::env(RESULTS_DIR) 1_floorplan.def]
