# Bank loop timing from read data to write data

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SF_REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the functional mode, scan enable held low
if {$::env(SF_REPORT_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer $::env(SF_CLOCK_LAYER)
}
unset -nocomplain ::env(SF_SCAN_FREE)
read_sdc $::env(SF_SDC)

# Take the extracted parasitics of a routed stage, else placement estimates
set spef $::env(RESULTS_DIR)/$::env(SF_REPORT_STAGE).spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Gather the loop's registers and macro pins
set read_data [get_pins */rd_out*]
set write_data [get_pins */wd_in*]
set s2_registers [get_cells s2_*]
set s3_registers [get_cells write_*]
set park_match [get_cells -quiet s1_park_match_q*]
set park_buffer [get_cells -quiet u_park_buffer.*]
set summary [list "stage $::env(SF_REPORT_STAGE): [llength $read_data] read data pins, [llength $write_data] write data pins,\
  [llength $s2_registers] S2 and [llength $s3_registers] S3 registers,\
  [llength $park_match] parking match and [llength $park_buffer] parking buffer cells"]

# List the loop's segments, the parking buffer's where it exists
set segments [list \
  "S0 same-set compare" [list -to [get_cells s1_bypass_q*]] \
  "S1 read data to S2" [list -from $read_data -to $s2_registers] \
  "S1 bypass from S3 to S2" [list -from $s3_registers -to $s2_registers] \
  "S2 update to S3" [list -from $s2_registers -to $s3_registers] \
  "S3 merge to write data" [list -from $s3_registers -to $write_data]]
if {[llength $park_match] > 0} {
  lappend segments "S0 parking match" [list -to $park_match]
  lappend segments "S1 parking match to S2" [list -from $park_match -to $s2_registers]
  lappend segments "into the parking buffer" [list -to $park_buffer]
  lappend segments "parking buffer to S2" [list -from $park_buffer -to $s2_registers]
}

# Summarize the worst path of each segment at the slow corner
foreach {label arguments} $segments {
  set path [lindex [find_timing_paths -path_delay max -scenes slow {*}$arguments] 0]
  if {$path eq ""} {
    lappend summary [format "%-26s no path" $label]
  } else {
    lappend summary [format "%-26s slack %7.1f ps, %s to %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set report_name $::env(REPORTS_DIR)/$::env(SF_REPORT_STAGE)_loop_timing.txt
set report [open $report_name w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

# Write each segment's worst path in full
foreach {label arguments} $segments {
  set report [open $report_name a]
  puts $report "\n$label"
  close $report
  report_checks -path_delay max -scenes slow {*}$arguments -fields {fanout cap slew} -digits 1 >> $report_name
}
puts "Wrote $report_name"
