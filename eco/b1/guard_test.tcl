# Test of the change scripts' guard (check_gate_counts in common.tcl) on
# planted inputs. Each change of revision B1 must use fewer than 30 gates,
# all of them spares; the guard stops a change script otherwise. This script
# feeds the guard the record that a change script builds, first one it must
# accept and then two it must refuse, and fails unless each is judged as
# expected. It reads no database.

source [file join [file dirname [info script]] common.tcl]

set failures 0

# planted_record CHANGE COUNT ?NAME?: a record of COUNT spare gates for one
# change, with NAME in place of the last one when given
proc planted_record {change count {name ""}} {
  set record [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict set record spare_${index}_nand2 [list $change nand2 "planted gate $index" 1.0]
  }
  if {$name ne ""} {
    dict unset record spare_[expr {$count - 1}]_nand2
    dict set record $name [list $change inv "planted gate, no spare" 1.0]
  }
  return $record
}

# judge LABEL RECORD PATTERN: the guard must refuse RECORD with a message
# that matches PATTERN, or accept it when PATTERN is empty
proc judge {label record pattern} {
  global eco_cells failures
  set eco_cells $record
  set refused [catch {check_gate_counts} message]
  if {$pattern eq ""} {
    if {$refused} {
      puts "guard test: $label: FAIL, refused: $message"
      incr failures
    } else {
      puts "guard test: $label: accepted, as expected"
    }
  } elseif {!$refused} {
    puts "guard test: $label: FAIL, accepted"
    incr failures
  } elseif {![regexp -- $pattern $message]} {
    puts "guard test: $label: FAIL, refused with another message: $message"
    incr failures
  } else {
    puts "guard test: $label: refused, as expected: $message"
  }
}

judge "29 spare gates in change a" [planted_record a 29] ""
judge "30 spare gates in change a" [planted_record a 30] {^change a uses 30 gates, 30 or more$}
judge "2 gates in change b, one of them no spare" [planted_record b 2 u_history/advance_inv] \
  {^change b uses u_history/advance_inv, which is no spare$}

if {$failures} {
  error "guard test: $failures of 3 cases not judged as expected"
}
puts "guard test: 3 of 3 cases judged as expected"
