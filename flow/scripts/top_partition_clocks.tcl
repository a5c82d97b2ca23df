# Partition clock pins against the top's registers

# The tree builder clocks the top's registers alone, the partitions' clock pins being taken off
# before it runs. Each partition clocks its registers its own insertion delay after its pin, so
# the pin must see the clock that much ahead of the top's registers. Each pin gets a chain of
# buffers from the clock port along the south band and the channels, the registers' tree is
# delayed at its root until the latest partition fits, and each earlier pin is delayed to its
# own target.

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

# Read each partition's insertion delay at the slow corner from its views
estimate_parasitics -placement
set partitions {}
foreach entry $::macro_clocks {
  set name [lindex $entry 0]
  set master [[[$block findInst $name] getMaster] getName]
  set file [open $::env(SF_VIEWS_DIR)/${master}_slow_insertion.txt]
  set insertion [string trim [read $file]]
  close $file
  lappend partitions [list $name $insertion]
}

# The registers' tree hangs on the port's net alone
set root_net [[$block findBTerm $clock_name] getNet]
set register_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_loads $iterm
  }
}
if {[llength $register_loads] == 0} {
  error "the clock port $clock_name drives no tree"
}

# Return the points of a path from the port to a partition pin that keeps clear of the other
# partitions: along the band under them, up beside any partition in the way, then along the channel
proc feed_path {port_x port_y pin_x pin_y target} {
  set block [ord::get_db_block]
  set band_y [expr {$port_y + 2.0}]
  set blocker ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq $target} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    if {$pin_x > $x0 && $pin_x < $x1 && $y0 < $pin_y && $y0 > $band_y} {
      set blocker [list $x0 $x1 [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {$blocker eq ""} {
    return [list [list $port_x $band_y] [list $pin_x $band_y] [list $pin_x [expr {$pin_y - 1.5}]]]
  }
  lassign $blocker x0 x1 top
  set side [expr {abs($pin_x - $x0) < abs($pin_x - $x1) ? $x0 - 2.0 : $x1 + 2.0}]
  set channel_y [expr {($top + $pin_y) / 2.0}]
  return [list [list $port_x $band_y] [list $side $band_y] [list $side $channel_y] [list $pin_x $channel_y] \
    [list $pin_x [expr {$pin_y - 1.5}]]]
}

# Build each partition's feed: buffers every SF_PARTITION_FEED_STEP along its path, the last beside the pin
set feed_buffer [expr {[info exists ::env(SF_PARTITION_FEED_BUFFER)] ? $::env(SF_PARTITION_FEED_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
set step [expr {[info exists ::env(SF_PARTITION_FEED_STEP)] ? $::env(SF_PARTITION_FEED_STEP) : 50.0}]
set feed_master [[ord::get_db] findMaster $feed_buffer]
set port_box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$port_box yMax]]
set feed_count 0
foreach entry $partitions {
  set name [lindex $entry 0]
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [pin_location $clock_pin] pin_x pin_y
  set points [concat [list [list $port_x $port_y]] [feed_path $port_x $port_y $pin_x $pin_y $name]]

  # Sample the path every step, and always at its end
  set places {}
  set walked 0.0
  set next $step
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$walked + $length >= $next} {
      set fraction [expr {($next - $walked) / $length}]
      lappend places [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set next [expr {$next + $step}]
    }
    set walked [expr {$walked + $length}]
  }
  lappend places [lindex $points end]

  # Chain the buffers from the port's net to the pin
  set driver_net $root_net
  foreach place $places {
    incr feed_count
    set buffer [odb::dbInst_create $block $feed_master "partition_clock_feed_$feed_count"]
    $buffer setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "partition_clock_feed_net_$feed_count"]
    $driver_net setSigType CLOCK
    [$buffer findITerm Y] connect $driver_net
  }
  $clock_pin connect $driver_net
  puts [format "Partition %s: %d feed buffers over %.1f um" $name [llength $places] $walked]
}
estimate_parasitics -placement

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

# Stitch the top's chains again in clock-arrival order
source $::env(SF_SCRIPTS)/top_scan_restitch.tcl
