# Clock paths between partitions

# Return the location of an instance pin in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the boxes of the partitions in microns
proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  return $boxes
}

# Return the partition box that holds a point, or an empty list
proc box_holding {x y} {
  foreach box [partition_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Return the length of a path of corner points
proc path_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Return the points every step along a path of corner points, and its end. A point that falls
# inside a partition moves on to where the path leaves it, since the wire may cross a
# partition on M7 but no buffer may stand there.
proc path_places {points step} {
  set places {}
  set walked 0.0
  set next $step
  set total [path_length $points]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0} continue
    while {$walked + $length > $next && $next < $total - $step / 3.0} {
      set fraction [expr {($next - $walked) / $length}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set box [box_holding $x $y]
      if {$box ne {}} {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $x0} { set x [expr {$bx1 + 1.0}] }
        if {$x1 < $x0} { set x [expr {$bx0 - 1.0}] }
        if {$y1 > $y0} { set y [expr {$by1 + 1.0}] }
        if {$y1 < $y0} { set y [expr {$by0 - 1.0}] }
        set moved [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$moved >= $length || $walked + $moved > $total - $step / 3.0} break
        set next [expr {$walked + $moved}]
      }
      lappend places [list $x $y]
      set next [expr {$next + $step}]
    }
    set walked [expr {$walked + $length}]
  }
  lappend places [lindex $points end]
  return $places
}

# Chain buffers along a path from a driving net, and return the last buffer's output net
proc buffer_path {driver_net points step master prefix} {
  set block [ord::get_db_block]
  set places [path_places $points $step]
  set index 0
  foreach place $places {
    incr index
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "${name}_net"]
    $driver_net setSigType CLOCK
    [$buffer findITerm Y] connect $driver_net
  }
  return $driver_net
}
