# Die, lane placement, rows, taps and pins of bahia_mcf

set previous_stage ""
source [file join [file dirname [info script]] load.tcl]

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

# Channels in um
set edge_channel_x $::env(EDGE_CHANNEL_X)
set column_channel $::env(COLUMN_CHANNEL)
set edge_channel_y $::env(EDGE_CHANNEL_Y)
set spine $::env(SPINE_HEIGHT)

# Lane corners go on a 0.432 um grid, the common multiple of the site width and
# the M5 pitch, so that the lane pins stay on the top's M5 tracks in both orientations.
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

set column_x {}
set x [snap $edge_channel_x $lane_grid]
for {set column 0} {$column < 4} {incr column} {
  lappend column_x $x
  set x [snap [expr {$x + $lane_width + $column_channel}] $lane_grid]
}
set die_width [snap [expr {[lindex $column_x 3] + $lane_width + $edge_channel_x}] $site_width]
for {set column 1} {$column < 4} {incr column} {
  set channel [expr {[lindex $column_x $column] - [lindex $column_x [expr {$column - 1}]] - $lane_width}]
  if {$channel > 12.0} {
    error [format "channel %d is %.3f um wide, over 12 um" $column $channel]
  }
}

set lower_y [snap $edge_channel_y $row_height]
set upper_y [snap [expr {$lower_y + $lane_height + $spine}] $row_height]
set die_height [snap [expr {$upper_y + $lane_height + $edge_channel_y}] $row_height]

# The core stands a little inside the die, so that the grid's straps and
# vias keep clear of the pins on the die's edge. With the core at the edge,
# the last M5 strap came within 0.1 um of the east pins, and the router left
# 143 shorts and spacing faults there.
set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Lanes: L0..L3 below the spine facing north, L4..L7 above it mirrored about x
set lane_list [lanes]
for {set number 0} {$number < 8} {incr number} {
  set inst [lindex $lane_list $number]
  set column [expr {$number % 4}]
  if {$number < 4} {
    set y $lower_y
    set orientation R0
  } else {
    set y $upper_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

puts [format "die %.3f x %.3f um, lane %.3f x %.3f um" $die_width $die_height $lane_width $lane_height]
puts [format "columns at %s, rows at %.3f and %.3f" $column_x $lower_y $upper_y]

check_macros

# Rows and taps
# The tap doubles as end cap, so that the short rows of the 5 um edge
# channels and the 10 um channels between lanes get a tap at both ends.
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

set spine_low [expr {$lower_y + $lane_height}]
set spine_high $upper_y
set pin_margin 1.0

# Revision C keeps revision A's pins (OUTLINE_DEF), so that it drops into
# the same place in the chip.
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
  source [file join $flow_root flow common outline.tcl]
  set outline_die [dict get [read_def_outline $::env(OUTLINE_DEF)] die]
  if {[lmap value $outline_die {format %.3f $value}] ne [lmap value [list 0 0 $die_width $die_height] {format %.3f $value}]} {
    error "die $die_width x $die_height um differs from $::env(OUTLINE_DEF) ($outline_die)"
  }
  place_pins_from_def $::env(OUTLINE_DEF)
} else {
  # West: capture halves at the corners, samples of each row beside it, ups at the spine
  edge_group left $pin_margin 25.0 [port_names cap_in* 0 127]
  edge_group left [expr {$die_height - 25.0}] [expr {$die_height - $pin_margin}] [port_names cap_in* 128 255]
  edge_group left [expr {$spine_low + 0.5}] [expr {$spine_high - 0.5}] [port_names {ups_sum* ups_tag* ups_valid}]
  set low_edge 30.0
  set band [expr {($spine_low - 0.5 - $low_edge) / 4.0}]
  for {set stream 0} {$stream < 4} {incr stream} {
    set low [expr {$low_edge + $stream * $band}]
    edge_group left $low [expr {$low + $band - 0.2}] [port_names [list smp${stream}_data* smp${stream}_valid]]
  }
  set high_edge [expr {$die_height - 30.0}]
  set band [expr {($high_edge - $spine_high - 0.5) / 4.0}]
  for {set stream 4} {$stream < 8} {incr stream} {
    set low [expr {$spine_high + 0.5 + ($stream - 4) * $band}]
    edge_group left $low [expr {$low + $band - 0.2}] [port_names [list smp${stream}_data* smp${stream}_valid]]
  }

  # East: dns at the spine, capture halves at the corners
  edge_group right [expr {$spine_low + 0.5}] [expr {$spine_high - 0.5}] [port_names {dns_sum* dns_tag* dns_valid}]
  edge_group right $pin_margin 25.0 [port_names cap_out* 0 127]
  edge_group right [expr {$die_height - 25.0}] [expr {$die_height - $pin_margin}] [port_names cap_out* 128 255]

  # South centre: clock at the middle of the centre channel, APB, resets and scan around it
  set centre_channel [expr {([lindex $column_x 1] + $lane_width + [lindex $column_x 2]) / 2.0}]
  place_pin -pin_name clk -layer M5 -location [list $centre_channel 0] -force_to_die_boundary
  set_io_pin_constraint -region bottom:[format %.3f-%.3f [expr {$centre_channel - 30.0}] [expr {$centre_channel + 30.0}]] \
    -pin_names [port_names {rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_*}]

  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks
}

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
