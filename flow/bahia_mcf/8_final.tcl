# bahia_mcf final database, DEF and netlist, and timing on extracted wires

set clock_tree_built 1
set previous_stage 7_route
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join $flow_root flow common reports.tcl]

source [file join [file dirname [info script]] final_views.tcl]
