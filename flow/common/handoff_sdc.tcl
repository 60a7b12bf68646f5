# Stand-alone constraints of one level and mode from its final layout

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow common platform.tcl]
source [file join $flow_root flow common checks.tcl]

foreach name {DESIGN_NAME RESULTS_DIR SDC_FILE HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
env_default ADDITIONAL_LEFS {}
env_default ADDITIONAL_LIBS {}

# The constraints as sign-off reads them
# The layout flow leaves scan_en free and the lane's timing views go without
# input drivers. A hand-off copy holds scan_en at its mode's value and keeps
# the drivers, so neither switch may reach the working constraints here.
unset -nocomplain ::env(MCF_FREE_SCAN_ENABLE) ::env(MCF_TIMING_VIEW)

# Layout at every corner
# The reference pin must be the register nearest the mean clock arrival at
# every corner at once, so all three are loaded. The top's lanes come as
# their timing views, one for each corner.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(VT_LEFS) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  set libs [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  if {[info exists ::env(LANE_VIEWS)]} {
    lappend libs [file join $::env(LANE_VIEWS) mcf_lane_$corner.lib]
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $::env(RESULTS_DIR) final.odb]
read_spef [file join $::env(RESULTS_DIR) final.spef]

# Constraints with the tree built
# Every port delay of the working constraints then has a reference pin, which
# is replaced below.
set clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Reference pins
# Each clock's port delays count from the register nearest the mean clock
# arrival of its registers at every corner. The pin is taken among the
# registers clocked straight from the tree, since one behind a clock gate
# loses its clock in a timer that holds the gate's enable by case analysis,
# as OpenSTA does with scan_en at 1, and every port delay against it would
# go untimed.
proc from_tree {pin} {
  # only buffers and inverters between the pin and the clock's source
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {![dict exists $::from_tree $name]} {
    set found 1
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
      set driver [[lindex $drivers 0] instance]
      set master [$driver liberty_cell]
      if {$master ne "NULL" && ([$master is_buffer] || [$master is_inverter])} {
        set found [from_tree [get_pins -of_objects $driver -filter "direction == input"]]
      } else {
        set found 0
      }
    }
    dict set ::from_tree $name $found
  }
  return [dict get $::from_tree $name]
}
set from_tree {}

# Midway between the early and late arrival of the clock's rising edge
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] ||
      ![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set candidates {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set pin_name [get_full_name $pin]
    foreach corner $corners {
      set time [arrival $pin $name $corner]
      if {$time ne ""} {
        dict set times $pin_name $corner $time
      }
    }
    if {[from_tree $pin]} {
      lappend candidates $pin_name
    }
  }
  if {![dict size $times]} {
    error "no register has an arrival of $name"
  }
  set means {}
  foreach corner $corners {
    set sum 0.0
    set count 0
    dict for {pin_name by_corner} $times {
      if {[dict exists $by_corner $corner]} {
        set sum [expr {$sum + [dict get $by_corner $corner]}]
        incr count
      }
    }
    dict set means $corner [expr {$sum / $count}]
  }
  set best ""
  foreach pin_name [lsort $candidates] {
    if {![dict exists $times $pin_name] || [dict size [dict get $times $pin_name]] != [llength $corners]} {
      continue
    }
    set gap [tcl::mathfunc::max {*}[lmap corner $corners {
      expr {abs([dict get $times $pin_name $corner] - [dict get $means $corner])}
    }]]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin_name
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no register of $name is clocked straight from the tree"
  }
  dict set references $name $best
  puts "handoff sdc: $name reaches [dict size $times] registers, [llength $candidates] of them straight\
    from the tree; mean [join [lmap corner $corners {format "%s %.1f" $corner [dict get $means $corner]}] {, }]"
  puts "handoff sdc: $name reference $best, at most [format %.2f $best_gap] off the mean"
}

set written $::env(HANDOFF_SDC).written
write_sdc $written

# Written constraints
# Each port delay gets its clock's reference pin from above. With three
# corners loaded the writer also names the slow library in every driving
# cell and repeats the memories' derates once a corner. The working
# constraints name the cell alone, which every corner's library has, and so
# does the hand-off copy.
set channel [open $written]
set kept {}
set seen {}
set replaced 0
foreach line [split [read $channel] "\n"] {
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock] &&
      [regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin] &&
      [dict exists $references $clock]} {
    set line [string map [list "\{$pin\}" "\{[dict get $references $clock]\}"] $line]
    incr replaced
  }
  if {[string match "set_*" $line] && [string index $line end] ne "\\"} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
close $channel
file delete $written
set text [join $kept "\n"]

# Checks on the written file
set delays [regexp -all -inline -line {^set_(?:input|output)_delay .*$} $text]
set unreferenced [lsearch -all -inline -not $delays {*-reference_pin*}]
if {![llength $delays]} {
  error "the written constraints hold no port delay"
}
if {[llength $unreferenced]} {
  error "[llength $unreferenced] port delays without a reference pin, the first: [lindex $unreferenced 0]"
}
foreach {pattern meaning} {
  {^set_case_analysis [01] \[get_ports \{scan_en\}\]$} "the case analysis on scan_en"
  {^set_driving_cell -lib_cell } "the input drivers"
  {^set_load } "the output loads"
  {^set_timing_derate } "the derates"
  {^set_clock_uncertainty } "the clock uncertainty"
} {
  if {![regexp -line $pattern $text]} {
    error "the written constraints lack $meaning"
  }
}
if {$replaced != [llength $delays]} {
  error "[llength $delays] port delays, but $replaced reference pins replaced"
}
if {[regexp -line {^\s*source\M} $text]} {
  error "the written constraints source a file"
}

# Stand-alone file
# The first line of the working constraints names the level and mode.
proc project_path {path} {
  return [string map [list $::flow_root/ ""] $path]
}
set channel [open $::env(SDC_FILE)]
set title [gets $channel]
close $channel
set channel [open $::env(HANDOFF_SDC) w]
puts $channel $title
puts $channel "# Stand-alone copy of [project_path $::env(SDC_FILE)], written from the final layout"
puts $channel "# in [project_path $::env(RESULTS_DIR)]. Every port delay counts from its clock's arrival"
puts $channel "# at the reference pin, the register nearest the mean at SS, TT and FF among those"
puts $channel "# clocked straight from the tree."
puts -nonewline $channel $text
close $channel

puts "handoff sdc: [llength $delays] port delays written to $::env(HANDOFF_SDC)"
