# Lane clock pins of bahia_mcf, delayed to meet the top's own registers

# Wire parasitics for the clock steps: placement estimates after the tree,
# or global routes when clock_routed is set. Routes of the nets that a step
# has changed are brought up to date first.
proc clock_estimate {} {
  if {[info exists ::clock_routed] && $::clock_routed} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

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
    clock_estimate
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
    clock_estimate

    # Sizes
    dict for {name buffers} $added {
      set buffer [lindex $buffers end]
      set best ""
      foreach cell $cells {
        replace_cell $buffer $cell
        clock_estimate
        set lead [dict get [lane_clock_lead $corner $top_mean] $name]
        if {$best eq "" || abs($lead) < abs([lindex $best 1])} {
          set best [list $cell $lead]
        }
      }
      replace_cell $buffer [lindex $best 0]
    }
    detailed_placement
  }
  clock_estimate
  dict for {name buffers} $added {
    set_dont_touch $buffers
  }
  return $added
}

# Registers on port paths
# Port budgets count from the mean clock arrival of the top's registers, and
# the registers on port paths must stand near that mean. A leaf of the tree
# that reaches such registers early (near the root at the south centre) gets
# one delay buffer at its driver for all its sinks, sized so that its
# earliest port register comes nearest to the mean at SS. scan_en and
# scan_in count as ports here, so nearly every leaf of the top's own
# registers is looked at.
proc port_registers {} {
  set at_ports {}
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set at_ports [get_full_name $cell] 1
  }
  set found {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![dict exists $at_ports [get_full_name $cell]]} {
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

proc port_leaf_leads {scene top_mean nets} {
  set leads {}
  foreach net_name $nets {
    set earliest ""
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      if {![dict exists $::port_register_pins [get_full_name $pin]]} {
        continue
      }
      set arrival [register_clock_arrival $pin $scene]
      if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
    dict set leads $net_name [expr {$top_mean - $earliest}]
  }
  return $leads
}

proc balance_port_clocks {corner cells min_lead round} {
  set block [ord::get_db_block]
  set scene [sta::find_scene $corner]
  clock_estimate
  set top_mean [top_register_mean $scene]

  # Leaves whose earliest port register leads the mean
  set ::port_register_pins {}
  foreach pin [port_registers] {
    dict set ::port_register_pins [get_full_name $pin] 1
  }
  set nets {}
  foreach pin_name [dict keys $::port_register_pins] {
    dict set nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]] 1
  }
  set early {}
  dict for {net_name lead} [port_leaf_leads $scene $top_mean [dict keys $nets]] {
    if {$lead >= $min_lead} {
      lappend early $net_name
    }
  }
  puts [format "port clocks: %d port registers on %d leaves, %d lead the mean by %.0f ps or more" \
    [dict size $::port_register_pins] [dict size $nets] [llength $early] $min_lead]

  # One buffer a leaf, at the leaf's driver
  set added {}
  foreach net_name $early {
    set net [$block findNet $net_name]
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock leaf $net_name has no driving cell"
    }
    set location [lmap value [lrange [$driver getAvgXY] end-1 end] {ord::dbu_to_microns $value}]
    set name port_clock_delay${round}_[dict size $added]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    dict set added $net_name [get_full_name $buffer]
  }
  detailed_placement
  if {![dict size $added]} {
    return $added
  }

  # Sizes: every buffer takes each cell in turn, and each leaf keeps the one
  # that leaves its earliest port register nearest the mean.
  set results {}
  foreach cell $cells {
    dict for {net_name buffer} $added {
      replace_cell $buffer $cell
    }
    clock_estimate
    dict for {net_name buffer} $added {
      set load_net [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
      set lead [dict get [port_leaf_leads $scene $top_mean [list $load_net]] $load_net]
      dict lappend results $net_name [list $cell $lead]
    }
  }
  dict for {net_name buffer} $added {
    set best [lindex [lsort -real -index 1 [lmap entry [dict get $results $net_name] {
      list [lindex $entry 0] [expr {abs([lindex $entry 1])}]
    }]] 0]
    replace_cell $buffer [lindex $best 0]
    puts [format "port clock delay: %s %s, lead %.1f ps" $net_name [lindex $best 0] [lindex $best 1]]
  }
  detailed_placement
  clock_estimate
  set_dont_touch [dict values $added]
  return $added
}
