# Moved macro for the frozen compare

set block [ord::get_db_block]

# Move the recency macro two rows north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_recency* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 0.54]}]
  }
}
