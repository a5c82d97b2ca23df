# Utilization of the top's own regions

read_db $::env(RESULTS_DIR)/$::env(SF_REPORT_STAGE).odb
set block [ord::get_db_block]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc value_of {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

# Find the partitions' outlines
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sf_bank { lappend banks [$inst getBBox] }
    sf_frontend { set frontend [$inst getBBox] }
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set bank_bottom [um [[lindex $banks 0] yMin]]
set bank_top [um [[lindex $banks 0] yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]

# Name each region of the top by its box (x0 y0 x1 y1, um)
set regions [list \
  "north strip" [list $core_left $bank_top $core_right [um [$core yMax]]] \
  "south row, west" [list $core_left [um [$core yMin]] [um [$frontend xMin]] $bank_bottom] \
  "south row, east" [list [um [$frontend xMax]] [um [$core yMin]] $core_right $bank_bottom] \
  "band above the front end" [list [um [$frontend xMin]] [um [$frontend yMax]] [um [$frontend xMax]] $bank_bottom] \
  "under the front end" [list [um [$frontend xMin]] [um [$core yMin]] [um [$frontend xMax]] [um [$frontend yMin]]] \
  "west margin" [list $core_left $bank_bottom [um [[lindex $banks 0] xMin]] $bank_top] \
  "east margin" [list [um [[lindex $banks end] xMax]] $bank_bottom $core_right $bank_top]]
for {set b 0} {$b < [llength $banks] - 1} {incr b} {
  lappend regions "channel [expr {$b}] to [expr {$b + 1}]" \
    [list [um [[lindex $banks $b] xMax]] $bank_bottom [um [[lindex $banks [expr {$b + 1}]] xMin]] $bank_top]
}

# Sum the standard-cell area whose centre lies in each region, taps and fill aside
set area [dict create]
set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {name outline} $regions {
    lassign $outline x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr count $name
      dict set area $name [expr {[value_of $area $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
      break
    }
  }
}

# Report each region
set report [open $::env(REPORTS_DIR)/$::env(SF_REPORT_STAGE)_regions.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-26s %18s %8s %10s %10s %6s" region "size (um)" cells "cells um2" "area um2" util]
}
foreach {name outline} $regions {
  lassign $outline x0 y0 x1 y1
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set cell_area [value_of $area $name]
  foreach channel [list stdout $report] {
    puts $channel [format "%-26s %8.1f x %7.1f %8d %10.1f %10.1f %5.1f%%" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
      [value_of $count $name] $cell_area $region_area [expr {100.0 * $cell_area / $region_area}]]
  }
}
close $report
