# Outline and signal pins copied from an earlier revision's floorplan DEF

# Die area and signal pins of a DEF, in microns. Each pin is a list of name,
# layer and the four edges of its shape.
proc read_def_outline {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "$path has no distance units"
  }
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x1 y1 x2 y2]} {
    error "$path has no rectangular die area"
  }
  set die [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $units}}]

  set first [string first "\nPINS " $text]
  set last [string first "\nEND PINS" $text]
  if {$first < 0 || $last < 0} {
    error "$path has no PINS section"
  }

  # One statement a pin; the section's count comes first
  set pins {}
  set statements [split [string range $text $first $last] ";"]
  foreach statement [lrange $statements 1 end] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {\+ USE (POWER|GROUND)} $statement]} {
      continue
    }
    set layers [regexp -all {\+ LAYER } $statement]
    if {$layers != 1 || ![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
          $statement -> name layer rx1 ry1 rx2 ry2 px py orientation]} {
      error "pin statement not understood in $path: $statement"
    }
    set corners {}
    foreach {rx ry} [list $rx1 $ry1 $rx2 $ry2] {
      switch $orientation {
        N  {set point [list $rx $ry]}
        S  {set point [list [expr {-$rx}] [expr {-$ry}]]}
        W  {set point [list [expr {-$ry}] $rx]}
        E  {set point [list $ry [expr {-$rx}]]}
        FN {set point [list [expr {-$rx}] $ry]}
        FS {set point [list $rx [expr {-$ry}]]}
        FW {set point [list $ry $rx]}
        FE {set point [list [expr {-$ry}] [expr {-$rx}]]}
        default {error "pin $name has orientation $orientation"}
      }
      lappend corners [expr {$px + [lindex $point 0]}] [expr {$py + [lindex $point 1]}]
    }
    lassign $corners ax ay bx by
    set shape [lmap value [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]] {
      expr {double($value) / $units}
    }]
    lappend pins [list [string map {\\ ""} $name] $layer {*}$shape]
  }
  return [dict create die $die pins $pins]
}

# Every signal port gets exactly the shape that it has in the DEF. A port
# that the DEF lacks, or a DEF pin that the design lacks, is an error, so a
# revision cannot drift from the outline it must fit.
proc place_pins_from_def {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set outline [read_def_outline $path]

  set placed {}
  foreach pin [dict get $outline pins] {
    lassign $pin name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $path is not a port of [$block getName]"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pin $name of $path is on an unknown layer $layer_name"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    $bpin setPlacementStatus PLACED
    lappend placed $name
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin in $path, such as [lindex $missing 0]"
  }
  puts "pins: [llength $placed] placed as in $path"
}
