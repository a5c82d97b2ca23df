# Port registers' clock arrivals on a routed partition, sourced by eco.tcl (SF_ECO_CLOCK_SCRIPT)
#
# Sign-off wants every register on a port path within 5% of the period (45.45 ps) of those registers'
# mean clock arrival at every corner. Revision B's bank, on its own tree, had 25 of 268 outside at SS
# (event_pulse[1] 56.1 ps after the mean, run 030). A register that lies outside, with a margin, is
# moved onto the nearest leaf of its own gated clock whose registers arrive near the mean. Only clock
# pins change net: no cell is added or taken off, and both leaf nets are routed again.

set block [ord::get_db_block]
set port_limit [expr {[info exists ::env(SF_PORT_CLOCK_LIMIT)] ? $::env(SF_PORT_CLOCK_LIMIT) : 45.45}]
set port_margin [expr {[info exists ::env(SF_PORT_CLOCK_MARGIN)] ? $::env(SF_PORT_CLOCK_MARGIN) : 10.0}]
set port_reach [expr {[info exists ::env(SF_PORT_CLOCK_REACH)] ? $::env(SF_PORT_CLOCK_REACH) : 25.0}]

# Late rise arrival at a pin in ps
proc port_clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The gate or port above a clock net: the first driver that is not a buffer or inverter
proc clock_domain {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "port"
    }
  }
  return "unknown"
}

# Registers on port paths: the ends of paths from the inputs and the starts of paths to the outputs
sta::worst_slack_cmd max
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk}} {
    lappend inputs $port
  }
}
set registers [dict create]
# Read each search's pins at once: a later search frees the paths of the one before. Instances are
# found through their pins, since the timer's names drop the escapes of the database's.
proc port_register {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [string match ICG* $master]} {
    return ""
  }
  return $inst
}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set inst [port_register [$path_end pin]]
  if {$inst ne ""} {
    dict set registers [$inst getName] $inst
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 50] {
  set inst [port_register [get_property [lindex [get_property $path_end points] 0] pin]]
  if {$inst ne ""} {
    dict set registers [$inst getName] $inst
  }
}
set arrivals [dict create]
set total 0.0
dict for {name inst} $registers {
  set arrival [port_clock_arrival [sta::find_pin [$inst getName]/CLK]]
  if {$arrival eq ""} continue
  dict set arrivals $name $arrival
  set total [expr {$total + $arrival}]
}
set count [dict size $arrivals]
if {$count == 0} {
  error "bank_port_clocks: no register on a port path"
}
set mean [expr {$total / $count}]
puts [format "Port registers: %d, mean clock arrival %.1f ps" $count $mean]

# Leaf nets of the tree, with their gate, their registers' mean arrival and their driver's place
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
  set sum 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![[[$iterm getInst] getMaster] isSequential]} continue
    set arrival [port_clock_arrival [sta::find_pin [[$iterm getInst] getName]/CLK]]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr sinks
  }
  if {$sinks == 0} continue
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list [clock_domain $net] [expr {$sum / $sinks}] $x $y]
}

# Move each register that lies outside onto the nearest leaf of its gate near the mean
set bound [expr {$port_limit - $port_margin}]
set moved 0
set dbu [$block getDbUnitsPerMicron]
set stranded [dict create]
dict for {name arrival} $arrivals {
  if {abs($arrival - $mean) <= $bound} continue
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  set old_net [$clock_iterm getNet]
  set domain [clock_domain $old_net]
  lassign [$inst getLocation] x y
  set best ""
  dict for {leaf entry} $leaves {
    lassign $entry leaf_domain leaf_mean leaf_x leaf_y
    if {$leaf_domain ne $domain || $leaf eq [$old_net getName]} continue
    if {abs($leaf_mean - $mean) > $bound - 5.0} continue
    set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
    if {$distance > $port_reach} continue
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance $leaf_mean]
    }
  }
  if {$best eq ""} {
    dict lappend stranded [$old_net getName] [list $name $arrival]
    continue
  }
  lassign $best leaf distance leaf_mean
  $clock_iterm disconnect
  $clock_iterm connect [$block findNet $leaf]
  lappend ::sf_eco_extra_nets [$old_net getName] $leaf
  incr moved
  puts [format "  %s: %.1f ps (%+.1f) from %s to %s (registers at %.1f ps, %.1f um away)" $name $arrival \
    [expr {$arrival - $mean}] [$old_net getName] $leaf $leaf_mean $distance]
}
puts "Moved $moved port registers to other leaves"

# A leaf whose late port registers found no other leaf is driven one level higher: its buffer takes
# its input from the net above its parent, which takes the parent buffer's delay off every register
# of the leaf, as long as none of its port registers then comes early
set hoisted 0
dict for {leaf_name late} $stranded {
  set leaf [$block findNet $leaf_name]
  set driver [[$leaf getFirstOutput] getInst]
  set input [$driver findITerm A]
  set parent_net [$input getNet]
  set parent_driver [$parent_net getFirstOutput]
  if {$parent_driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$parent_driver getInst] getMaster] getName]]} {
    puts "  leaf $leaf_name: [llength $late] late port registers; no buffer above its driver to skip"
    continue
  }
  set parent [$parent_driver getInst]
  if {[regexp {^INV} [[$parent getMaster] getName]]} {
    puts "  leaf $leaf_name: its parent [$parent getName] inverts; left as it is"
    continue
  }
  set grand_net [[$parent findITerm A] getNet]
  set gain [expr {[port_clock_arrival [sta::find_pin [$parent getName]/Y]] - [port_clock_arrival [sta::find_pin [$parent getName]/A]]}]
  set earliest ""
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {![dict exists $arrivals $name]} continue
    set arrival [dict get $arrivals $name]
    set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
  }
  if {$earliest ne "" && $earliest - $gain < $mean - $bound} {
    puts [format "  leaf %s: skipping %s (%.1f ps) would bring a port register to %.1f ps; left as it is" \
      $leaf_name [$parent getName] $gain [expr {$earliest - $gain}]]
    continue
  }
  $input disconnect
  $input connect $grand_net
  lappend ::sf_eco_extra_nets [$parent_net getName] [$grand_net getName] $leaf_name
  incr hoisted
  puts [format "  leaf %s: %d late port registers (to %+.1f ps); its buffer %s now skips %s (%.1f ps)" $leaf_name \
    [llength $late] [expr {[tcl::mathfunc::max {*}[lmap entry $late {lindex $entry 1}]] - $mean}] \
    [$driver getName] [$parent getName] $gain]
}
set ::sf_eco_extra_nets [lsort -unique $::sf_eco_extra_nets]
puts "Drove $hoisted leaves one level higher"
