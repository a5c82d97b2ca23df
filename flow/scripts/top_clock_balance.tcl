# Top clock balance and partition feeds

# Each register group hangs on a tap of the trunk (top_clock_trunk.tcl) and has a local tree of
# its own. The groups are delayed at their taps to the latest one, the leaves inside a group to
# the group, and the partitions' clock pins get feeds of their own from the root, each early by
# its partition's insertion delay. The same procedures trim the tree on extracted parasitics in
# the routed top's ECO.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set clock_name [expr {[info exists ::env(SF_PARTITION_CLOCK)] ? $::env(SF_PARTITION_CLOCK) : "clk"}]
set tolerance [expr {[info exists ::env(SF_PARTITION_CLOCK_TOLERANCE)] ? $::env(SF_PARTITION_CLOCK_TOLERANCE) : 8.0}]
set leaf_tolerance [expr {[info exists ::env(SF_LEAF_CLOCK_TOLERANCE)] ? $::env(SF_LEAF_CLOCK_TOLERANCE) : 12.0}]
set delay_cell [expr {[info exists ::env(SF_PARTITION_DELAY_CELL)] ? $::env(SF_PARTITION_DELAY_CELL) : "BUFx4_ASAP7_75t_L"}]
set leaf_delay_cell [expr {[info exists ::env(SF_LEAF_DELAY_CELL)] ? $::env(SF_LEAF_DELAY_CELL) : "BUFx6f_ASAP7_75t_L"}]
source $::env(SF_SCRIPTS)/top_clock_paths.tcl
if {![info exists ::sf_update_parasitics]} {
  set ::sf_update_parasitics {estimate_parasitics -placement}
}

# Return the late rise arrival at a pin in ps
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Return the timing pin of an instance pin
proc timing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {net} {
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
      if {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} { lappend pending $output }
        }
      } elseif {[string match BUF* $name] || [string match INV* $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Return the mean late arrival at a list of register clock pins
proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [pin_arrival [timing_pin $iterm]]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# Return the nets that drive register clock pins directly below a net
proc leaf_nets {net} {
  set leaves [dict create]
  foreach iterm [registers_below $net] {
    dict set leaves [[$iterm getNet] getName] 1
  }
  return [dict keys $leaves]
}

# Put one delay cell in front of every input pin on a net, beside the first of them
proc delay_loads {net_name pins cell prefix} {
  set first [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [pin_location $first] x y
  insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list [expr {$x - 0.5}] $y] \
    -buffer_name $prefix -net_name ${prefix}_net
}

# Return each tap with the mean arrival of its registers
proc tap_means {} {
  set means [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_tap_* [$inst getName]]} continue
    set mean [mean_arrival [registers_below [[$inst findITerm Y] getNet]]]
    if {$mean ne ""} {
      dict set means [$inst getName] $mean
    }
  }
  return $means
}

# Delay each tap that is early on the latest tap, one cell at a time. The target stays that of
# the first round, and a tap takes a cell only while it is early by more than half a cell's delay,
# since a tolerance under one cell's delay made the taps overtake each other round after round.
proc balance_taps {tolerance cell} {
  set block [ord::get_db_block]
  set means [tap_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set step [dict create]
  for {set round 0} {$round < 40} {incr round} {
    set added 0
    dict for {tap mean} $means {
      set cell_delay [expr {[dict exists $step $tap] ? [dict get $step $tap] : 2.0 * $tolerance}]
      if {$mean >= $target - max($tolerance, $cell_delay / 2.0)} continue
      set input [[$block findInst $tap] findITerm A]
      delay_loads [[$input getNet] getName] [list [timing_pin $input]] $cell clock_delay_[string range $tap 10 end]
      incr added
    }
    puts [format "Clock taps, round %d: target %.1f ps, %d taps delayed" $round $target $added]
    if {$added == 0} break
    eval $::sf_update_parasitics
    set previous $means
    set means [tap_means]
    dict for {tap mean} $means {
      set gain [expr {$mean - [dict get $previous $tap]}]
      if {$gain > 1.0} {
        dict set step $tap $gain
      }
    }
  }
  dict for {tap mean} $means {
    puts [format "Clock %s: registers at %.1f ps" $tap $mean]
  }
}

# Return true for the builder's dummy loads, whose outputs drive nothing
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Delay each leaf that is early on its tap's mean, one cell at a time
proc balance_leaves {tolerance cell} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clock_tap_* [$inst getName]]} continue
      set tap_net [[$inst findITerm Y] getNet]
      set mean [mean_arrival [registers_below $tap_net]]
      foreach leaf [leaf_nets $tap_net] {
        set net [$block findNet $leaf]
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set registers {}
        set others 0
        foreach iterm $loads {
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$load getMaster] getName]]} {
            lappend registers $iterm
          } elseif {![is_dummy_load $load]} {
            incr others
          }
        }
        if {$others > 0 || [llength $registers] == 0} continue
        set leaf_mean [mean_arrival $registers]
        if {$leaf_mean eq "" || $leaf_mean >= $mean - $tolerance} continue
        set pins {}
        foreach iterm $loads { lappend pins [timing_pin $iterm] }
        incr added
        delay_loads $leaf $pins $cell clock_leaf_delay_$added
        incr changed
      }
    }
    puts "Clock leaves, round $round: $changed delayed"
    if {$changed == 0} break
    eval $::sf_update_parasitics
  }
  puts "Added $added leaf delay cells"
}

