# Top-level scan chains, one per clock domain

set block [ord::get_db_block]

# Chain number for each clock port, after the partitions' chains
set chain_of_clock $::env(SF_SCAN_CHAIN_OF_CLOCK)

# Return the clock port that drives a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Group the top's scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $chain_of_clock $source]} {
    error "scan flop [$inst getName] is clocked from '$source', which has no chain"
  }
  dict lappend domains $source $inst
}

foreach {source index} $chain_of_clock {
  if {![dict exists $domains $source]} {
    error "no scan flop on $source for chain $index"
  }

  # Order the flops in bands of 5.4 um from north to south, serpentine. The last band runs west, so that the
  # chain ends in the south-west corner beside the scan ports.
  set bands [dict create]
  foreach inst [dict get $domains $source] {
    lassign [$inst getLocation] x y
    dict lappend bands [expr {int([ord::dbu_to_microns $y] / 5.4)}] [list [ord::dbu_to_microns $x] $inst]
  }
  set band_order [lsort -integer -decreasing [dict keys $bands]]
  set chain {}
  set forward [expr {[llength $band_order] % 2 == 0}]
  foreach band $band_order {
    set row [lsort -real -index 0 [dict get $bands $band]]
    if {!$forward} { set row [lreverse $row] }
    foreach flop $row { lappend chain [lindex $flop 1] }
    set forward [expr {!$forward}]
  }

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $chain] - 1}]
  if {$last > 0 && [string match *stage1_q* [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
  }

  # Start at scan_in
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # End at scan_out, taking the port off its tie cell
  set last_net [[lindex $chain end] findITerm QN]
  set last_net [$last_net getNet]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $last_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 1} {
    set tie [$old_net getFirstOutput]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "Scan chain $index on $source: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
