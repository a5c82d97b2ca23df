# Partition clock pins against the top's registers

# The tree builder gives the partitions' clock pins a tree of their own beside the registers'.
# Each partition clocks its registers its own insertion delay after its pin, so the pin must see
# the clock that much ahead of the top's registers: delay the registers' tree at its root until
# the latest partition fits, then delay each earlier partition pin to its own target.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set clock_name [expr {[info exists ::env(SF_PARTITION_CLOCK)] ? $::env(SF_PARTITION_CLOCK) : "clk"}]
set tolerance [expr {[info exists ::env(SF_PARTITION_CLOCK_TOLERANCE)] ? $::env(SF_PARTITION_CLOCK_TOLERANCE) : 8.0}]
set delay_cell [expr {[info exists ::env(SF_PARTITION_DELAY_CELL)] ? $::env(SF_PARTITION_DELAY_CELL) : "BUFx4_ASAP7_75t_L"}]

# Return the late rise arrival at a pin in ps
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Return the mean late arrival at the top's own register clock pins of the clock
proc register_mean {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no top register is clocked by $clock_name"
  }
  return [expr {$total / $count}]
}

# Return the location of an instance pin in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return 1 when the tree below a net reaches a partition's clock pin
proc reaches_partition {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {![string match BUF* [[$inst getMaster] getName]] && ![string match CLKBUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return 0
}

# Read each partition's insertion delay at the slow corner from its views
estimate_parasitics -placement
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set file [open $::env(SF_VIEWS_DIR)/${master}_slow_insertion.txt]
  set insertion [string trim [read $file]]
  close $file
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] eq "NULL"} {
    error "partition [$inst getName] has no clock"
  }
  lappend partitions [list [$inst getName] $insertion]
}

# Find the registers' branch nearest the root: the loads of the first net, going down from the
# port through single buffers, of which some reach no partition
set root_net [[$block findBTerm $clock_name] getNet]
set register_loads {}
for {set depth 0} {$depth < 16 && [llength $register_loads] == 0} {incr depth} {
  set shared {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[reaches_partition [$output getNet]]} {
      lappend shared $output
    } else {
      lappend register_loads $iterm
    }
  }
  if {[llength $register_loads] == 0} {
    if {[llength $shared] != 1} {
      error "the tree of $clock_name splits at [$root_net getName] with no branch of registers alone"
    }
    set root_net [[lindex $shared 0] getNet]
  }
}
if {[llength $register_loads] == 0} {
  error "no branch of $clock_name drives only registers"
}
puts "Registers' branch leaves the tree at [$root_net getName] with [llength $register_loads] loads"

# Report where the tree builder left them
set mean [register_mean $clock_name]
set need 0.0
foreach entry $partitions {
  lassign $entry name insertion
  set arrival [pin_arrival [sta::find_pin $name/clk]]
  puts [format "Partition %s: clock pin at %.1f ps, insertion %.1f ps, registers at %.1f ps" $name $arrival $insertion \
    [expr {$arrival + $insertion}]]
  set need [expr {max($need, $arrival + $insertion)}]
}
puts [format "Top registers at %.1f ps; the latest partition's registers at %.1f ps" $mean $need]

# Delay the registers' branch at the root until the latest partition fits
set added 0
while {$mean < $need - $tolerance && $added < 40} {
  incr added
  set first [lindex $register_loads 0]
  lassign [pin_location $first] x y
  set pins {}
  foreach iterm $register_loads {
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $delay_cell -net [$root_net getName] -load_pins $pins \
    -location [list [expr {$x - 1.0}] $y] -buffer_name register_clock_delay -net_name register_clock_net
  set buffer_inst [[[$first getNet] getFirstOutput] getInst]
  set register_loads [list [$buffer_inst findITerm A]]
  estimate_parasitics -placement
  set mean [register_mean $clock_name]
}
puts [format "Added %d cells at the registers' root: top registers at %.1f ps" $added $mean]

# Delay each partition pin to its target, with cells just outside the partition beside the pin
foreach entry $partitions {
  lassign $entry name insertion
  set target [expr {$mean - $insertion}]
  set clock_pin [[$block findInst $name] findITerm clk]
  set pin [sta::find_pin $name/clk]
  set arrival [pin_arrival $pin]
  lassign [pin_location $clock_pin] x y
  set box [[$block findInst $name] getBBox]
  set outside_y [expr {abs($y - [ord::dbu_to_microns [$box yMin]]) < abs($y - [ord::dbu_to_microns [$box yMax]]) ? \
    [ord::dbu_to_microns [$box yMin]] - 2.0 : [ord::dbu_to_microns [$box yMax]] + 2.0}]
  set count 0
  while {$arrival < $target - $tolerance && $count < 40} {
    incr count
    insert_buffer -buffer_cell $delay_cell -net [[$clock_pin getNet] getName] -load_pins [list $pin] \
      -location [list $x $outside_y] -buffer_name partition_clock_delay -net_name partition_clock_net
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
  }
  puts [format "Partition %s: %d cells, clock pin at %.1f ps for a target of %.1f ps, registers at %.1f ps" $name \
    $count $arrival $target [expr {$arrival + $insertion}]]
}