# Return the mean late arrival at the top's own registers of a clock
proc register_mean {clock_name} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    lappend pins $iterm
  }
  set mean [mean_arrival $pins]
  if {$mean eq ""} {
    error "no top register is clocked by $clock_name"
  }
  return $mean
}

# Return each partition with its insertion delay at the slow corner from its views
proc partition_insertions {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set file [open $::env(SF_VIEWS_DIR)/${master}_slow_insertion.txt]
    set insertion [string trim [read $file]]
    close $file
    lappend partitions [list [$inst getName] $insertion]
  }
  return $partitions
}

# Return each partition's offset of its registers' mean from the top registers' mean. Zero unless
# the level asks for centring (SF_CLOCK_CENTRE): a bank's latest registers sit 45 ps above its mean
# and its earliest 25 ps below, so with equal means they fall outside the 45.45 ps window around
# the slice's mean. Each partition kind gets the offset that keeps every register of the slice
# nearest that mean, from the top registers' arrivals and the partitions' arrival ranges in their
# slow views.
proc partition_offsets {clock_name} {
  set offsets [dict create]
  foreach entry [partition_insertions] {
    dict set offsets [lindex $entry 0] 0.0
  }
  if {![info exists ::env(SF_CLOCK_CENTRE)] || !$::env(SF_CLOCK_CENTRE)} {
    return $offsets
  }

  # Offsets given by kind (SF_CLOCK_OFFSETS, "KIND:PS ..."), where the search below, which sees the slow
  # corner alone, leaves another corner outside the window
  if {[info exists ::env(SF_CLOCK_OFFSETS)]} {
    set given [dict create]
    foreach entry $::env(SF_CLOCK_OFFSETS) {
      lassign [split $entry :] kind offset
      dict set given $kind $offset
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set kind [[$inst getMaster] getName]
      if {![dict exists $given $kind]} {
        error "partition_offsets: SF_CLOCK_OFFSETS gives no offset for $kind"
      }
      dict set offsets [$inst getName] [dict get $given $kind]
    }
    dict for {kind offset} $given {
      puts [format "Centring: %s registers %.1f ps from the top registers' mean, as given" $kind $offset]
    }
    return $offsets
  }

  # Top registers' count, range and mean
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set top_count [llength $arrivals]
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / double($top_count)}]
  set top_low [tcl::mathfunc::min {*}$arrivals]
  set top_high [tcl::mathfunc::max {*}$arrivals]

  # Each partition instance's count and range about its mean
  set kinds {}
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set file [open $::env(SF_VIEWS_DIR)/${master}_slow_arrivals.txt]
    lassign [string trim [read $file]] count low mean high
    close $file
    if {$master ni $kinds} {
      lappend kinds $master
      dict set members $master [list $count [expr {$low - $mean}] [expr {$high - $mean}] 0]
    }
    dict set members $master [lreplace [dict get $members $master] 3 3 [expr {[lindex [dict get $members $master] 3] + 1}]]
  }

  # Search the offsets on a 0.5 ps grid for the least distance of any register from the mean
  set best ""
  set grid {}
  for {set step -60} {$step <= 60} {incr step} {
    lappend grid [expr {$step * 0.5}]
  }
  set choices [list {}]
  foreach kind $kinds {
    set next {}
    foreach choice $choices {
      foreach offset $grid {
        lappend next [concat $choice $offset]
      }
    }
    set choices $next
  }
  foreach choice $choices {
    set total [expr {$top_count * $top_mean}]
    set count $top_count
    foreach kind $kinds offset $choice {
      lassign [dict get $members $kind] kind_count low high instances
      set total [expr {$total + $instances * $kind_count * ($top_mean + $offset)}]
      incr count [expr {$instances * $kind_count}]
    }
    set mean [expr {$total / $count}]
    set distance [expr {max($top_high - $mean, $mean - $top_low)}]
    foreach kind $kinds offset $choice {
      lassign [dict get $members $kind] kind_count low high instances
      set distance [expr {max($distance, $top_mean + $offset + $high - $mean, $mean - $top_mean - $offset - $low)}]
    }
    set size [tcl::mathop::+ {*}[lmap offset $choice {expr {abs($offset)}}]]
    if {$best eq "" || $distance < [lindex $best 0] - 1e-9 || (abs($distance - [lindex $best 0]) < 1e-9 && $size < [lindex $best 1])} {
      set best [list $distance $size $choice]
    }
  }
  lassign $best distance size choice
  foreach kind $kinds offset $choice {
    puts [format "Centring: %s registers %.1f ps from the top registers' mean" $kind $offset]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $kind} {
        dict set offsets [$inst getName] $offset
      }
    }
  }
  puts [format "Centring: top registers %.1f to %.1f ps, mean %.1f; every register within %.1f ps of the slice's mean" \
    $top_low $top_high $top_mean $distance]
  return $offsets
}

