# Die, lane placement, rows, taps and pins of derivative D, the tall outline

set previous_stage ""
source [file join [file dirname [info script]] .. bahia_mcf load.tcl]

foreach name $::env(B1_NETS) {
  set net [get_nets $name]
  if {[llength $net] != 1} {
    error "revision B1 net $name is not in the netlist"
  }
  set_dont_touch $net
}

# Lane size from its abstract
set lane_master [[ord::get_db] findMaster mcf_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set lane_grid 0.432

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# Columns
# Two lane columns with the column channel between them. Lane corners go on
# the 0.432 um grid, so that the lane pins stay on the top's M5 tracks.
set column_x [list [snap $::env(EDGE_CHANNEL_X) $lane_grid]]
lappend column_x [snap [expr {[lindex $column_x 0] + $lane_width + $::env(COLUMN_CHANNEL)}] $lane_grid]
set die_width [snap [expr {[lindex $column_x 1] + $lane_width + $::env(EDGE_CHANNEL_X)}] $site_width]
set column_channel [expr {[lindex $column_x 1] - [lindex $column_x 0] - $lane_width}]
if {$column_channel > 12.0} {
  error [format "column channel is %.3f um wide, over 12 um" $column_channel]
}
if {$die_width > $::env(DIE_MAX_WIDTH)} {
  error [format "die is %.3f um wide, over %.1f um" $die_width $::env(DIE_MAX_WIDTH)]
}

# Rows
# South half (rows 0 and 1 around the south spine), centre spine, north half
# (rows 2 and 3 around the north spine). Each row-to-row step must be a
# whole number of M8 rail pitches, so that every lane row sees the same
# strap offset.
set spines [list $::env(SOUTH_SPINE) $::env(CENTRE_SPINE) $::env(NORTH_SPINE)]
set row_y [list [snap $::env(EDGE_CHANNEL_Y) $row_height]]
foreach spine $spines {
  lappend row_y [snap [expr {[lindex $row_y end] + $lane_height + $spine}] $row_height]
}
set strap_pitch $::env(GRID_M8_PITCH)
for {set row 1} {$row < 4} {incr row} {
  set step [expr {[lindex $row_y $row] - [lindex $row_y [expr {$row - 1}]]}]
  set pitches [expr {$step / $strap_pitch}]
  if {abs($pitches - round($pitches)) > 1e-6} {
    error [format "row step %.3f um between rows %d and %d is not a multiple of %.2f um" \
      $step [expr {$row - 1}] $row $strap_pitch]
  }
}
set die_height [snap [expr {[lindex $row_y 3] + $lane_height + $::env(EDGE_CHANNEL_Y)}] $row_height]
if {$die_width * $die_height > $::env(DIE_MAX_AREA)} {
  error [format "die is %.0f um2, over %.0f um2" [expr {$die_width * $die_height}] $::env(DIE_MAX_AREA)]
}

set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Lanes
# Each half is a pair of rows with their ports facing its spine: the lower
# row as drawn, the upper one mirrored about x. The chain runs L0 L1 east,
# L2 L3 back west, L4 L5 east and L6 L7 back west.
set placement {
  0 0 0 R0  1 0 1 R0
  2 1 1 MX  3 1 0 MX
  4 2 0 R0  5 2 1 R0
  6 3 1 MX  7 3 0 MX
}
set lane_list [lanes]
foreach {number row column orientation} $placement {
  set inst [lindex $lane_list $number]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

puts [format "die %.3f x %.3f um (%.0f um2, 1:%.2f), lane %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_height / $die_width}] $lane_width $lane_height]
puts [format "columns at %s, column channel %.3f um, rows at %s" $column_x $column_channel $row_y]
puts [format "spines %s um, edge channels %.3f and %.3f um" $spines [lindex $row_y 0] \
  [expr {$die_height - [lindex $row_y 3] - $lane_height}]]

check_macros

# Rows and taps
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
check_row_taps $::env(TAP_CELL_NAME)

# Scan flops
source [file join $flow_root flow common scan.tcl]
scan_swap_flops DFFHQN* $::env(SCAN_FLOP_CELL) scan_en

# Pins by edge
proc port_names {patterns {low 0} {high 1000}} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {\[(\d+)\]$} $name -> bit] && ($bit < $low || $bit > $high)} {
        continue
      }
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc edge_group {edge low high names} {
  set_io_pin_constraint -region $edge:[format %.3f-%.3f $low $high] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

set south_spine [list [expr {[lindex $row_y 0] + $lane_height}] [lindex $row_y 1]]
set centre_spine [list [expr {[lindex $row_y 1] + $lane_height}] [lindex $row_y 2]]
set north_spine [list [expr {[lindex $row_y 2] + $lane_height}] [lindex $row_y 3]]
set pin_margin 1.0
set corner_band 25.0

# West: capture halves at the corners, ups at the centre spine and the
# sample data of each half around its own spine, where their registers are.
# The eight valids meet in one phase check, so they stand on either side of
# the centre spine instead.
edge_group left $pin_margin $corner_band [port_names cap_in* 0 127]
edge_group left [expr {$die_height - $corner_band}] [expr {$die_height - $pin_margin}] [port_names cap_in* 128 255]
edge_group left [expr {[lindex $centre_spine 0] + 0.5}] [expr {[lindex $centre_spine 1] - 0.5}] \
  [port_names {ups_sum* ups_tag* ups_valid}]
set sample_reach 48.0
foreach {first spine} [list 0 $south_spine 4 $north_spine] {
  set low [expr {[lindex $spine 0] - $sample_reach}]
  set band [expr {([lindex $spine 1] - [lindex $spine 0] + 2 * $sample_reach) / 4.0}]
  for {set stream $first} {$stream < $first + 4} {incr stream} {
    edge_group left $low [expr {$low + $band - 0.2}] [port_names smp${stream}_data*]
    set low [expr {$low + $band}]
  }
}
edge_group left [expr {[lindex $centre_spine 0] - 8.0}] [expr {[lindex $centre_spine 0] - 0.5}] \
  [port_names {smp0_valid smp1_valid smp2_valid smp3_valid}]
edge_group left [expr {[lindex $centre_spine 1] + 0.5}] [expr {[lindex $centre_spine 1] + 8.0}] \
  [port_names {smp4_valid smp5_valid smp6_valid smp7_valid}]

# East: dns at the centre spine, capture halves at the corners
edge_group right [expr {[lindex $centre_spine 0] + 0.5}] [expr {[lindex $centre_spine 1] - 0.5}] \
  [port_names {dns_sum* dns_tag* dns_valid}]
edge_group right $pin_margin $corner_band [port_names cap_out* 0 127]
edge_group right [expr {$die_height - $corner_band}] [expr {$die_height - $pin_margin}] [port_names cap_out* 128 255]

# South: clock on the column channel's centre line, APB, resets and scan around it
set column_centre [expr {([lindex $column_x 0] + $lane_width + [lindex $column_x 1]) / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $column_centre 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:[format %.3f-%.3f [expr {$column_centre - 30.0}] [expr {$column_centre + 30.0}]] \
  -pin_names [port_names {rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_*}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

# Every port on its own edge
set edges [dict create \
  left {smp* ups_* cap_in*} \
  right {dns_* cap_out*} \
  bottom {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_*}]
set die [$block getDieArea]
set checked 0
dict for {edge patterns} $edges {
  foreach name [port_names $patterns] {
    set box [[$block findBTerm $name] getBBox]
    switch $edge {
      left {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      right {set on_edge [expr {[$box xMax] == [$die xMax]}]}
      bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]}
    }
    if {!$on_edge} {
      error "port $name is not on the $edge edge"
    }
    incr checked
  }
}
if {$checked != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $checked}] ports have no edge"
}

write_db [file join $::env(RESULTS_DIR) 1_floorplan.odb]
write_def [file join $::env(RESULTS_DIR) 1_floorplan.def]
