# Paths across a lane's edge, one lane pin at a time, flat or through the
# lane's timing view
#
# TIMING_VIEW_MODE picks the session:
#   flat  runs the flat timing check (flat_timing.tcl, which must pass), with
#         every lane in full;
#   views reads the top's netlist and parasitics with each lane taken from
#         its timing view of the corner (mcf_lane_slow.lib or mcf_lane_fast.lib
#         in TIMING_LANE_VIEWS), as a chip integrator would time the block.
# Either way the script then writes, for every pin of every lane but the
# clock, the worst setup and hold slack of the paths through it (into the
# view: the check at the pin), with their start and end points, to
# lane_pins.tsv in TIMING_OUT. view_vs_flat.py sets the two tables side by
# side.

set mode $::env(TIMING_VIEW_MODE)
if {$mode eq "flat"} {
  # Port reference
  # Port delays count from the register nearest the mean clock arrival. The
  # flat mean takes in the lanes' registers and the views' mean does not, so
  # on revision C the two sessions put the port delays 9.5 ps apart. The
  # flat session therefore reads a copy of the constraints in which clk's
  # port delays count from the pin that the views session chose
  # (TIMING_PORT_REFERENCE, written by that session).
  if {[info exists ::env(TIMING_PORT_REFERENCE)] && $::env(TIMING_PORT_REFERENCE) ne ""} {
    set channel [open $::env(TIMING_PORT_REFERENCE)]
    set reference_pin [string trim [read $channel]]
    close $channel
    if {$reference_pin eq ""} {
      error "no reference pin in $::env(TIMING_PORT_REFERENCE)"
    }
    set sdc_copy [file join $::env(TIMING_OUT) constraints]
    file mkdir $sdc_copy
    set replaced 0
    set sdc_dir [file dirname $::env(TIMING_SDC)]
    foreach source [lsort [glob [file join $sdc_dir bahia_mcf*.sdc] [file join $sdc_dir bahia_mcf*.tcl]]] {
      set channel [open $source]
      set text [read $channel]
      close $channel
      incr replaced [regsub -all {\[at_mean_arrival clk\]} $text \
        "\[list -clock clk -reference_pin \[get_pins {$reference_pin}\]\]" text]
      set channel [open [file join $sdc_copy [file tail $source]] w]
      puts -nonewline $channel $text
      close $channel
    }
    if {$replaced == 0} {
      error "no port reference of clk found in the constraints of $sdc_dir"
    }
    set ::env(TIMING_SDC) [file join $sdc_copy [file tail $::env(TIMING_SDC)]]
    puts "port reference: clk's port delays count from $reference_pin ($replaced places)"
  }
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$mode eq "views"} {
  set project_root [file normalize [file join [file dirname [info script]] ..]]
  source [file join $project_root flow common platform.tcl]
  foreach name {TIMING_CORNER TIMING_OUT TIMING_SDC TIMING_LANE_VIEWS TIMING_TOP_NETLIST TIMING_TOP_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set corner $::env(TIMING_CORNER)
  if {![dict exists {ss SS ff FF} $corner]} {
    error "unknown corner $corner, expected ss or ff"
  }
  set out $::env(TIMING_OUT)
  file mkdir $out
  suppress_msg 1212
  foreach lib [asap7_cell_libs $::env(ASAP7_USE_VT) [dict get {ss SS ff FF} $corner]] {
    read_liberty $lib
  }
  read_liberty [file join $::env(TIMING_LANE_VIEWS) mcf_lane_[dict get {ss slow ff fast} $corner].lib]
  read_verilog $::env(TIMING_TOP_NETLIST)
  link_design bahia_mcf
  set lanes [lsort -dictionary [lmap lane [get_cells -filter "ref_name == mcf_lane" *] {get_full_name $lane}]]
  if {[llength $lanes] != 8} {
    error "expected eight mcf_lane instances, found [llength $lanes]"
  }
  foreach lane $lanes {
    if {[[get_cells $lane] liberty_cell] eq "NULL"} {
      error "$lane has no timing view"
    }
  }
  read_spef $::env(TIMING_TOP_SPEF)
  set ::env(MCF_FREE_SCAN_ENABLE) 0
  set ::env(MCF_TIMING_VIEW) 0
  set clock_tree_built 1
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  # Arrivals asked for by the constraints keep each net's reduced model, as
  # in flat_timing.tcl, so the parasitics are read again.
  read_spef $::env(TIMING_TOP_SPEF)

  # The pin that clk's port delays count from, for the flat session
  set reference [lindex [at_mean_arrival clk] end]
  set channel [open [file join $out port_reference.txt] w]
  puts $channel [get_full_name $reference]
  close $channel
  set lane_inputs {}
  set lane_outputs {}
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
        lappend lane_inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend lane_outputs $pin
      }
    }
  }
} else {
  error "TIMING_VIEW_MODE is $mode, expected flat or views"
}

set started_pins [clock seconds]
set table [file join $out lane_pins.tsv]
set channel [open $table w]
puts $channel "direction\tpin\tside\tslack_ps\tstartpoint\tendpoint"
set counted 0
foreach {direction pins} [list input $lane_inputs output $lane_outputs] {
  foreach pin $pins {
    foreach side {max min} {
      if {$mode eq "views" && $direction eq "input"} {
        set path_ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set path_ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $path_ends]} {
        puts $channel "$direction\t[get_full_name $pin]\t$side\tnone\t-\t-"
        continue
      }
      set path_end [lindex $path_ends 0]
      puts $channel [format "%s\t%s\t%s\t%.2f\t%s\t%s" $direction [get_full_name $pin] $side \
                       [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                       [get_full_name [get_property $path_end endpoint]]]
    }
    incr counted
  }
}
close $channel
puts "lane pins ($mode): $counted written to $table in [expr {[clock seconds] - $started_pins}] s"
