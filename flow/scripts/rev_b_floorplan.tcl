# Revision B floorplan from revision A

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set source_name $::env(SF_REV_A_ODB)
if {![file exists $source_name]} {
  error "no revision A database $source_name"
}

# Open revision A's bank in a database of its own, beside the one being built
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $source_name
set source [[$source_db getChip] getBlock]
puts "Reading the frozen floorplan from $source_name"

# Check that the die and core are revision A's
foreach {what getter} {die getDieArea core getCoreArea} {
  set ours [$block $getter]
  set theirs [$source $getter]
  foreach side {xMin yMin xMax yMax} {
    if {[$ours $side] != [$theirs $side]} {
      error "$what $side is [$ours $side], revision A has [$theirs $side]"
    }
  }
}

# Copy every signal pin's shapes, layer and status
set copied 0
foreach theirs [$source getBTerms] {
  if {[$theirs getSigType] in {POWER GROUND}} continue
  set name [$theirs getName]
  set ours [$block findBTerm $name]
  if {$ours eq "NULL"} {
    error "revision A's port $name is missing from revision B"
  }
  foreach bpin [$ours getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach their_pin [$theirs getBPins] {
    set bpin [odb::dbBPin_create $ours]
    foreach shape [$their_pin getBoxes] {
      set layer [$tech findLayer [[$shape getTechLayer] getName]]
      odb::dbBox_create $bpin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    $bpin setPlacementStatus [$their_pin getPlacementStatus]
  }
  incr copied
}

# Leave no port that revision A lacks
foreach ours [$block getBTerms] {
  if {[$ours getSigType] in {POWER GROUND}} continue
  if {[$source findBTerm [$ours getName]] eq "NULL"} {
    error "port [$ours getName] of revision B has no pin in revision A"
  }
}
puts "Copied $copied pins from revision A"

# Place each macro as revision A has it: same master, orientation and box
set placed 0
foreach theirs [$source getInsts] {
  if {![[$theirs getMaster] isBlock]} continue
  set name [$theirs getName]
  set ours [$block findInst $name]
  if {$ours eq "NULL"} {
    error "revision A's macro $name is missing from revision B"
  }
  if {[[$ours getMaster] getName] ne [[$theirs getMaster] getName]} {
    error "macro $name is [[$ours getMaster] getName], revision A has [[$theirs getMaster] getName]"
  }
  $ours setOrient [$theirs getOrient]
  $ours setLocation {*}[$theirs getLocation]
  $ours setPlacementStatus [$theirs getPlacementStatus]
  set box [$ours getBBox]
  set their_box [$theirs getBBox]
  foreach side {xMin yMin xMax yMax} {
    if {[$box $side] != [$their_box $side]} {
      error "macro $name lands at $side [$box $side], revision A has [$their_box $side]"
    }
  }
  puts [format "Macro %-24s %-3s at (%.3f %.3f) to (%.3f %.3f) %s" $name [$ours getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$ours getPlacementStatus]]
  incr placed
}

# Leave no macro that revision A lacks
foreach ours [$block getInsts] {
  if {[[$ours getMaster] isBlock] && [$source findInst [$ours getName]] eq "NULL"} {
    error "macro [$ours getName] of revision B has no place in revision A"
  }
}
puts "Placed $placed macros from revision A"

odb::dbDatabase_destroy $source_db
