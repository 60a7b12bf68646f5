# Scan flop swap and chain stitching by odb

# Flops to swap
# Every DFFHQN flop has a scan twin with the same QN, so the swap keeps the
# function and only adds SE and SI. Flops with an asynchronous reset have no
# twin and stay out of the chains.
proc scan_swap_flops {flop_pattern scan_cell scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_port_net $scan_enable_port]
  regexp {^(\w+?)_(ASAP7_\w+)_\w+$} $scan_cell -> scan_base library_tag
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $flop_pattern $master_name]} {
      continue
    }
    # Keep the threshold flavour of the flop it replaces
    regexp {_([A-Z]+)$} $master_name -> flavour
    set scan_master [$db findMaster ${scan_base}_${library_tag}_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop ${scan_base}_${library_tag}_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to $scan_base"
  return $swapped
}

# The net of a port, made if synthesis left the port unconnected
proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# Clock port behind a clock pin
# Walks back through clock gates, buffers and inverters to the port that
# drives the clock net.
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    set iterm ""
    foreach input [$driver_inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Synchronizer first stages
# With a hierarchical netlist the module names tell; in a flat one the scope
# of a synchronizer holds exactly the registers stage1 and stage2, which both
# synchronizer modules name so.
proc scan_sync_first_stages {flops sync_modules} {
  set block [ord::get_db_block]
  set first {}
  if {[llength [$block getModInsts]] > 0} {
    foreach inst $flops {
      set module [$inst getModule]
      if {$module ne "NULL" && [$module getName] in $sync_modules &&
          [string match *stage1* [$inst getName]]} {
        lappend first $inst
      }
    }
    return $first
  }
  set scopes {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)[./](\w+)} [$inst getName] -> scope register]} {
      continue
    }
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    dict lappend scopes $scope $register
  }
  foreach inst $flops {
    if {![regexp {^(.*)[./]stage1\M} [$inst getName] -> scope]} {
      continue
    }
    set registers [lsort -unique [dict get $scopes $scope]]
    if {$registers eq {stage1 stage2}} {
      lappend first $inst
    }
  }
  return $first
}

# Stitching by location
# chains is a list of clock port and chain numbers; chain n runs from
# scan_in[n] to scan_out[n]. The flops of a clock are cut into columns of
# equal count, one per chain, and the columns go to the chains in the order
# of their scan_in pins from west to east. A chain runs south down the
# western half of its column and back north up the eastern half, so both ends
# lie near the north edge, where the lane's ports are. Each half is walked in
# bands, alternating direction, to keep the links short.
proc scan_stitch_chains {chains sync_modules band_height report_file} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_height]

  set domains {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $chains $port]} {
      error "scan flop [$inst getName] is clocked by '$port', which has no chain"
    }
    dict lappend domains $port $inst
    lappend flops $inst
  }
  set sync_first [scan_sync_first_stages $flops $sync_modules]

  set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
  lassign [lrange $::env(MIN_BUF_CELL_AND_PORTS) 1 2] buffer_in buffer_out
  set report [open $report_file w]
  foreach {port numbers} $chains {
    if {![dict exists $domains $port]} {
      error "no scan flop is clocked by $port"
    }
    set members [dict get $domains $port]
    set count [llength $numbers]
    set numbers [lsort -command scan_compare_pins $numbers]
    set by_x [lsort -command scan_compare_x $members]
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
      set column [lrange $by_x [expr {$index * $total / $count}] \
        [expr {($index + 1) * $total / $count - 1}]]
      set order [scan_column_order $column $band]

      # No chain may end on a synchronizer's first stage
      set last [expr {[llength $order] - 1}]
      for {set position $last} {$position >= 0} {incr position -1} {
        if {[lindex $order $position] ni $sync_first} {
          break
        }
      }
      if {$position < 0} {
        error "chain [lindex $numbers $index] holds only synchronizer first stages"
      }
      if {$position != $last} {
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
      }

      set number [lindex $numbers $index]
      set previous [scan_port_net "scan_in\[$number\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_${number}_[$inst getId]"]
          $qn connect $previous
        }
      }

      # Chain end to scan_out through a buffer, in place of the constant
      # that synthesis left on the port
      set out_net [scan_port_net "scan_out\[$number\]"]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          scan_remove_constant [$iterm getInst]
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
      [$buffer findITerm $buffer_in] connect $previous
      [$buffer findITerm $buffer_out] connect $out_net
      lassign [[lindex $order end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      puts $report "chain $number clock $port length [llength $order]"
      foreach inst $order {
        puts $report "  [$inst getName]"
      }
      puts "scan: chain $number on $port, [llength $order] flops,\
        [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
  }
  close $report
}

# A tie cell, or a buffer of one, that nothing else reads
proc scan_remove_constant {inst} {
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [[$iterm getNet] getBTerms]] > 1} {
        error "[$inst getName] drives a scan port and other logic"
      }
    }
  }
  if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW} && ![string match TIE* [$master getName]] &&
      !([llength $inputs] == 1 && [string match BUF* [$master getName]])} {
    error "scan port driven by [$inst getName] ([$master getName]), which is not a constant"
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$other getInst]
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        scan_remove_constant $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

proc scan_compare_pins {first second} {
  set block [ord::get_db_block]
  set first_x [[[$block findBTerm "scan_in\[$first\]"] getBBox] xMin]
  set second_x [[[$block findBTerm "scan_in\[$second\]"] getBBox] xMin]
  return [expr {$first_x - $second_x}]
}

proc scan_compare_x {first second} {
  return [expr {[lindex [$first getLocation] 0] - [lindex [$second getLocation] 0]}]
}

proc scan_column_order {column band} {
  if {[llength $column] == 0} {
    return {}
  }
  set xs [lsort -integer [lmap inst $column {lindex [$inst getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $column {
    if {[lindex [$inst getLocation] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  # A level whose scan ports are on its south edge sets SCAN_END to south:
  # its chains then run north first and end near their ports.
  if {[info exists ::env(SCAN_END)] && $::env(SCAN_END) eq "south"} {
    return [concat [scan_serpentine $west $band 0] [scan_serpentine $east $band 1]]
  }
  return [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band 0]]
}

# Bands from north to south (or back), alternating east and west within them
proc scan_serpentine {insts band southward} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set band_numbers [lsort -integer [dict keys $rows]]
  if {$southward} {
    set band_numbers [lreverse $band_numbers]
  }
  set order {}
  set eastward 1
  foreach number $band_numbers {
    set members [lsort -integer -index 0 [dict get $rows $number]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}
