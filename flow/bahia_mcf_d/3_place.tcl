# Placement steering of derivative D, then the common placement and repair

set previous_stage 2_grid
set common_flow [file join [file dirname [info script]] .. bahia_mcf]
source [file join $common_flow load.tcl]
source [file join $common_flow reports.tcl]
source [file join $flow_root flow common scan.tcl]
source [file join $flow_root flow common spares.tcl]

# Floorplan read back from the lanes
# Rows are found by the lanes' y, from south to north. The south spine lies
# between rows 0 and 1, the centre spine between rows 1 and 2, and the north
# spine between rows 2 and 3.
set lane_list [lanes]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set rows {}
foreach inst $lane_list {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_low {}
set row_high {}
foreach y [lsort -integer [dict keys $rows]] {
  set box [[lindex [dict get $rows $y] 0] getBBox]
  lappend row_low [ord::dbu_to_microns [$box yMin]]
  lappend row_high [ord::dbu_to_microns [$box yMax]]
}
if {[llength $row_low] != 4} {
  error "expected four lane rows, found [llength $row_low]"
}
set west_lane_east 0.0
set east_lane_west $die_width
foreach inst $lane_list {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMax] / 2} {
    set west_lane_east [expr {max($west_lane_east, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set east_lane_west [expr {min($east_lane_west, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set column_centre [expr {($west_lane_east + $east_lane_west) / 2.0}]
set halo $::env(MACRO_ROWS_HALO_Y)

set fence_fill 0.5
set fences {}
source [file join $common_flow fences.tcl]

# Capture bus: each half in its own edge channel, the stages at a third and two thirds of the width
set stage_width 30.0
foreach {half low high y_low y_high} [list \
    south 0 127 0.0 [expr {[lindex $row_low 0] - $halo}] \
    north 128 255 [expr {[lindex $row_high 3] + $halo}] $die_height] {
  set first [registers_after [bus_bits cap_in $low $high]]
  set second [registers_before [bus_bits cap_out $low $high]]
  foreach {stage cells centre} [list 1 $first [expr {$die_width / 3.0}] 2 $second [expr {2.0 * $die_width / 3.0}]] {
    if {[llength $cells] != $high - $low + 1} {
      error "capture stage $stage of the $half half has [llength $cells] registers"
    }
    fence capture_${half}_$stage $cells [expr {$centre - $stage_width / 2}] $y_low \
      [expr {$centre + $stage_width / 2}] $y_high
  }
}

# Half spines
# The 6 um next to each row of lanes holds the lane-side registers, and the
# band between them the sample registers of the half's four lanes, at the
# west end. They need hold padding, so their fences are a quarter full.
set lane_band 6.0
set sample_fill 0.25
set half_samples {}
foreach {half first} {south 0 north 4} {
  set ports {}
  for {set stream $first} {$stream < $first + 4} {incr stream} {
    lappend ports smp${stream}*
  }
  foreach cell [registers_after [get_ports $ports]] {
    dict set half_samples $half [get_full_name $cell] $cell
  }
}
set shared_cells {}
dict for {name cell} [dict get $half_samples south] {
  if {[dict exists $half_samples north $name]} {
    lappend shared_cells $cell
  }
}
foreach {half spine_low spine_high} [list \
    south [lindex $row_high 0] [lindex $row_low 1] \
    north [lindex $row_high 2] [lindex $row_low 3]] {
  set middle_low [expr {$spine_low + $lane_band}]
  set middle_high [expr {$spine_high - $lane_band}]
  set other [expr {$half eq "south" ? "north" : "south"}]
  set samples {}
  dict for {name cell} [dict get $half_samples $half] {
    if {![dict exists $half_samples $other $name]} {
      lappend samples $cell
    }
  }
  set samples_east [expr {0.5 + [cell_area $samples] / $sample_fill / ($middle_high - $middle_low) + 1.0}]
  fence samples_$half $samples 0.5 $middle_low $samples_east $middle_high $sample_fill
}

# Centre spine
# The registers that take samples of both halves (the phase check, at least
# 6 um wide, since the rows' ends hold taps) and the alignment buffer stand
# at the west end, and the dns register at the east
# end. The reset synchronizers and the APB bridge stand on the column
# channel's line, so that every lane's reset pin and the APB pins at the
# south edge are about 250 um away at most.
set centre_low [expr {[lindex $row_high 1] + $halo}]
set centre_high [expr {[lindex $row_low 2] - $halo}]
set centre_height [expr {$centre_high - $centre_low}]
set ups_input [registers_after [get_ports ups_*]]
set entries [registers_after [get_pins -of_objects $ups_input -filter "direction == output"]]
set alignment [concat $ups_input $entries]
set shared_east 0.5
if {[llength $shared_cells]} {
  set shared_east [expr {0.5 + max(6.0, [cell_area $shared_cells] / $sample_fill / $centre_height + 1.0)}]
  fence samples_shared $shared_cells 0.5 $centre_low $shared_east $centre_high $sample_fill
}
set alignment_east [expr {$shared_east + [cell_area $alignment] / $fence_fill / $centre_height + 1.0}]
fence alignment $alignment $shared_east $centre_low $alignment_east $centre_high

set dns [registers_before [get_ports dns_*]]
set dns_west [expr {$die_width - 0.5 - [cell_area $dns] / $fence_fill / $centre_height - 1.0}]
fence dns $dns $dns_west $centre_low [expr {$die_width - 0.5}] $centre_high

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set control {}
foreach cell [get_cells -quiet {u_clk_reset.* u_pclk_reset.* u_bridge_reset.* u_apb_bridge.*}] {
  if {[dict exists $registers [get_full_name $cell]]} {
    lappend control $cell
  }
}
if {[llength $control] == 0} {
  error "no reset synchronizer or bridge register found"
}
set control_width [expr {[cell_area $control] / $fence_fill / $centre_height + 1.0}]
fence control $control [expr {$column_centre - $control_width / 2}] $centre_low \
  [expr {$column_centre + $control_width / 2}] $centre_high

# Launch and destination registers beside each lane's chain pins
foreach inst $lane_list {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y_low [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
    set y_high [expr {[ord::dbu_to_microns [$box yMax]] + $lane_band}]
  } else {
    set y_low [expr {[ord::dbu_to_microns [$box yMin]] - $lane_band}]
    set y_high [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  }
  set cells [concat [registers_after [get_pins $name/psum_out_*]] \
    [registers_before [get_pins $name/psum_in_*]]]
  lassign [pin_span $inst psum_*] x_low x_high
  set width [expr {max([cell_area $cells] / $fence_fill / ($y_high - $y_low), $x_high - $x_low)}]
  set centre [expr {($x_low + $x_high) / 2.0}]
  fence chain_$name $cells [expr {$centre - $width / 2}] $y_low [expr {$centre + $width / 2}] $y_high
}

source [file join $common_flow place_repair.tcl]
