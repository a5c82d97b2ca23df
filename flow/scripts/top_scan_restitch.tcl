# Top-level scan chains in clock-arrival order

# The chains were stitched by place, before the tree. Their neighbours then sit on leaves up to
# 130 ps apart, and hold repair put about 760 buffers on scan inputs, which filled the north
# strip's rows and tracks. Each chain is stitched again from the latest clock arrival to the
# earliest, so that no flop is clocked much later than the one before it, and by place within
# each step of arrival.

set block [ord::get_db_block]
set step [expr {[info exists ::env(SF_SCAN_ARRIVAL_STEP)] ? $::env(SF_SCAN_ARRIVAL_STEP) : 10.0}]
sta::worst_slack_cmd max

# Return the late rise arrival at an instance's clock pin in ps
proc clock_pin_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "scan flop [$inst getName] has no clock arrival"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Return the cell that a net reaches through buffers alone, and the pin it enters by
proc through_buffers {net direction} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "down" && [$iterm isInputSignal]} {
        if {[string match BUF* $master]} {
          set next [[$inst findITerm Y] getNet]
        } else {
          return $iterm
        }
      }
      if {$direction eq "up" && [$iterm isOutputSignal]} {
        if {[string match BUF* $master]} {
          set next [[$inst findITerm A] getNet]
        } else {
          return $iterm
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

foreach {source index} $::env(SF_SCAN_CHAIN_OF_CLOCK) {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # Walk the chain as it stands, from scan_in to scan_out
  set first_si [through_buffers [$scan_in getNet] down]
  if {$first_si eq "" || [[$first_si getMTerm] getName] ne "SI"} {
    error "scan_in\[$index\] reaches no scan input"
  }
  set start_net [$first_si getNet]
  set chain [list [$first_si getInst]]
  set members [dict create [[$first_si getInst] getName] 1]
  while {1} {
    set pending [list [[[lindex $chain end] findITerm QN] getNet]]
    set next ""
    while {[llength $pending] > 0 && $next eq ""} {
      set qn_net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$qn_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$next eq "" || [dict exists $members [$next getName]]} break
    lappend chain $next
    dict set members [$next getName] 1
  }
  set last_qn [[lindex $chain end] findITerm QN]

  # Find the pin that takes the chain's end towards scan_out: the input of the buffers that serve
  # scan_out alone, since a buffer nearer the flop may also drive the flop's own loads
  set end_load ""
  set net [$scan_out getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set end_load [[$driver getInst] findITerm A]
    set net [$end_load getNet]
  }
  set source_net $net
  for {set depth 0} {$depth < 16 && $source_net ne [$last_qn getNet]} {incr depth} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set source_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$source_net ne [$last_qn getNet]} {
    error "scan_out\[$index\] is not driven from the chain's last flop [[lindex $chain end] getName]"
  }

  # Order by arrival steps, latest first, and by place inside each step
  set steps [dict create]
  foreach inst $chain {
    lassign [$inst getLocation] x y
    set bucket [expr {int([clock_pin_arrival $inst] / $step)}]
    dict lappend steps $bucket [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  }
  set order {}
  set forward 1
  foreach bucket [lsort -integer -decreasing [dict keys $steps]] {
    set members [lsort -real -index 1 -decreasing [lsort -real -index 0 [dict get $steps $bucket]]]
    set bands [dict create]
    foreach member $members {
      dict lappend bands [expr {int([lindex $member 1] / 5.4)}] $member
    }
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
      set row [lsort -real -index 0 [dict get $bands $band]]
      if {!$forward} { set row [lreverse $row] }
      foreach member $row { lappend order [lindex $member 2] }
      set forward [expr {!$forward}]
    }
  }

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  if {$last > 0 && [string match *stage1_q* [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }

  # Connect the scan inputs in the new order, and the end towards scan_out
  set net $start_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {$end_load eq ""} {
    $scan_out disconnect
    $scan_out connect $net
  } else {
    $end_load disconnect
    $end_load connect $net
  }
  puts "Scan chain $index restitched in [dict size $steps] steps of $step ps: [llength $order] flops"
}

# Remove buffers that drive nothing now, such as those that repair put on old scan wires
for {set round 0} {$round < 8} {incr round} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      if {$output ne "NULL"} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      } else {
        odb::dbInst_destroy $inst
      }
      incr removed
    }
  }
  if {$removed == 0} break
  puts "Removed $removed buffers left without loads"
}

# Keep the scan_out names on the ports alone
source $::env(SF_SCRIPTS)/top_port_nets.tcl
rename_port_named_nets $block
