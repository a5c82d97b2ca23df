# Floorplan faults for the floorplan check

set block [ord::get_db_block]

# Turn the first tag macro's pins away from its channel
foreach inst [$block getInsts] {
  if {[string match *u_tag_low* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# Move the request valid port to the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm req_valid] getBPins] {
  $bpin setPlacementStatus PLACED
  foreach shape [$bpin getBoxes] {
    odb::dbBox_destroy $shape
  }
  set layer [[ord::get_db_tech] findLayer M4]
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - 400}] 20000 [$die xMax] 20024
}

# Cut a scan chain at one flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
