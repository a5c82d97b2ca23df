# Placement gate faults in the database

set block [ord::get_db_block]

# Push the first macro half off the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation -2000 [lindex [$inst getLocation] 1]
    break
  }
}

# Take one cell off its supply
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

# Bring an internal net out on a new port that no constraint names
set net [[$block findBTerm init_done] getNet]
set probe [odb::dbBTerm_create $net gate_probe]
$probe setIoType OUTPUT
