# Front-end floorplan faults for the floorplan check

set block [ord::get_db_block]
set die [$block getDieArea]

# Replace a port's shapes with one box on a layer
proc move_port {block name layer x0 y0 x1 y1} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
    foreach shape [$bpin getBoxes] {
      odb::dbBox_destroy $shape
    }
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  }
}

# Move the reset port to the south edge, where the mesh links are
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
move_port $block rst_n M5 $middle [$die yMin] [expr {$middle + 24}] [expr {[$die yMin] + 400}]

# Move bank 1's request valid from the north edge to bank 0's west edge
set height [expr {([$die yMin] + [$die yMax]) / 2}]
move_port $block {bank_req_valid[1]} M4 [$die xMin] $height [expr {[$die xMin] + 400}] [expr {$height + 24}]

# Cut a scan chain at one flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
