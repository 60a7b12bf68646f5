# Revision B1 metal-only changes: spares, rewiring, routing and views

set out_dir $::env(B1_OUT)
set report_dir [file join $out_dir reports]
file mkdir $out_dir $report_dir

# Changes, their cells and the nets whose pins they move
set eco_cells [dict create]
set eco_nets [dict create]
set gate_limit 30

# Spare cells
# A spare is free while every input sits on its own group's tie nets and
# its output drives nothing.
proc spare_role {inst} {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group role]} {
    return [list $group $role]
  }
  return ""
}

proc spare_is_free {inst} {
  lassign [spare_role $inst] group role
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list spare_${group}_zero spare_${group}_one]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_centre {net {skip ""}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "net [$net getName] has no cell pins"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Nearest free spare of a role to a point in dbu; its group and the
# distance in um are kept for the report.
proc take_spare {change role point function} {
  global eco_cells
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set found [spare_role $inst]
    if {$found eq "" || [lindex $found 1] ne $role || ![spare_is_free $inst]} {
      continue
    }
    if {[dict exists $eco_cells [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $role is left for change $change"
  }
  dict set eco_cells [$best getName] [list $change $role $function [ord::dbu_to_microns [expr {round($best_distance)}]]]
  return $best
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the design"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the design"
  }
  return [odb::dbNet_create $block $name]
}

# Rewiring
# dont_touch on a spare or a kept net is lifted for the move and set again.
proc touch_net {net} {
  global eco_nets
  if {$net ne "NULL"} {
    dict set eco_nets [$net getName] 1
  }
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  touch_net $old
  touch_net $net
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    error "net [$net getName] has no single cell driver"
  }
  return [lindex $drivers 0]
}

# Gate count of each change: spares only, under the limit
proc check_gate_counts {} {
  global eco_cells gate_limit
  set counts [dict create]
  dict for {name entry} $eco_cells {
    if {![string match spare_* $name]} {
      error "change [lindex $entry 0] uses $name, which is no spare"
    }
    dict incr counts [lindex $entry 0]
  }
  dict for {change count} $counts {
    puts "b1: change $change uses $count spare gates"
    if {$count >= $gate_limit} {
      error "change $change uses $count gates, $gate_limit or more"
    }
  }
  return $counts
}

# Slack of the changed paths
# Worst setup and hold slack at each corner over the paths through the
# given nets into the endpoints, in ps.
proc change_slacks {label nets endpoints} {
  set rows {}
  set pins [get_pins $endpoints]
  set through [get_nets $nets]
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -through $through -to $pins \
                  -corner $corner -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        error "$label: no $check path at $corner through [join $nets {, }]"
      }
      set end [lindex $ends 0]
      set slack [expr {1e12 * [$end slack]}]
      lappend rows [format "%-8s %-6s %-5s %8.1f  %s" $label $corner $check $slack \
                      [get_full_name [get_property $end endpoint]]]
    }
  }
  return $rows
}

proc read_corner_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Routing
# The global routes of the changed nets are made again, their old wires
# taken off, and the router goes on from the wires that are left.
proc route_changes {top_layer} {
  global eco_nets report_dir
  foreach name [dict keys $eco_nets] {
    set net [eco_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_file [file join $report_dir eco_route_drc.rpt]
  detailed_route -output_drc $drc_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $top_layer -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set markers 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "b1: router markers $markers"
  if {$markers > 0} {
    error "$markers router markers are left, see $drc_file"
  }
  set antenna_nets [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]
  if {$antenna_nets > 0} {
    error "$antenna_nets antenna violations are left"
  }
}

# Signal wires and patches by layer in a written DEF
proc def_signal_shapes {def_file layers} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nNETS \d+ ;(.*)\nEND NETS} $text -> nets]} {
    error "$def_file has no NETS section"
  }
  set shapes [dict create]
  foreach layer $layers {
    dict set shapes $layer [regexp -all "(?:ROUTED|NEW) $layer \\( \[^)\]*\\) (?:\\(|RECT)" $nets]
  }
  return $shapes
}

# Database, DEF, netlist and extracted wires of B1
proc write_b1_views {level} {
  global out_dir
  set def_file [file join $out_dir final.def]
  write_db [file join $out_dir final.odb]
  write_def $def_file
  write_verilog [file join $out_dir final.v]
  set spef [file join $out_dir final.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_spef $spef
  return $def_file
}

# Spare report: one line a used cell
proc write_spare_report {file} {
  global eco_cells
  set channel [open $file w]
  puts $channel [format "%-6s %-18s %-26s %-6s %9s %9s %7s  %s" change instance cell role x_um y_um from_um function]
  dict for {name entry} $eco_cells {
    lassign $entry change role function distance
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "%-6s %-18s %-26s %-6s %9.3f %9.3f %7.2f  %s" $change $name \
                     [[$inst getMaster] getName] $role [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
                     $distance $function]
  }
  close $channel
}
