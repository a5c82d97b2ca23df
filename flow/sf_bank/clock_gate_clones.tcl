# Clone the bank's wide clock gates before the tree (sourced by flow/scripts/pre_cts.tcl as the level's
# SF_CLOCK_TRUNK_SCRIPT)
#
# Two clock gates of the bank each drive registers over the whole bank: the S2 gate 792 registers and
# the write gate 720, from x 11 to 90 um and y 1 to 128 um, each from one gate at the south edge. The
# tree builder grows one tree under each gate, four buffers deep, whose level-2 nets each drive 11 to
# 19 leaf buffers over 100 to 150 um of routed wire; routed, the far leaves of such a net come up to
# 56 ps later than the builder's estimate, and the bank's registers spread over 69 to 79 ps (run 042).
# Each such gate is cloned here: its registers are split into groups of about SF_GATE_CLONE_SIZE by
# place (k-means on their places, seeded along the longer side), each group gets a copy of the gate
# at its centre, on the gate's own clock, enable and test-enable nets, and the tree builder then grows
# a small tree under each copy. A copy computes the same gated clock as the gate, so the netlist's
# function is unchanged. Gates whose registers span less than SF_GATE_CLONE_SPAN um are left alone.

set clone_block [ord::get_db_block]
set clone_size [expr {[info exists ::env(SF_GATE_CLONE_SIZE)] ? $::env(SF_GATE_CLONE_SIZE) : 130}]
set clone_span [expr {[info exists ::env(SF_GATE_CLONE_SPAN)] ? $::env(SF_GATE_CLONE_SPAN) : 60.0}]

# Register clock pins below a net, through buffers and inverters (a placed netlist has few)
proc clone_registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]} {
      error "clock_gate_clones: [$inst getName] ($name) below a clock gate; only registers are expected"
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

proc clone_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# k-means on the pins' places, seeded evenly along the pins' order on the longer side
proc clone_groups {iterms count} {
  set places [lmap iterm $iterms {clone_place $iterm}]
  set xs [lmap p $places {lindex $p 0}]
  set ys [lmap p $places {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -real -indices [lmap p $places {lindex $p $axis}]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $places [lindex $order [expr {int(($k + 0.5) * [llength $order] / $count)}]]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach p $places {
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set moved 0
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group] == 0} continue
      set sx 0.0
      set sy 0.0
      foreach i $group {
        set sx [expr {$sx + [lindex $places $i 0]}]
        set sy [expr {$sy + [lindex $places $i 1]}]
      }
      set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      if {$centre ne [lindex $centres $k]} {
        set moved 1
      }
      lset centres $k $centre
    }
    if {!$moved} break
  }
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group] == 0} continue
    lappend groups [list [lindex $centres $k] [lmap i $group {lindex $iterms $i}]]
  }
  return $groups
}

set clone_count 0
foreach gate [$clone_block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set registers [clone_registers_below $output]
  set places [lmap iterm $registers {clone_place $iterm}]
  if {[llength $places] < 2} continue
  set xs [lmap p $places {lindex $p 0}]
  set ys [lmap p $places {lindex $p 1}]
  set span [ord::dbu_to_microns [expr {int(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]]
  set count [expr {int(round(double([llength $registers]) / $clone_size))}]
  if {$span < $clone_span || $count < 2} continue
  set groups [clone_groups $registers $count]
  set name [$gate getName]
  set inputs [dict create]
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  # The first group keeps the gate, moved to its centre; each other group gets a copy
  set first 1
  set index 0
  foreach group $groups {
    lassign $group centre members
    lassign $centre cx cy
    if {$first} {
      set first 0
      $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
      puts [format "Clock gate %s keeps %d registers at (%.1f, %.1f)" $name [llength $members] \
        [ord::dbu_to_microns [expr {int($cx)}]] [ord::dbu_to_microns [expr {int($cy)}]]]
      continue
    }
    incr index
    set clone [odb::dbInst_create $clone_block $master "${name}_clone_$index"]
    $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
    $clone setPlacementStatus PLACED
    dict for {pin net} $inputs {
      [$clone findITerm $pin] connect $net
    }
    set clone_net [odb::dbNet_create $clone_block "[$output getName]_clone_$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr clone_count
    puts [format "Clock gate %s: copy %d drives %d registers at (%.1f, %.1f)" $name $index [llength $members] \
      [ord::dbu_to_microns [expr {int($cx)}]] [ord::dbu_to_microns [expr {int($cy)}]]]
  }
}
# Supplies of the new gates
global_connect
puts "Clock gate copies added: $clone_count"
