# Libraries, design and constraints for every stage of bahia_mcf

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common checks.tcl]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(VT_LEFS) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set lane_view [file join $::env(LANE_VIEWS) mcf_lane_$corner.lib]
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $lane_view] {
    read_liberty -corner $corner $lib
  }
}

if {$previous_stage eq ""} {
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $::env(DESIGN_NAME)
} else {
  read_db [file join $::env(RESULTS_DIR) $previous_stage.odb]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Constraints
# Behind the tree the port budgets count from the registers' mean clock
# arrival, so the constraints are read again once the tree stands.
proc read_top_constraints {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set ::env(MCF_INPUT_HOLD_RESERVE) $::env(INPUT_HOLD_RESERVE)
  } else {
    set ::env(MCF_INPUT_HOLD_RESERVE) 0
  }
  read_sdc_strict $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_top_constraints
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Settings of the router's own, passed in by the make include
if {[info exists ::env(PNR_SETTINGS)]} {
  eval $::env(PNR_SETTINGS)
}

set block [ord::get_db_block]

proc lanes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mcf_lane"} {
      regexp {(\d+)[^0-9]*$} [$inst getName] -> number
      lappend found [list $number $inst]
    }
  }
  if {[llength $found] != 8} {
    error "expected eight mcf_lane instances, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Hold repair with the cells of HOLD_REPAIR_DONT_USE barred, and only there
proc with_hold_cells {script} {
  set barred $::env(HOLD_REPAIR_DONT_USE)
  if {[llength $barred]} {
    set_dont_use $barred
  }
  catch {uplevel 1 $script} result options
  if {[llength $barred]} {
    unset_dont_use $barred
  }
  return -options $options $result
}

# Port buffers held from repair
# buffer_ports gives every switching port a buffer, which sign-off wants.
# A level that sets KEEP_PORT_BUFFERS has its setup repairs behind the tree
# take out no buffer (setup_repair_args), so that none of these goes to gain
# a few picoseconds. They may still be sized: a port buffer held at its
# placement size was left driving a long wire into an input register.
set setup_repair_args {}
proc keep_port_buffers {} {
  if {!$::env(KEEP_PORT_BUFFERS)} {
    return
  }
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] &&
        [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      incr kept
    }
  }
  if {!$kept} {
    error "KEEP_PORT_BUFFERS is set, but no port buffer was found"
  }
  set ::setup_repair_args {-skip_buffer_removal}
  puts "port buffers: $kept kept through setup repair"
}

