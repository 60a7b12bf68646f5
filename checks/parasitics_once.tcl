# Loaded wire capacitance against the SPEF's own totals
#
# A flat session reads the top's SPEF and each lane's SPEF with -path. Read
# twice with -path before any timing update, the lanes' nets came out with
# twice their wire capacitance (run record top_view_vs_flat_2), and every
# delay inside the lanes grew with it, silently. check_parasitics_once takes
# the first COUNT nets of each SPEF that touch no port and no lane, and fails
# unless the wire capacitance that the session reports for each of them, in
# every lane and at the top, equals the SPEF's total within 0.5% and 1 aF.

namespace eval ::parasitics_once {}

# {name total_fF} of the first count nets of the SPEF that connect no port
# and no instance named in skip_instances
proc ::parasitics_once::spef_nets {spef count skip_instances} {
  set channel [open $spef]
  set names [dict create]
  set nets {}
  set scale ""
  set section ""
  set current ""
  set usable 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {PF 1e3 FF 1.0} [string toupper $unit]]}]
    } elseif {$line eq "*NAME_MAP"} {
      set section names
    } elseif {$section eq "names" && [regexp {^\*(\d+)\s+(\S+)$} $line -> id name]} {
      dict set names $id $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id total]} {
      set section net
      set key [string trimleft $id *]
      set current [expr {[dict exists $names $key] ? [dict get $names $key] : $id}]
      set current_total $total
      set usable [expr {[string first "\\" $current] < 0 && $total * $scale > 1.0}]
    } elseif {$section eq "net" && [regexp {^\*P\s} $line]} {
      set usable 0
    } elseif {$section eq "net" && [regexp {^\*I\s+\*(\d+):} $line -> instance_id]} {
      if {[dict exists $names $instance_id] && [dict get $names $instance_id] in $skip_instances} {
        set usable 0
      }
    } elseif {$section eq "net" && $line eq "*CAP"} {
      if {$usable} {
        lappend nets [list $current [expr {$current_total * $scale}]]
        if {[llength $nets] >= $count} {
          break
        }
      }
      set section ""
    }
  }
  close $channel
  if {$scale eq ""} {
    error "parasitics check: no *C_UNIT in $spef"
  }
  if {[llength $nets] < $count} {
    error "parasitics check: only [llength $nets] nets without ports found in $spef, $count asked"
  }
  return $nets
}

# The session's wire capacitance of net, in fF, largest over corners and edges
proc ::parasitics_once::wire_cap {net} {
  sta::redirect_string_begin
  report_net -digits 5 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "parasitics check: no wire capacitance reported for $net"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Fails on the first net whose loaded wire capacitance is off its SPEF total.
# lanes names the lane instances read with -path lane_spef; both SPEFs are
# given, and top_spef may be "" for a session of one level.
proc check_parasitics_once {top_spef lane_spef lanes {count 40}} {
  set checked 0
  set worst 0.0
  set pairs {}
  if {$top_spef ne ""} {
    foreach entry [::parasitics_once::spef_nets $top_spef $count $lanes] {
      lappend pairs [lindex $entry 0] [lindex $entry 1]
    }
  }
  if {$lane_spef ne ""} {
    set lane_nets [::parasitics_once::spef_nets $lane_spef $count {}]
    set prefixes [expr {[llength $lanes] ? [lmap lane $lanes {string cat $lane /}] : [list ""]}]
    foreach prefix $prefixes {
      foreach entry $lane_nets {
        lappend pairs $prefix[lindex $entry 0] [lindex $entry 1]
      }
    }
  }
  foreach {net expected} $pairs {
    set loaded [::parasitics_once::wire_cap $net]
    set error [expr {abs($loaded - $expected)}]
    if {$error > 0.001 + 0.005 * $expected} {
      error [format "parasitics check: %s has %.4f fF of wire loaded, its SPEF gives %.4f fF" $net $loaded $expected]
    }
    set worst [expr {max($worst, $error)}]
    incr checked
  }
  puts [format "parasitics check: %d nets match their SPEF's wire capacitance (largest difference %.4f fF)" $checked $worst]
}
