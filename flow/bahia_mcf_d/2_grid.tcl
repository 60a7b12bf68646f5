# Power grid of derivative D, and where each lane row's middle falls against the M8 straps

source [file join [file dirname [info script]] .. bahia_mcf 2_grid.tcl]

# M8 strap centres of each rail
set strap_centres [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        dict lappend strap_centres $rail [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }
  dict set strap_centres $rail [lsort -integer -unique [dict get $strap_centres $rail]]
}

proc nearest_offset {y centres} {
  set best ""
  foreach centre $centres {
    set offset [expr {$y - $centre}]
    if {$best eq "" || abs($offset) < abs($best)} {
      set best $offset
    }
  }
  return $best
}

set stream [open [file join $::env(REPORTS_DIR) 2_grid_rows.rpt] w]
puts $stream "lane row  lanes             y (um)    middle (um)  to VDD strap  to VSS strap"
set rows {}
foreach inst [lanes] {
  dict lappend rows [[$inst getBBox] yMin] [$inst getName]
}
set number 0
foreach y [lsort -integer [dict keys $rows]] {
  set inst [$block findInst [lindex [dict get $rows $y] 0]]
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $stream [format "%-8d  %-16s  %8.3f  %11.3f  %+12.3f  %+12.3f" $number [join [dict get $rows $y] ,] \
    [ord::dbu_to_microns $y] [ord::dbu_to_microns $middle] \
    [ord::dbu_to_microns [nearest_offset $middle [dict get $strap_centres VDD]]] \
    [ord::dbu_to_microns [nearest_offset $middle [dict get $strap_centres VSS]]]]
  incr number
}
close $stream
