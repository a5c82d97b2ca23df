# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SF_SCAN_CHAINS)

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

# Return the net that a port reaches through its port buffer, if it has one
proc inner_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "NULL" }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    return $net
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Group the scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $source $inst
}
set domain_count [dict size $domains]
if {$domain_count == 0 || $chain_count % $domain_count != 0} {
  error "$chain_count chains do not divide over the clock domains [dict keys $domains]"
}
set chains_per_domain [expr {$chain_count / $domain_count}]

# Order each domain into vertical strips, one a chain, each strip in serpentine bands of 5.4 um
set chains {}
foreach source [lsort [dict keys $domains]] {
  set flops {}
  foreach inst [dict get $domains $source] {
    lassign [$inst getLocation] x y
    lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($chains_per_domain)))}]
  for {set c 0} {$c < $chains_per_domain} {incr c} {
    set strip [lrange $flops [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
    set bands [dict create]
    foreach flop $strip {
      dict lappend bands [expr {int([lindex $flop 1] / 5.4)}] $flop
    }
    set ordered {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index 0 [dict get $bands $band]]
      if {!$forward} { set row [lreverse $row] }
      foreach flop $row { lappend ordered [lindex $flop 2] }
      set forward [expr {!$forward}]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $ordered] - 1}]
    if {$last > 0 && [string match *stage1_q* [[lindex $ordered $last] getName]]} {
      set ordered [lreplace $ordered [expr {$last - 1}] $last [lindex $ordered $last] [lindex $ordered [expr {$last - 1}]]]
    }
    lappend chains $ordered
  }
}

# Connect each chain from its scan_in port to its scan_out port
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$index\] or scan_out\[$index\] port"
  }

  # Start at scan_in
  set net [inner_net $scan_in]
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

  # End at scan_out, taking its port buffer or the port off the tie cell
  set last [lindex $chain end]
  set last_net [[$last findITerm QN] getNet]
  set port_net [$scan_out getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
  } else {
    set load $scan_out
  }
  set old_net [$load getNet]
  $load disconnect
  $load connect $last_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 1} {
    set tie [$old_net getFirstOutput]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "Scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [$last getName]"
  incr index
}
