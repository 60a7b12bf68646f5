# Placement fences and register queries of bahia_mcf, for its placement stages

# A fence holds its registers in its box, and the logic between fenced
# registers is placed freely around them.
proc cell_area {cells} {
  set area 0.0
  foreach cell $cells {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc fence {name cells x_low y_low x_high y_high {fill ""}} {
  if {$fill eq ""} {
    set fill $::fence_fill
  }
  global fences
  set block [ord::get_db_block]
  foreach other $fences {
    lassign $other other_name ox_low oy_low ox_high oy_high
    if {$x_low < $ox_high && $ox_low < $x_high && $y_low < $oy_high && $oy_low < $y_high} {
      error "fence $name overlaps fence $other_name"
    }
  }
  set need [expr {[cell_area $cells] / $fill}]
  set have [expr {($x_high - $x_low) * ($y_high - $y_low)}]
  if {$have < $need} {
    error [format "fence %s has %.1f um2 for %.1f um2 of cells" $name $have $need]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  lappend fences [list $name $x_low $y_low $x_high $y_high]
  puts [format "fence %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength $cells] $x_low $y_low $x_high $y_high]
}

proc bus_bits {pattern low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$pattern\[$bit\]"
  }
  return [get_ports $names]
}

proc registers_after {sources} {
  return [get_fanout -from $sources -endpoints_only -only_cells]
}

proc registers_before {sinks} {
  return [get_fanin -to $sinks -startpoints_only -only_cells]
}

proc pin_span {inst pattern} {
  set x_low ""
  set x_high ""
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set low [ord::dbu_to_microns [$box xMin]]
    set high [ord::dbu_to_microns [$box xMax]]
    if {$x_low eq "" || $low < $x_low} {
      set x_low $low
    }
    if {$x_high eq "" || $high > $x_high} {
      set x_high $high
    }
  }
  return [list $x_low $x_high]
}

