# Placement steering, global placement, scan chains, spares, repair and timing of bahia_mcf

set previous_stage 2_grid
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join $flow_root flow common scan.tcl]
source [file join $flow_root flow common spares.tcl]

# Floorplan read back from the lanes
set lane_list [lanes]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set south_high [ord::dbu_to_microns [[[lindex $lane_list 0] getBBox] yMin]]
set spine_low [ord::dbu_to_microns [[[lindex $lane_list 0] getBBox] yMax]]
set spine_high [ord::dbu_to_microns [[[lindex $lane_list 4] getBBox] yMin]]
set north_low [ord::dbu_to_microns [[[lindex $lane_list 4] getBBox] yMax]]
set halo $::env(MACRO_ROWS_HALO_Y)

# Fences
# Each fence gets twice the area of its cells.
set fence_fill 0.5
set fences {}
source [file join [file dirname [info script]] fences.tcl]

# Capture bus: each half in its own edge channel, the stages at a third and two thirds of the width
set stage_width 30.0
foreach {half low high y_low y_high} [list \
    south 0 127 0.0 [expr {$south_high - $halo}] \
    north 128 255 [expr {$north_low + $halo}] $die_height] {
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

# Spine bands
# The 6 um next to each row of lanes holds the lane-side registers, and the
# band between them the sample registers and the alignment buffer.
set lane_band 6.0
set middle_low [expr {$spine_low + $lane_band}]
set middle_high [expr {$spine_high - $lane_band}]
set middle_height [expr {$middle_high - $middle_low}]

# Sample input registers and alignment buffer at the west end
# The sample inputs need about 70 ps of hold padding at SS. With their fence
# half full, hold repair found no room for it near the registers and left
# them 40 to 60 ps short, so this fence is sized a quarter full.
set sample_fill 0.25
set samples [registers_after [get_ports smp*]]
set samples_east [expr {0.5 + [cell_area $samples] / $sample_fill / $middle_height + 1.0}]
fence samples $samples 0.5 $middle_low $samples_east $middle_high $sample_fill
set ups_input [registers_after [get_ports ups_*]]
set entries [registers_after [get_pins -of_objects $ups_input -filter "direction == output"]]
set alignment [concat $ups_input $entries]
set alignment_east [expr {$samples_east + [cell_area $alignment] / $fence_fill / $middle_height + 1.0}]
fence alignment $alignment $samples_east $middle_low $alignment_east $middle_high

# Launch and destination registers beside each lane's chain pins
foreach inst $lane_list {
  set name [$inst getName]
  if {[$inst getOrient] eq "R0"} {
    set y_low [expr {$spine_low + $halo}]
    set y_high [expr {$spine_low + $lane_band}]
  } else {
    set y_low [expr {$spine_high - $lane_band}]
    set y_high [expr {$spine_high - $halo}]
  }
  set cells [concat [registers_after [get_pins $name/psum_out_*]] \
    [registers_before [get_pins $name/psum_in_*]]]
  lassign [pin_span $inst psum_*] x_low x_high
  set width [expr {max([cell_area $cells] / $fence_fill / ($y_high - $y_low), $x_high - $x_low)}]
  set centre [expr {($x_low + $x_high) / 2.0}]
  fence chain_$name $cells [expr {$centre - $width / 2}] $y_low [expr {$centre + $width / 2}] $y_high
}

# dns register at the east edge
set dns [registers_before [get_ports dns_*]]
set dns_west [expr {$die_width - 0.5 - [cell_area $dns] / $fence_fill / $middle_height - 1.0}]
fence dns $dns $dns_west $middle_low [expr {$die_width - 0.5}] $middle_high

source [file join [file dirname [info script]] place_repair.tcl]
