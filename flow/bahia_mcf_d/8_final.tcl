# Final stage of derivative D: the clock leaf swaps of 7_eco_select.tcl on its routed database (7_resize.odb), then the common final views

set clock_tree_built 1
set previous_stage 7_resize
set common_flow [file join [file dirname [info script]] .. bahia_mcf]
source [file join $common_flow load.tcl]
source [file join $common_flow reports.tcl]
source [file join $flow_root flow common reports.tcl]

# Threshold flavour swaps
# The flavours share footprint and pins, so no wire moves. Delay buffers of
# the clock steps are kept from repair, and keep that after the swap.
set stream [open [file join $::env(RESULTS_DIR) 7_eco_cells.txt]]
set swapped 0
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master target
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "clock leaf $name is not a $master in 7_resize.odb"
  }
  set new_master [[ord::get_db] findMaster $target]
  if {$new_master eq "NULL"} {
    error "no cell $target"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new_master
  $inst setDoNotTouch $kept
  incr swapped
}
close $stream
puts "clock leaves swapped: $swapped"

source [file join $common_flow final_views.tcl]
