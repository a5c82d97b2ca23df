# Channel fault for the target check

set block [ord::get_db_block]

# Move the front end 8 um north, so that the channel under it grows to 12.3 um
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_frontend"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 8.0]}]
  }
}
