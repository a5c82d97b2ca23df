# Bank macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel $::env(SF_PIN_CHANNEL)

# Find the macros by their masters and names
set recency {}
set tag {}
set presence {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  switch -glob -- [$master getName]/$name {
    fakeram7_256x32/* { lappend recency $name }
    fakeram_256x128/*tag* { lappend tag $name }
    fakeram_256x128/*presence* { lappend presence $name }
    default { error "macro $name ([$master getName]) has no place in the bank floorplan" }
  }
}
if {[llength $recency] != 1 || [llength $tag] != 2 || [llength $presence] != 2} {
  error "expected one recency, two tag and two presence macros, found $recency / $tag / $presence"
}

# Ways 0 to 3 (low) sort first within each pair
proc way_order {names} {
  set keyed {}
  foreach name $names {
    lappend keyed [list [string map {low 0 high 1} $name] $name]
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set tag [way_order $tag]
set presence [way_order $presence]

# Snap to the M4 pin pitch vertically and the site grid horizontally
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set tall [[[$block findInst [lindex $tag 0]] getMaster] getHeight]
set tall_width [ord::dbu_to_microns [[[$block findInst [lindex $tag 0]] getMaster] getWidth]]
set tall_height [ord::dbu_to_microns $tall]
set short_height [ord::dbu_to_microns [[[$block findInst $recency] getMaster] getHeight]]
set row_y [snap [expr {$core_top - $tall_height}] 0.048]

# Place the tag pair against the west end, pins facing the channel between them
set x0 [snap $core_left 0.054]
set x1 [snap [expr {$x0 + $tall_width + $channel}] 0.054]
place_macro -macro_name [lindex $tag 0] -location [list $x0 $row_y] -orientation MY
place_macro -macro_name [lindex $tag 1] -location [list $x1 $row_y] -orientation R0

# Place the presence pair against the east end the same way
set x3 [snap [expr {$core_right - $tall_width}] 0.054]
set x2 [snap [expr {$x3 - $channel - $tall_width}] 0.054]
if {$x2 < $x1 + $tall_width} {
  error "bank is too narrow for four macros and two [format %.1f $channel] um channels"
}
place_macro -macro_name [lindex $presence 0] -location [list $x2 $row_y] -orientation MY
place_macro -macro_name [lindex $presence 1] -location [list $x3 $row_y] -orientation R0

# Place the recency macro on the west edge under the tag pair, pins facing east
set recency_y [snap [expr {$row_y - 1.08 - $short_height}] 0.048]
if {$recency_y < [ord::dbu_to_microns [$core yMin]]} {
  error "bank is too short for the recency macro under the tag pair"
}
place_macro -macro_name $recency -location [list $x0 $recency_y] -orientation MY

foreach name [concat $tag $presence $recency] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-40s %-3s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
