# Lane clock pins of bahia_mcf, delayed to meet the top's own registers

proc top_register_mean {scene} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap out $outputs {sta::is_clock $out}]} {
      continue
    }
    set arrival [register_clock_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no top register of clk has an arrival"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Time by which each lane's registers come before the top's mean, in ps
proc lane_clock_lead {corner top_mean} {
  set scene [sta::find_scene $corner]
  set inside [lane_register_latency $corner]
  set leads {}
  foreach inst [lanes] {
    set name [$inst getName]
    set arrival [register_clock_arrival [get_pins $name/clk] $scene]
    if {$arrival eq ""} {
      error "$name/clk has no clock arrival"
    }
    dict set leads $name [expr {$top_mean - $arrival - $inside}]
  }
  return $leads
}

# Delay cells
# Each lane whose registers lead by more than half the smallest cell gets
# one or two buffers ahead of its clock pin, and each buffer then takes the
# size and flavour that leaves the smallest lead at SS. The cells are kept
# from later repair.
proc balance_lane_clocks {corner cells max_cells} {
  set block [ord::get_db_block]
  set added {}
  for {set round 1} {$round <= $max_cells} {incr round} {
    estimate_parasitics -placement
    set top_mean [top_register_mean [sta::find_scene $corner]]
    set leads [lane_clock_lead $corner $top_mean]
    dict for {name lead} $leads {
      if {$lead < $::env(LANE_CLOCK_MIN_LEAD)} {
        continue
      }
      set pin [get_pins $name/clk]
      set term [[$block findInst $name] findITerm clk]
      set location [lmap value [$term getAvgXY] {ord::dbu_to_microns $value}]
      if {[llength $location] == 3} {
        set location [lrange $location 1 2]
      }
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
        -location $location -buffer_name ${name}_clock_delay$round -net_name ${name}_clock_delay$round]
      dict lappend added $name [get_full_name $buffer]
    }
    detailed_placement
    estimate_parasitics -placement

    # Sizes
    dict for {name buffers} $added {
      set buffer [lindex $buffers end]
      set best ""
      foreach cell $cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set lead [dict get [lane_clock_lead $corner $top_mean] $name]
        if {$best eq "" || abs($lead) < abs([lindex $best 1])} {
          set best [list $cell $lead]
        }
      }
      replace_cell $buffer [lindex $best 0]
    }
    detailed_placement
  }
  estimate_parasitics -placement
  dict for {name buffers} $added {
    set_dont_touch $buffers
  }
  return $added
}
