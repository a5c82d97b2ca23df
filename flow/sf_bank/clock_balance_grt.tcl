# Balance the bank's clock groups on the global route that the router follows (POST_GLOBAL_ROUTE_TCL
# of the bank's levels)
#
# The tree builder balances its branches on wires estimated from placement. In the bank, nets of the
# tree that cross the macro column are routed far longer than that estimate: with the clock gates
# cloned (clock_gate_clones.tcl), the registers under each gate lie within a few picoseconds of each
# other, but the gates' groups land 286 to 360 ps from the clock pin on global-route parasitics,
# against 279 to 323 ps in the builder's estimate, the late ones all under one level-1 branch (run
# 042). Global-route parasitics follow the routed ones closely: on the bank of run 041 they read each
# register 17 ps later than the routed extraction, within 4 ps (one standard deviation).
#
# This script runs after the flow's global route and its repairs. It takes each group's mean arrival
# at the slow corner on global-route parasitics (each clock gate's registers; the registers of each
# leaf net outside the gates, where the leaf's buffer drives registers alone), and puts delay cells
# ahead of every group that is early on the target, one cell a group a round, ahead of the gate's
# clock pin or the leaf buffer's input, each round routed incrementally. The target is the latest mean
# of a group of at least SF_BALANCE_MIN_GROUP registers; smaller groups are raised but set no target.
# Run before
# the flow's own global route instead, the balance was undone by it: a full route of the balanced
# tree moved the groups by up to 20 ps (spread 47.2 ps balanced, 65.1 ps routed again, run 042).

set balance_block [ord::get_db_block]
set balance_tolerance [expr {[info exists ::env(SF_BALANCE_TOLERANCE)] ? $::env(SF_BALANCE_TOLERANCE) : 5.0}]
set balance_min_group [expr {[info exists ::env(SF_BALANCE_MIN_GROUP)] ? $::env(SF_BALANCE_MIN_GROUP) : 20}]
# Delay cells with the step each is first taken to give, in ps; a group takes the cell that brings it
# nearest the target, and none where no cell brings it nearer. The steps are learned again from each
# cell put in. The first estimate matters: taken as 10 ps, a BUFx2 ahead of a clock gate gave 24 ps
# and pushed groups 7 ps early to 17 ps late (run 042).
set balance_steps [dict create {*}[expr {[info exists ::env(SF_BALANCE_CELLS)] ? $::env(SF_BALANCE_CELLS) : \
                          "BUFx12f_ASAP7_75t_SL 12 BUFx2_ASAP7_75t_L 24"}]]
set balance_cells [dict keys $balance_steps]
set balance_rounds [expr {[info exists ::env(SF_BALANCE_ROUNDS)] ? $::env(SF_BALANCE_ROUNDS) : 8}]
set balance_leaf_cell [expr {[info exists ::env(SF_BALANCE_LEAF_CELL)] ? $::env(SF_BALANCE_LEAF_CELL) : "BUFx6f_ASAP7_75t_L"}]
dict set balance_steps $balance_leaf_cell 20
# A leaf whose registers spread wider than this (um) gets no cell ahead of them: a BUFx6f ahead of the
# six event_pulse port registers, spread along the edge, put them 71 ps later (run 042)
set balance_leaf_span [expr {[info exists ::env(SF_BALANCE_LEAF_SPAN)] ? $::env(SF_BALANCE_LEAF_SPAN) : 40.0}]

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells [concat $balance_cells $balance_leaf_cell]]