# Delay the registers' branch at the root until the latest partition fits, then each
# partition pin to the registers' mean less its insertion delay
proc balance_partitions {clock_name tolerance cell} {
  set block [ord::get_db_block]
  set partitions [partition_insertions]
  set mean [register_mean $clock_name]
  # The centring offsets depend only on the spread of the registers, which the root's delay leaves as
  # it is, so they are found first, and each partition's need counts its offset: a partition that
  # is to sit before the top's registers needs the root later still
  set offsets [partition_offsets $clock_name]
  set need 0.0
  foreach entry $partitions {
    lassign $entry name insertion
    set arrival [pin_arrival [sta::find_pin $name/clk]]
    set need [expr {max($need, $arrival + $insertion - [dict get $offsets $name])}]
  }
  puts [format "Top registers at %.1f ps; the latest partition's registers at %.1f ps" $mean $need]
  set added 0
  while {$mean < $need - $tolerance && $added < 40} {
    incr added
    set input [[$block findInst clock_register_root] findITerm A]
    delay_loads [[$input getNet] getName] [list [timing_pin $input]] $cell register_clock_delay
    eval $::sf_update_parasitics
    set mean [register_mean $clock_name]
  }
  puts [format "Added %d cells at the registers' root: top registers at %.1f ps" $added $mean]

  foreach entry $partitions {
    lassign $entry name insertion
    set target [expr {$mean + [dict get $offsets $name] - $insertion}]
    set clock_pin [[$block findInst $name] findITerm clk]
    set pin [sta::find_pin $name/clk]
    set arrival [pin_arrival $pin]
    lassign [pin_location $clock_pin] x y
    set box [[$block findInst $name] getBBox]
    set outside_y [expr {abs($y - [ord::dbu_to_microns [$box yMin]]) < abs($y - [ord::dbu_to_microns [$box yMax]]) ? \
      [ord::dbu_to_microns [$box yMin]] - 2.0 : [ord::dbu_to_microns [$box yMax]] + 2.0}]
    set count 0
    set cells [concat [list $cell] [expr {[info exists ::env(SF_PARTITION_FINE_CELLS)] ? $::env(SF_PARTITION_FINE_CELLS) : {}}]]
    set pin_tolerance [expr {[info exists ::env(SF_PARTITION_PIN_TOLERANCE)] ? $::env(SF_PARTITION_PIN_TOLERANCE) : $tolerance}]

    # One delay cell at a time while the pin is early by more than half a cell
    set cell_delay [expr {2.0 * $tolerance}]
    while {[llength $cells] == 1 && $arrival < $target - max($tolerance, $cell_delay / 2.0) && $count < 40} {
      incr count
      add_partition_delay $clock_pin $pin $cell $x $outside_y
      set previous $arrival
      set arrival [pin_arrival $pin]
      set cell_delay [expr {max(1.0, $arrival - $previous)}]
    }

    # With finer cells given, the cell that brings the pin nearest its target, tried in place
    while {[llength $cells] > 1 && $arrival < $target - $pin_tolerance && $count < 40} {
      set best [list [expr {abs($arrival - $target)}] ""]
      foreach candidate $cells {
        set added [add_partition_delay $clock_pin $pin $candidate $x $outside_y]
        set error [expr {abs([pin_arrival $pin] - $target)}]
        if {$error < [lindex $best 0]} {
          set best [list $error $candidate]
        }
        remove_buffers $added
        eval $::sf_update_parasitics
      }
      if {[lindex $best 1] eq ""} break
      add_partition_delay $clock_pin $pin [lindex $best 1] $x $outside_y
      incr count
      set arrival [pin_arrival $pin]
    }
    if {[info exists ::env(SF_PARTITION_FLAVOUR_TRIM)] && $::env(SF_PARTITION_FLAVOUR_TRIM)} {
      set arrival [trim_feed_flavours $clock_pin $pin $target]
    }
    puts [format "Partition %s: %d cells, clock pin at %.1f ps for a target of %.1f ps, registers at %.1f ps" $name \
      $count $arrival $target [expr {$arrival + $insertion}]]
  }
}

