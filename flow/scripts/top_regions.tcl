# Pass-through flop regions

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Return a position on the site grid, so that no cell placed in a fence overhangs its edge
proc on_sites {x core_left site_width} {
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# Find the top of the bank row, which is the floor of the north strip
set strip_floor 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    set strip_floor [expr {max($strip_floor, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set strip_floor [expr {$strip_floor + $::env(MACRO_ROWS_HALO_Y)}]

# Fence each flop stage in a column of the north strip, its centre the given distance from its end of the die
set distance $::env(SF_PT_DISTANCE)
set width $::env(SF_PT_WIDTH)
foreach {stage centre} [list u_pt_west $distance u_pt_east [expr {$die_width - $distance}]] {
  set left [on_sites [expr {$centre - $width / 2}] $core_left $site_width]
  set right [on_sites [expr {$centre + $width / 2}] $core_left $site_width]
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $strip_floor] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_top]
  set group [odb::dbGroup_create $region $stage]
  set count 0
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "$stage.*" [$inst getName]]} {
      $group addInst $inst
      lappend flops $inst
      incr count
    }
  }

  # Fence each flop's output inverter with it. The flops have only QN, so synthesis inverts every bit after the
  # stage, and an inverter left outside the fence sends its bit back across the fence's edge.
  set inverters 0
  foreach flop $flops {
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isOutputSignal] || [$cell getGroup] ne "NULL"} continue
      if {[string match {INV*} [[$cell getMaster] getName]]} {
        $group addInst $cell
        incr inverters
      }
    }
  }
  set count [expr {$count + $inverters}]
  if {$count == 0} {
    error "no flops of $stage to fence"
  }
  puts [format "Fenced %d cells of %s (%d output inverters) in x %.3f to %.3f um, y %.3f to %.3f um" $count $stage $inverters \
    $left $right $strip_floor $core_top]
}
