# Top-level global route

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(SF_GRT_SOURCE)] ? $::env(SF_GRT_SOURCE) : "3_place"}].odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Derate every layer as the platform does
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(SF_GRT_SOURCE)]} {
  source $::env(SF_SCRIPTS)/route_layers.tcl
}

# Route with the flow's iteration limit, keeping the result on overflow so that it can be mapped
pin_access
set congestion_report $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
file delete -force $congestion_report
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $congestion_report -allow_congestion
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# Name the top's regions by the partitions' outlines
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend regions [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set bank_top 0.0
set bank_bottom 1e9
set frontend_box {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  if {[string match u_bank* $name]} {
    set bank_top [expr {max($bank_top, $y1)}]
    set bank_bottom [expr {min($bank_bottom, $y0)}]
  } else {
    set frontend_box [list $x0 $y0 $x1 $y1]
  }
}
proc region_of {x y} {
  global bank_top bank_bottom frontend_box
  lassign $frontend_box fx0 fy0 fx1 fy1
  if {$y >= $bank_top} {
    return "north strip"
  }
  if {$y >= $bank_bottom} {
    return "bank row and channels"
  }
  if {$x >= $fx0 && $x <= $fx1 && $y >= $fy0 && $y < $fy1} {
    return "over the front end"
  }
  if {$y < $fy0 && $x >= $fx0 && $x <= $fx1} {
    return "under the front end"
  }
  if {$y >= $fy1 && $x >= $fx0 && $x <= $fx1} {
    return "band above the front end"
  }
  return "south row"
}

# Parse each marker of the report as a direction, an overflow and a box
set overflow_by_region [dict create]
set markers {}
if {[file exists $congestion_report]} {
  set report [open $congestion_report r]
  set text [read $report]
  close $report
  foreach {match direction over x0 y0 x1 y1} [regexp -all -inline \
      {violation type: (\w+) congestion\n[^\n]*\n[^\n]*overflow:(\d+)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    dict incr overflow_by_region [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] $over
    lappend markers [list $direction $over $x0 $y0 $x1 $y1]
  }
}
puts "Overflowing gcell edges in the report: [llength $markers]"
dict for {name over} $overflow_by_region {
  puts [format "  %-26s overflow %d" $name $over]
}

# Draw the congestion map, with the pass-through fences
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    lappend regions [list [$group getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
source $::env(SF_SCRIPTS)/top_congestion_map.tcl
draw_congestion_map $markers $regions $::env(REPORTS_DIR)/5_1_grt_congestion.svg

# Time the functional mode on global-route parasitics, scan enable held
unset -nocomplain ::env(SF_SCAN_FREE)
read_sdc $::env(SF_SDC)
estimate_parasitics -global_routing
puts [format "func setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "func hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Show the worst path of each group
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
