# Macro clock pins and timing repair after the tree

set block [ord::get_db_block]

# Return the centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the clock buffers below a net, down to the clock gates and registers
proc tree_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set drives_buffers 0
      foreach load [$output getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
          set drives_buffers 1
        }
      }
      lappend found [list $inst $output $drives_buffers]
      lappend pending $output
    }
  }
  return $found
}

# Hang each macro clock pin on the nearest buffer of its register tree that still drives buffers,
# so that the macro is clocked one stage ahead of the registers beside it
foreach entry $::macro_clocks {
  lassign $entry name registers
  set macro [$block findInst $name]
  lassign [centre $macro] macro_x macro_y

  # Find the register tree from the root net that the macro shared with its registers
  set register [$block findInst [lindex $registers 0]]
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tap ""
  set best 1e9
  foreach candidate [tree_buffers $net] {
    lassign $candidate inst output drives_buffers
    if {!$drives_buffers} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best} {
      set best $distance
      set tap $output
    }
  }
  if {$tap eq ""} {
    set tap $net
  }
  [$macro findITerm clk] connect $tap
  puts [format "Macro %s clocked from %s, %.1f um away" $name [$tap getName] $best]
}

# Record the tree and the worst path before repair
set tree_report $::env(REPORTS_DIR)/4_cts_before_repair.txt
report_clock_skew -digits 1 > $tree_report
report_clock_latency -digits 1 >> $tree_report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $tree_report
report_worst_slack -max -digits 1 >> $tree_report

# Repair setup and hold with the tree in place; the reports above leave the parasitics stale (EST-0104)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
