# First global route of derivative D, then its crossbar and ring paths with their wire spans

source [file join [file dirname [info script]] .. bahia_mcf 4_groute.tcl]

# Paths over the lanes
# North-south wires cross a lane row on M7 with no repeater over the lane.
# For each lane, the worst path from its crossbar launch registers to any
# lane's input registers, and the worst ring path out of it, are listed at
# SS with scan_en at 0, and each wire's span from its driver to its load.
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] .. bahia_mcf fences.tcl]

proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Slack, wire length, longest wire and repeaters of a path, and its lines
proc path_spans {path_end} {
  set path [$path_end path]
  set lines {}
  set previous ""
  set total 0
  set longest 0
  set repeaters 0
  # The data path starts at the launching clock pin
  set pins [lreverse [$path pins]]
  set first [lsearch -regexp [lmap pin $pins {get_full_name $pin}] {/(CLK|clk)$}]
  foreach pin [lrange $pins [expr {$first + 1}] end] {
    lassign [pin_location $pin] x y
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
    set span ""
    if {$previous ne "" && [$pin is_load]} {
      lassign $previous px py
      set length [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
      set total [expr {$total + $length}]
      set longest [expr {max($longest, $length)}]
      set span [format "%7.1f um" $length]
    }
    if {[$pin is_driver] && [regexp {^(BUF|INV|HB)} $cell]} {
      incr repeaters
    }
    lappend lines [format "  %-60s %-24s %8.2f %8.2f %s" [get_full_name $pin] $cell \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $span]
    set previous [list $x $y]
  }
  return [list [sta::time_sta_ui [$path_end slack]] $total $longest $repeaters $lines]
}

proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

set stream [open [file join $::env(REPORTS_DIR) 4_groute_spans.rpt] w]
puts $stream "worst setup paths at SS after global route, scan_en at 0"
puts $stream [format "%-34s %9s %10s %10s %9s" "path" "slack ps" "wire um" "longest um" "repeaters"]
set lane_inputs [registers_before [get_pins -of_objects [get_cells -filter "ref_name == mcf_lane"] -filter "name =~ psum_in_*"]]
set detailed {}
foreach inst [lanes] {
  set name [$inst getName]
  foreach {kind options} [list \
      "crossbar from $name" [list -from [registers_after [get_pins $name/psum_out_*]] -to $lane_inputs] \
      "ring out of $name" [list -through [get_pins $name/cfg_out_*]]] {
    set path_end [worst_path {*}$options]
    if {$path_end eq ""} {
      error "no $kind path"
    }
    lassign [path_spans $path_end] slack total longest repeaters lines
    puts $stream [format "%-34s %9.1f %10.1f %10.1f %9d" $kind $slack $total $longest $repeaters]
    set group [lindex $kind 0]
    if {![dict exists $detailed $group] || $slack < [lindex [dict get $detailed $group] 0]} {
      dict set detailed $group [list $slack $kind $lines]
    }
  }
}
dict for {group entry} $detailed {
  lassign $entry slack kind lines
  puts $stream "\nworst $group path ($kind, slack [format %.1f $slack] ps): pin, cell, x and y (um), wire span"
  puts $stream [join $lines \n]
}
close $stream
unset_case_analysis [get_ports scan_en]
