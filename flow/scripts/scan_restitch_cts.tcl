# Scan chains by clock leaf

# Neighbours stitched by place before the tree sit mostly on leaves under different clock gates,
# where the derates on the unshared clock paths cost each link a hold delay cell. Stitch each
# chain again leaf by leaf in the tree's order, keeping its flops, its length and its ports.

set block [ord::get_db_block]
set chain_indices {}
if {[info exists ::env(SF_SCAN_RESTITCH_CHAINS)]} {
  set chain_indices $::env(SF_SCAN_RESTITCH_CHAINS)
} else {
  for {set index 0} {$index < $::env(SF_SCAN_CHAINS)} {incr index} {
    lappend chain_indices $index
  }
}
source $::env(SF_SCRIPTS)/top_port_nets.tcl

# Return a cell's location in um
proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return true for a cell that passes a signal on unchanged, as buffers and delay cells do
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Return the clock net above a clock net, or NULL at the clock port
proc parent_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "NULL" }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  set inst [$driver getInst]
  foreach pin {CLK A} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
  }
  return "NULL"
}

# Return the location of the cell that drives a clock net
proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {0 0} }
  return [place_of [$driver getInst]]
}

# Return the nearest of a list of {x y item} entries to a point, and the rest
proc take_nearest {entries point} {
  lassign $point px py
  set best 0
  set best_distance inf
  set index 0
  foreach entry $entries {
    lassign $entry x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list [lindex $entries $best] [lreplace $entries $best $best]]
}

# Order the flops under a clock net, branch by branch, each time going on to the nearest
proc order_under {net point} {
  upvar 1 children children flops_of flops_of
  set order {}
  set name [$net getName]
  set entries {}
  if {[dict exists $flops_of $name]} {
    foreach inst [dict get $flops_of $name] {
      lappend entries [list {*}[place_of $inst] flop $inst]
    }
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lappend entries [list {*}[net_place $child] net $child]
    }
  }
  while {[llength $entries] > 0} {
    lassign [take_nearest $entries $point] entry entries
    lassign $entry x y kind item
    if {$kind eq "flop"} {
      lappend order $item
      set point [list $x $y]
    } else {
      set branch [order_under $item $point]
      lappend order {*}$branch
      if {[llength $branch] > 0} { set point [place_of [lindex $branch end]] }
    }
  }
  return $order
}

foreach index $chain_indices {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$index\] or scan_out\[$index\] port"
  }

  # Find the first scan input behind the scan_in port and its buffers
  set start_net [$scan_in getNet]
  set first ""
  for {set depth 0} {$depth < 16 && $first eq ""} {incr depth} {
    set next "NULL"
    foreach iterm [$start_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first $iterm
      } elseif {[is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$first eq ""} {
      if {$next eq "NULL"} break
      set start_net $next
    }
  }
  if {$first eq ""} {
    error "scan_in\[$index\] reaches no scan input"
  }

  # Walk the chain as it stands, keeping the buffers met on the way
  set chain [list [$first getInst]]
  set members [dict create [[$first getInst] getName] 1]
  set passed [dict create]
  while {1} {
    set pending [list [[[lindex $chain end] findITerm QN] getNet]]
    set next ""
    while {[llength $pending] > 0 && $next eq ""} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        } elseif {[is_buffer [$iterm getInst]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output eq "NULL"} continue
          dict set passed [[$iterm getInst] getName] [$iterm getInst]
          lappend pending $output
        }
      }
    }
    if {$next eq "" || [dict exists $members [$next getName]]} break
    lappend chain $next
    dict set members [$next getName] 1
  }
  set last_qn [[lindex $chain end] findITerm QN]

  # Find the pin that takes the chain towards scan_out: the input of the buffers that serve
  # scan_out alone, since a buffer nearer the flop may also drive the flop's own loads
  set end_load ""
  set net [$scan_out getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set end_load [[$driver getInst] findITerm A]
    set net [$end_load getNet]
  }
  set source_net $net
  for {set depth 0} {$depth < 16 && $source_net ne [$last_qn getNet]} {incr depth} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set source_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$source_net ne [$last_qn getNet]} {
    error "scan_out\[$index\] is not driven from the chain's last flop [[lindex $chain end] getName]"
  }

  # Group the flops by clock leaf and build the tree above the leaves
  set flops_of [dict create]
  set children [dict create]
  set roots {}
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    set known [dict exists $flops_of [$leaf getName]]
    dict lappend flops_of [$leaf getName] $inst
    if {$known} continue
    set net $leaf
    for {set depth 0} {$depth < 64} {incr depth} {
      set parent [parent_net $net]
      if {$parent eq "NULL"} {
        if {$net ni $roots} { lappend roots $net }
        break
      }
      set seen [dict exists $children [$parent getName]]
      if {!$seen || $net ni [dict get $children [$parent getName]]} {
        dict lappend children [$parent getName] $net
      }
      if {$seen} break
      set net $parent
    }
  }

  # Order leaf by leaf from the scan_in port, going on each time to the nearest branch
  set point [place_of [$first getInst]]
  set order {}
  foreach root $roots {
    lappend order {*}[order_under $root $point]
    set point [place_of [lindex $order end]]
  }
  if {[llength $order] != [llength $chain]} {
    error "scan chain $index: ordered [llength $order] of [llength $chain] flops"
  }

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  if {$last > 0 && [string match *stage1_q* [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }

  # Count the links that change leaf, before and after
  set crossings_before 0
  set crossings_after 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[[[lindex $chain $i] findITerm CLK] getNet] ne [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr crossings_before
    }
    if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr crossings_after
    }
  }

  # Connect the scan inputs in the new order, and the end towards scan_out
  set net [$first getNet]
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

  # Remove the buffers of the old chain that now drive nothing
  set removed 0
  set passed [dict values $passed]
  for {set round 0} {$round < 16} {incr round} {
    set left {}
    foreach inst $passed {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $passed]} break
    set passed $left
  }
  puts "Scan chain $index restitched by clock leaf: [llength $order] flops on [dict size $flops_of] leaves,\
    $crossings_before leaf changes before and $crossings_after after, $removed old chain buffers removed"
}

# Keep the scan_out names on the ports alone
rename_port_named_nets $block