# Swap the threshold-voltage flavour of the buffers on a partition's own feed, one at a time, while a
# swap brings the pin nearer its target. The smallest delay cell moves the pin by about 20 ps, and a
# swap by a few, with no cell moved or wire changed.
proc trim_feed_flavours {clock_pin pin target} {
  set chain {}
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^partition_clock_(feed|delay)} [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  set error [expr {abs([pin_arrival $pin] - $target)}]
  set swaps 0
  while {$error > 1.0 && $swaps < 20} {
    set best [list $error "" ""]
    foreach inst $chain {
      set original [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $original match stem flavour]} continue
      foreach other {SL L R} {
        if {$other eq $flavour} continue
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stem$other] 0]
        set trial [expr {abs([pin_arrival $pin] - $target)}]
        if {$trial < [lindex $best 0] - 0.2} {
          set best [list $trial $inst $stem$other]
        }
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$original] 0]
      }
    }
    if {[lindex $best 1] eq ""} break
    replace_cell [get_cells [[lindex $best 1] getName]] [lindex [get_lib_cells */[lindex $best 2]] 0]
    set error [lindex $best 0]
    incr swaps
  }
  set arrival [pin_arrival $pin]
  puts [format "  %d flavour swaps on %d feed buffers: clock pin at %.1f ps" $swaps [llength $chain] $arrival]
  return $arrival
}

# Put a delay cell ahead of a partition's clock pin, and return its name. A cell is kept only where it
# brings the pin nearer its target, so the steps of the cells given (SF_PARTITION_FINE_CELLS) bound
# the error: one BUFx4 alone took the banks from 10 to 18 ps early to 8 to 16 ps late.
proc add_partition_delay {clock_pin pin cell x y} {
  insert_buffer -buffer_cell $cell -net [[$clock_pin getNet] getName] -load_pins [list $pin] \
    -location [list $x $y] -buffer_name partition_clock_delay -net_name partition_clock_net
  eval $::sf_update_parasitics
  return [[[[$clock_pin getNet] getFirstOutput] getInst] getName]
}

# Return the points of a path from the root to a partition pin that keeps clear of the other
# partitions: along the band under them, up beside any partition in the way, then along the channel
proc feed_path {root_x root_y pin_x pin_y target} {
  set block [ord::get_db_block]
  set band_y $root_y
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
    return [list [list $pin_x $band_y] [list $pin_x [expr {$pin_y - 1.5}]]]
  }
  lassign $blocker x0 x1 top
  set side [expr {abs($pin_x - $x0) < abs($pin_x - $x1) ? $x0 - 2.0 : $x1 + 2.0}]
  set channel_y [expr {($top + $pin_y) / 2.0}]
  return [list [list $side $band_y] [list $side $channel_y] [list $pin_x $channel_y] \
    [list $pin_x [expr {$pin_y - 1.5}]]]
}

# Build each partition's feed from the root: buffers every SF_PARTITION_FEED_STEP along its
# path, the last beside the pin
proc build_partition_feeds {} {
  set block [ord::get_db_block]
  set feed_buffer [expr {[info exists ::env(SF_PARTITION_FEED_BUFFER)] ? $::env(SF_PARTITION_FEED_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
  set step [expr {[info exists ::env(SF_PARTITION_FEED_STEP)] ? $::env(SF_PARTITION_FEED_STEP) : 50.0}]
  set feed_master [[ord::get_db] findMaster $feed_buffer]
  set root [$block findInst clock_root_1]
  set root_net [[$root findITerm Y] getNet]
  lassign [pin_location [$root findITerm Y]] root_x root_y
  set feed_count 0
  foreach entry $::macro_clocks {
    set name [lindex $entry 0]
    set clock_pin [[$block findInst $name] findITerm clk]
    lassign [pin_location $clock_pin] pin_x pin_y
    set points [concat [list [list $root_x $root_y]] [feed_path $root_x $root_y $pin_x $pin_y $name]]
    set places [path_places $points $step]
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
    puts [format "Partition %s: %d feed buffers" $name [llength $places]]
  }
}

# Build and balance the tree after the builder
if {![info exists ::sf_clock_balance_procs_only]} {
  if {[info exists ::env(SF_CLOCK_SNAPSHOT)]} {
    write_db $::env(SF_CLOCK_SNAPSHOT)
  }
  eval $::sf_update_parasitics
  balance_leaves $leaf_tolerance $leaf_delay_cell
  balance_taps $tolerance $delay_cell
  build_partition_feeds
  eval $::sf_update_parasitics
  balance_partitions $clock_name $tolerance $delay_cell
  detailed_placement
  eval $::sf_update_parasitics
}
