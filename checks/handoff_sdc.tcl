# One hand-off SDC read on its own, with its level's hand-off netlist and SPEF at SS

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common platform.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting SDC_CHECK_LEVEL]
set netlist [setting SDC_CHECK_NETLIST]
set spef [setting SDC_CHECK_SPEF]
set sdc_file [setting SDC_CHECK_FILE]
set extra_libs [expr {[info exists ::env(SDC_CHECK_LIBS)] ? $::env(SDC_CHECK_LIBS) : {}}]

proc fail {reason} {
  puts "hand-off sdc $::sdc_file: FAIL ($reason)"
  exit 1
}
foreach file [concat $netlist $spef $sdc_file $extra_libs] {
  if {![file readable $file]} {
    fail "no $file"
  }
}

# Libraries
suppress_msg 1212
foreach lib [asap7_cell_libs $::env(ASAP7_USE_VT) SS] {
  read_liberty $lib
}
if {$level eq "mcf_lane"} {
  foreach memory {fakeram_256x128 fakeregfile_128x64} {
    read_liberty [file join $::env(PLATFORM_DIR) lib NLDM $memory.lib]
  }
}
foreach lib $extra_libs {
  read_liberty $lib
}

# Netlist and parasitics
read_verilog $netlist
link_design $level
read_spef $spef

# Constraints
# The file must need nothing beside it, so a source of any file stops the
# read, even of one that this machine has. Every message of the read counts
# as a fault, a pattern that matches nothing among them.
rename ::source ::allowed_source
proc ::source {args} {
  error "it sources [lindex $args end]"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set notes [sta::redirect_string_end]
rename ::source ""
rename ::allowed_source ::source
puts -nonewline $notes
if {$failed} {
  fail "read_sdc: $message"
}
set faults [lsearch -all -inline -regexp [split $notes "\n"] {^(Warning|Error)}]
if {[llength $faults]} {
  fail "[llength $faults] warnings while reading, the first: [lindex $faults 0]"
}

# Port delays and their reference pins
set channel [open $sdc_file]
set text [read $channel]
close $channel
set delays [regexp -all -inline -line {^set_(?:input|output)_delay .*$} $text]
if {![llength $delays]} {
  fail "no port delay"
}
set unreferenced [lsearch -all -inline -not $delays {*-reference_pin*}]
if {[llength $unreferenced]} {
  fail "[llength $unreferenced] port delays without a reference pin"
}
set references {}
foreach delay $delays {
  regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $delay -> clock
  regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $delay -> pin
  dict set references $clock $pin 1
}

# A reference pin that its clock's rising edge does not reach in this mode
# leaves every port delay against it untimed.
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    with_output_to_variable arrivals [list report_arrival -digits 1 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
      fail "$clock does not reach the reference pin $pin"
    }
    puts "reference pin of $clock: $pin, clock arrival $early to $late ps"
  }
}

# Setup of the constraints
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set setup_notes [sta::redirect_string_end]
puts -nonewline $setup_notes
if {[string trim $setup_notes] ne ""} {
  fail "check_setup: [lindex [split [string trim $setup_notes] \n] 0]"
}
# In shift mode OpenSTA leaves the registers behind the clock gates untimed,
# since scan_en holds the gates open, so the endpoints without a check are
# listed here and not judged.
check_setup -verbose -unconstrained_endpoints

# Paths
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay max -from [all_inputs -no_clocks] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hand-off sdc %s: PASS (%d port delays against %s; worst setup %.1f ps, hold %.1f ps)" \
  $sdc_file [llength $delays] [join [lmap {clock pins} $references {
    format "%s at %s" $clock [join [dict keys $pins] ", "]
  }] "; "] $setup $hold]
