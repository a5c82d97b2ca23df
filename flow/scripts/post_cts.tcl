# Macro clock pins and timing repair after the tree

source $::env(SF_SCRIPTS)/[expr {[info exists ::env(SF_MACRO_CLOCK_SCRIPT)] ? $::env(SF_MACRO_CLOCK_SCRIPT) : "cts_macro_clocks.tcl"}]

# Stitch the chains again by clock leaf, where the level asks for it
if {[info exists ::env(SF_SCAN_RESTITCH_CTS)] && $::env(SF_SCAN_RESTITCH_CTS)} {
  source $::env(SF_SCRIPTS)/scan_restitch_cts.tcl
}

# Read the constraints again, so that port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)
estimate_parasitics -placement

# Record the tree and the worst paths before repair
set ::env(SF_CLOCK_REPORT) $::env(REPORTS_DIR)/4_cts_clock_arrivals.txt
source $::env(SF_SCRIPTS)/cts_report.tcl
set tree_report $::env(REPORTS_DIR)/4_cts_before_repair.txt
report_worst_slack -max -digits 1 > $tree_report
report_worst_slack -min -digits 1 >> $tree_report
report_tns -digits 1 >> $tree_report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $tree_report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $tree_report
puts "Before repair: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"

# Repair setup with the tree in place
repair_timing_helper -setup

# Repair hold with the kit's delay cells as well. The platform bars every fractional-drive cell,
# and with plain buffers alone the front end reached the resizer's buffer limit (RSZ-0060).
unset_dont_use [get_lib_cells $::env(SF_HOLD_CELLS)]
if {[info exists ::env(SF_DEFER_HOLD)] && $::env(SF_DEFER_HOLD)} {
  puts "Hold repair deferred to the routed database"
} else {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Record the timing after repair
set ::env(SF_CLOCK_REPORT) $::env(REPORTS_DIR)/4_cts_clock_arrivals_repaired.txt
source $::env(SF_SCRIPTS)/cts_report.tcl
set repaired_report $::env(REPORTS_DIR)/4_cts_after_repair.txt
report_worst_slack -max -digits 1 > $repaired_report
report_worst_slack -min -digits 1 >> $repaired_report
report_tns -digits 1 >> $repaired_report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $repaired_report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $repaired_report
puts "After repair: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
