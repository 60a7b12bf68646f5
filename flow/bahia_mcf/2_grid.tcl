# Power grid of bahia_mcf

set previous_stage 1_floorplan
source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the spine and channels, M8/M9 mesh over the whole die
# The M5 to M8 stacks pass M6 and M7 as via pads only, which leaves both
# layers to the top's signals. pdngen's own via arrays break the kit's V6
# spacing and, between M8 and M9, the GDS check, so the cut pitches are set.
# A stack under a whole M8 strap made its M6 pads 1.5 um tall, over the
# deck's 0.64 um (M6.W.2), so each stack keeps to six cuts. In the spine and
# channels two cuts serve the top's own cells and keep the pads short, since
# each pad row closes an M6 track to the spine's signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3

# The sign-off's analysis draws each lane's current from the middle of its
# M5 pins, whose 0.12 um straps have about 3.9 ohm per um. Stacks into M8
# every few microns keep that path short, and a dense M9 spreads the current
# of a lane's middle row to the bumps. Long M8 and M9 edges need 1 um of
# spacing (M8.S.8, M9.S.8), which sets each strap's width.
foreach layer {M8 M9} {
  set pitch $::env(GRID_${layer}_PITCH)
  set width [expr {$pitch / 2.0 - 1.0}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset $::env(GRID_${layer}_OFFSET)
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(GRID_CORE_STACK_CUTS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M5 supply straps go up to the M8 straps over them
define_pdn_grid -name lanes -macro -cells mcf_lane -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(GRID_STACK_CUTS)

pdngen

check_supplies {VDD VSS} 0

write_db [file join $::env(RESULTS_DIR) 2_grid.odb]
write_def [file join $::env(RESULTS_DIR) 2_grid.def]
