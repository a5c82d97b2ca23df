# Routed timing on extracted parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the parasitics into each corner. Read once for all corners, as the stock final report
# does, they left the fast corner's hold a few ps off sign-off's.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "Read $spef into corners $::env(CORNERS)"

# Time one mode from its own constraints, scan enable held by case analysis. Read them after the
# parasitics, so that the port budgets count from the same register as sign-off's.
set mode [expr {[info exists ::env(SF_REPORT_MODE)] ? $::env(SF_REPORT_MODE) : "func"}]
set ::clock_tree_built 1
unset -nocomplain ::env(SF_SCAN_FREE)
read_sdc [string map [list _func.sdc _$mode.sdc] $::env(SF_SDC)]

set report_name $::env(REPORTS_DIR)/6_final_timing_$mode.txt
set report [open $report_name w]
proc say {channel text} {
  puts $text
  puts $channel $text
}

# Summarize setup and hold at each corner
say $report "stage 6_final, mode $mode, extracted parasitics"
say $report [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
say $report [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say $report [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
say $report [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach corner $::env(CORNERS) {
  foreach {side name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
    if {$path ne ""} {
      say $report [format "%s WNS at %s %.1f ps" $name $corner [get_property $path slack]]
    }
  }
}
say $report "setup violations: [sta::endpoint_violation_count max]"
say $report "hold violations: [sta::endpoint_violation_count min]"

# Record the clock tree as routed
report_clock_skew -digits 1 >> $report_name

# List the worst endpoints and the worst paths in full
close $report
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report_name
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report_name
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_name
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_name
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_name
puts "Wrote $report_name"
