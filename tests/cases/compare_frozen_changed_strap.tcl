# Changed strap for the frozen compare

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the first M5 strap of VDD that runs up from the core's south edge
set net [$block findNet VDD]
set strap ""
foreach swire [$net getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
    if {[$shape getWireShapeType] eq "STRIPE" && [$shape yMin] <= [$core yMin] + 1000} {
      set strap $shape
      break
    }
  }
  if {$strap ne ""} break
}
if {$strap eq ""} {
  error "no VDD strap on M5"
}

# Shift it one M5 track east
set shift [ord::microns_to_dbu 0.054]
set layer [$strap getTechLayer]
set box [list [expr {[$strap xMin] + $shift}] [$strap yMin] [expr {[$strap xMax] + $shift}] [$strap yMax]]
set swire [$strap getSWire]
odb::dbSBox_destroy $strap
odb::dbSBox_create $swire $layer {*}$box STRIPE
puts "Shifted a VDD strap on M5 to x [ord::dbu_to_microns [lindex $box 0]]"
