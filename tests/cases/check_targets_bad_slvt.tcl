# Threshold-voltage fault for the target check

set db [ord::get_db]

# Swap every regular-threshold cell for its SLVT twin
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name _SL twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