# Register clock pins below a net, through buffers and inverters, stopping at clock gates
proc balance_registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set name [$master getName]
      if {[string match ICG* $name]} continue
      if {[string match BUF* $name] || [string match INV* $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc balance_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [ord::dbu_to_microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

proc balance_timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Groups: name -> {kind root registers}. A gate's root is its clock pin; a leaf group's root is the
# set of its registers' clock pins on the leaf net.
proc balance_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set registers [balance_registers_below $output]
    if {[llength $registers] == 0} continue
    dict set groups [$inst getName] [list gate [$inst findITerm CLK] $registers]
  }
  # Registers outside every gate, by the net that clocks them
  set gated [dict create]
  dict for {name entry} $groups {
    foreach iterm [lindex $entry 2] {
      dict set gated [[$iterm getInst] getName] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $gated [$inst getName]]} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set leaf [[$clock getNet] getName]
    if {[dict exists $groups leaf:$leaf]} {
      set entry [dict get $groups leaf:$leaf]
      dict set groups leaf:$leaf [list leaf [lindex $entry 1] [concat [lindex $entry 2] [list $clock]]]
    } else {
      # The root is the input of the buffer that drives the leaf, where that buffer drives registers
      # alone; a leaf whose buffer drives anything else gets a cell ahead of its registers
      set root {}
      set driver [[$clock getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set buffer [$driver getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set pure 1
          foreach iterm [[$clock getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
              set pure 0
            }
          }
          if {$pure} {
            set root [$buffer findITerm A]
          }
        }
      }
      dict set groups leaf:$leaf [list leaf $root [list $clock]]
    }
  }
  return $groups
}

proc balance_means {groups} {
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {name entry} $groups {
    set total 0.0
    set count 0
    foreach iterm [lindex $entry 2] {
      set arrival [get_property [balance_timing_pin $iterm] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count > 0} {
      dict set means $name [expr {$total / $count}]
    }
  }
  return $means
}

proc balance_spread {groups} {
  sta::worst_slack_cmd max
  set low Inf
  set high -Inf
  dict for {name entry} $groups {
    foreach iterm [lindex $entry 2] {
      set arrival [get_property [balance_timing_pin $iterm] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

# Put one delay cell ahead of a group, beside its first pin, and return the cell. The resizer's
# insert_buffer keeps the parasitics' record of the new nets. With a single load pin it legalizes the
# new cell at once, and stopped OpenROAD on a division by zero until the detailed placer had run once
# in the session (below).
proc balance_delay {name entry cell index} {
  lassign $entry kind root registers
  set pins [expr {$root eq "" ? $registers : [list $root]}]
  set net [[lindex $pins 0] getNet]
  # Beside a gate's clock pin, or at the centre of a leaf's registers
  set sx 0.0
  set sy 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [ord::dbu_to_microns [expr {int($sx / [llength $pins])}]]
  set y [ord::dbu_to_microns [expr {int($sy / [llength $pins])}]]
  set prefix clock_balance_$index
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap iterm $pins {balance_timing_pin $iterm}] \
    -location [list [expr {$x - 0.5}] $y] -buffer_name $prefix -net_name ${prefix}_net
  return [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
}

proc balance_target {groups means min_group} {
  set target -Inf
  dict for {name mean} $means {
    if {[llength [lindex [dict get $groups $name] 2]] >= $min_group} {
      set target [expr {max($target, $mean)}]
    }
  }
  return $target
}

# The detailed placer runs once (it finds nothing to move) inside an incremental route, which readies
# it for insert_buffer (below)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set groups [balance_groups]
set means [balance_means $groups]
lassign [balance_spread $groups] start_low start_high
set target [balance_target $groups $means $balance_min_group]
puts [format "Clock balance: %d groups, registers %.1f to %.1f ps at the slow corner on global-route parasitics, target %.1f ps" \
  [dict size $groups] $start_low $start_high $target]

# One cell a group a round: the cell whose step brings the group nearest the target, where one brings
# it nearer than the tolerance allows it to stay. The target stays that of the first round: taken
# again each round, it rose by about a cell a round (353 to 464 ps in eight rounds, run 042), since the
# groups overtook each other.
set added 0
set step $balance_steps
for {set round 0} {$round < $balance_rounds} {incr round} {
  set inserted {}
  global_route -start_incremental
  dict for {name mean} $means {
    set gap [expr {$target - $mean}]
    if {$gap <= $balance_tolerance} continue
    set entry [dict get $groups $name]
    if {[lindex $entry 1] eq ""} {
      if {[balance_span [lindex $entry 2]] > $balance_leaf_span} continue
      set cells [list $balance_leaf_cell]
    } else {
      set cells $balance_cells
    }
    set cell ""
    set best $gap
    foreach candidate $cells {
      set error [expr {abs($gap - [dict get $step $candidate])}]
      if {$error < $best} {
        set best $error
        set cell $candidate
      }
    }
    if {$cell eq ""} continue
    incr added
    set buffer [balance_delay $name $entry $cell $added]
    lappend inserted [list $name $mean $cell $buffer]
  }
  detailed_placement
  global_route -end_incremental
  if {[llength $inserted] == 0} break
  estimate_parasitics -global_routing
  set means [balance_means $groups]
  foreach entry $inserted {
    lassign $entry name before cell inst
    set gain [expr {[dict get $means $name] - $before}]
    puts [format "Clock balance:   %s: %s, %.1f to %.1f ps" $name $cell $before [dict get $means $name]]
    if {$gain > 1.0} {
      dict set step $cell [expr {([dict get $step $cell] + $gain) / 2.0}]
    }
  }
  puts [format "Clock balance, round %d: target %.1f ps, %d delay cells added" $round $target [llength $inserted]]
}


set late [lsort -real -decreasing -stride 2 -index 1 $means]
foreach {name mean} [concat [lrange $late 0 7] [lrange $late end-7 end]] {
  puts [format "Clock balance: %-50s %4d registers, mean %.1f ps" $name [llength [lindex [dict get $groups $name] 2]] $mean]
}
lassign [balance_spread $groups] end_low end_high
puts [format "Clock balance: %d delay cells; registers %.1f to %.1f ps (spread %.1f ps, was %.1f ps)" \
  $added $end_low $end_high [expr {$end_high - $end_low}] [expr {$start_high - $start_low}]]
global_connect
# Setup and hold are not repaired here: repair_timing after the balance stopped on EST-0104
# (inconsistent parasitics state) however the cells were put in (in the database or by insert_buffer,
# with or without an incremental route around them, run 042). The routed bank's first ECO round
# repairs them on extracted parasitics.
#
# Nor are the cells' flavours trimmed: measured after swapMaster, the groups' arrivals fell by up to
# 36 ps, and the spread read 54.5 ps after the trim against 35.5 ps before it, which a swap of a few
# picoseconds cannot give, so the parasitics of the swapped cells' nets were no longer being read
# (run 042).
