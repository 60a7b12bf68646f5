# gatesyn tools/synth.tcl level=NAME out=FOLDER [threads=N] [macs=N] [lane_view=LIB] [rtl=FOLDER] [sdc=FILE]

set options [dict create threads 4 macs "" lane_view build/mcf_lane/views/mcf_lane_slow.lib rtl rtl sdc ""]
foreach word $argv {
  lassign [split $word =] key value
  dict set options $key $value
}
set level [dict get $options level]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Libraries
# Slow corner only. RVT comes first, so it sets the units and is the first
# choice, while LVT and SLVT stay available for late paths.
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform/setRC.tcl

# Cells
# The platform's weak cells are barred as in the layout flow. Every flop must
# have a scan twin, because layout swaps DFFHQN for SDFH: DFFHQx4 and the
# falling-edge and latch cells are out, and scan flops and clock gates come
# only from the RTL and the layout flow. DFFASRHQNx1 stays for the reset
# synchronizers, which keep out of the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}

# Registers
# Registers keep their names and polarity and are never merged, so that the
# sign-off RTL check can pair them and the outline can be frozen on them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
# Revision C reads the patched copy of the sources.
set rtl [dict get $options rtl]
set lane_files [concat \
  $rtl/lib/mcf_clock_gate.sv $rtl/lib/mcf_history_ram.sv $rtl/lib/mcf_tap_ram.sv \
  [lsort [glob $rtl/lane/*.sv]]]

switch $level {
  mcf_lane {
    if {[dict get $options macs] ne ""} {
      read_rtl -parameter MACS_PER_LANE=[dict get $options macs]
    }
    read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]
    read_lef [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef]
    read_rtl -top mcf_lane $lane_files
    set kept_nets {u_history_write.history_advance}
  }
  bahia_mcf {
    # The lane is hardened on its own. Its timing view is used once the
    # lane has been laid out, before that it is timed by the default guess.
    set lane_view [dict get $options lane_view]
    if {[file exists $lane_view]} {
      read_liberty $lane_view
    } else {
      flow_warning "no $lane_view yet, so paths at the lane pins are estimates"
    }
    read_rtl -top bahia_mcf -blackbox mcf_lane \
      [concat $rtl/lib/mcf_reset_sync.sv $rtl/lib/mcf_sync.sv $lane_files [lsort [glob $rtl/top/*.sv]]]
    set kept_nets {
      u_crossbar.sat_low_i u_crossbar.sat_high_i u_crossbar.dns_bit0_i
      u_crossbar.sat_low_q u_crossbar.sat_high_q u_crossbar.dns_bit0_q
    }
  }
  default {
    error "unknown level $level"
  }
}

set sdc [dict get $options sdc]
if {$sdc eq ""} {
  set sdc constraints/${level}_func.sdc
}
read_sdc -read_dir /opt/signoff $sdc

# Nets of the revision B1 change
# The ECO rewires these nets with spare gates, so they must reach the
# layout under their own names and with their own drivers.
foreach net $kept_nets {
  set found [get_nets $net]
  if {[llength $found] == 0} {
    error "net $net is not in the design"
  }
  set_dont_touch $found
}

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv

# Cell classes and threshold shares
set counts [dict create all 0 macros 0 registers 0 buffers 0 inverters 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  dict incr counts all
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    continue
  }
  if {[string match DFF* $master]} { dict incr counts registers }
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[get_property $cell is_inverter]} { dict incr counts inverters }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set standard [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]

set summary [open $out/summary.txt w]
dict for {name count} $counts {
  puts $summary [format "%-10s %8d" $name $count]
}
puts $summary [format "%-10s %8.1f%%" slvt_share $slvt_share]
close $summary

# SLVT is capped at 35% of the cells.
if {$slvt_share > 35.0} {
  error [format "SLVT is %.1f%% of the cells, over 35%%" $slvt_share]
}

write_netlist $out/$level.v
