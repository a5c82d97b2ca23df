# Placed timing and cell mix

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SF_REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time a built tree with its clock wires estimated as the tree builder saw them
if {$::env(SF_REPORT_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer $::env(SF_CLOCK_LAYER)
}

# Time one mode from its own constraints, scan enable held by case analysis
set mode [expr {[info exists ::env(SF_REPORT_MODE)] ? $::env(SF_REPORT_MODE) : "func"}]
unset -nocomplain ::env(SF_SCAN_FREE)
read_sdc [string map [list _func.sdc _$mode.sdc] $::env(SF_SDC)]
estimate_parasitics -placement

set report_name $::env(REPORTS_DIR)/$::env(SF_REPORT_STAGE)_timing_$mode.txt
set report [open $report_name w]
proc say {channel text} {
  puts $text
  puts $channel $text
}

# Summarize setup and hold over both corners
say $report "stage $::env(SF_REPORT_STAGE), mode $mode"
say $report [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
say $report [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say $report [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
say $report [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner] 0]
  if {$path ne ""} {
    say $report [format "hold WNS at %s %.1f ps" $corner [get_property $path slack]]
  }
}
say $report "setup violations: [sta::endpoint_violation_count max]"
say $report "hold violations: [sta::endpoint_violation_count min]"

# Count cells by threshold voltage, leaving out taps and macros
set counts [dict create L 0 R 0 SL 0]
set total 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  incr total
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
say $report [format "cells %d, area %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total $area \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

# List the worst endpoints and any gaps in the constraints
close $report
check_setup -verbose >> $report_name
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report_name
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 \
  >> $report_name
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
