# Partition clock trim over the corners, on the routed partition
#
# Sourced by eco.tcl (SF_ECO_CLOCK_SCRIPT=../rounds/partition_clock_trim.tcl). The flat clock report
# of the slice puts every register within 45.45 ps of the slice's mean at SS, TT and FF, and a
# partition whose own registers spread wide leaves the top no room: the revision A bank of run 041
# spread over 68.8 ps at SS and 73.7 ps at FF, and revision B's over 85.2 ps. The builder balances
# its tree on estimated wires, and the routed level-2 nets of the large gated trees, each a single
# buffer driving 11 to 19 leaf buffers over 100 to 150 um of wire, reach their far leaves up to 56 ps
# later than the estimate (run 042). This trim reads the routed parasitics at both loaded corners and
# swaps the threshold-voltage flavour of clock buffers and clock gates (SL, L and R share a footprint)
# while a swap narrows the registers' spread, taken as the larger of the slow and fast corners'. A
# swap moves no cell and changes no net. It keeps setup and hold where they were or above the margins
# given (SF_TRIM_SETUP_MARGIN, SF_TRIM_HOLD_MARGIN, ps), and keeps the registers' mean at the slow
# corner within SF_TRIM_MEAN_SHIFT ps of where it was, since the top delivers the clock for it.

set trim_block [ord::get_db_block]
set trim_setup_margin [expr {[info exists ::env(SF_TRIM_SETUP_MARGIN)] ? $::env(SF_TRIM_SETUP_MARGIN) : 5.0}]
set trim_hold_margin [expr {[info exists ::env(SF_TRIM_HOLD_MARGIN)] ? $::env(SF_TRIM_HOLD_MARGIN) : 5.0}]
set trim_mean_shift [expr {[info exists ::env(SF_TRIM_MEAN_SHIFT)] ? $::env(SF_TRIM_MEAN_SHIFT) : 6.0}]
set trim_limit [expr {[info exists ::env(SF_TRIM_SWAPS)] ? $::env(SF_TRIM_SWAPS) : 200}]
set trim_extremes [expr {[info exists ::env(SF_TRIM_EXTREMES)] ? $::env(SF_TRIM_EXTREMES) : 12}]
set trim_corners $::env(CORNERS)
set_propagated_clock [all_clocks]

# Mid arrival of a rising clock at a pin for each loaded corner, between early and late, in ps
proc trim_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] match corner clock mark]} continue
      if {$mark ne "^"} continue
      dict lappend times $corner [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  set result [dict create]
  dict for {corner values} $times {
    dict set result $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $result
}

# Register clock pins of clk, by timing pin name, with the clock cell that drives each
set trim_registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  lappend trim_registers $pin
}

# The clock cells above a pin, nearest first: buffers, inverters and clock gates up to the port
proc trim_ancestors {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return $cells
}

# Arrivals of every register at each corner (or of those given, over the arrivals given), and the
# spread and mean of each corner
proc trim_measure {{pins ""} {arrivals ""}} {
  global trim_registers trim_corners
  if {$pins eq ""} {
    set pins $trim_registers
    set arrivals [dict create]
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach pin $pins {
    set times [trim_arrivals $pin]
    foreach corner $trim_corners {
      if {![dict exists $times $corner]} {
        error "partition_clock_trim: no $corner clock arrival at [get_full_name $pin] ($times)"
      }
    }
    dict set arrivals $pin $times
  }
  set figures [dict create]
  foreach corner $trim_corners {
    set values [lmap {pin times} $arrivals {dict get $times $corner}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set figures $corner [list $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high]
  }
  return [list $arrivals $figures]
}

proc trim_objective {figures} {
  set worst 0.0
  dict for {corner range} $figures {
    lassign $range low mean high
    set worst [expr {max($worst, $high - $low)}]
  }
  return $worst
}

proc trim_say {label figures} {
  set text {}
  dict for {corner range} $figures {
    lassign $range low mean high
    lappend text [format "%s %.1f to %.1f (mean %.1f, spread %.1f)" $corner $low $high $mean [expr {$high - $low}]]
  }
  puts "Partition clock trim, $label: [join $text {; }]"
}

proc trim_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Flavours of a cell: SL is the fastest and R the slowest
proc trim_flavour {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] match stem flavour]} {
    return ""
  }
  return [list $stem $flavour]
}

# Swap in the database, whose observer gives the timing graph each corner's own cell (replace_cell
# with the first of get_lib_cells' matches takes another corner's cell, run 041), and record the new
# master in eco.tcl's list of masters, so that eco.tcl neither legalizes the cell nor takes the wires
# off its nets
proc trim_swap {inst master} {
  global sf_eco_cells_before
  set new_master [[ord::get_db] findMaster $master]
  if {$new_master eq "NULL"} {
    error "partition_clock_trim: no cell $master for [$inst getName]"
  }
  $inst swapMaster $new_master
  if {[info exists sf_eco_cells_before] && [dict exists $sf_eco_cells_before [$inst getName]]} {
    dict set sf_eco_cells_before [$inst getName] [list $master [lindex [dict get $sf_eco_cells_before [$inst getName]] 1]]
  }
}

# The registers below each clock cell, which are all that a swap of it moves
set trim_below [dict create]
foreach pin $trim_registers {
  foreach inst [trim_ancestors [sta::sta_to_db_pin $pin]] {
    dict lappend trim_below [$inst getName] $pin
  }
}

lassign [trim_measure] arrivals figures
set start_figures $figures
lassign [trim_slacks] start_setup start_hold
set setup_floor [expr {min($start_setup, $trim_setup_margin)}]
set hold_floor [expr {min($start_hold, $trim_hold_margin)}]
set slow_corner [lindex $trim_corners 0]
set start_mean [lindex [dict get $figures $slow_corner] 1]
trim_say "before" $figures
puts [format "Partition clock trim: setup %.1f ps, hold %.1f ps before" $start_setup $start_hold]

set swaps 0
set tried [dict create]
while {$swaps < $trim_limit} {
  set objective [trim_objective $figures]
  # Candidates: the clock cells above the latest registers, to a faster flavour, and above the
  # earliest, to a slower one, at each corner
  set candidates [dict create]
  foreach corner $trim_corners {
    set order [lsort -real -index 1 [lmap {pin times} $arrivals {list $pin [dict get $times $corner]}]]
    foreach {entry direction} [list [lrange $order 0 [expr {$trim_extremes - 1}]] slower \
                                    [lrange $order end-[expr {$trim_extremes - 1}] end] faster] {
      foreach item $entry {
        foreach inst [trim_ancestors [sta::sta_to_db_pin [lindex $item 0]]] {
          dict set candidates [list $inst $direction] 1
        }
      }
    }
  }
  set best [list $objective "" ""]
  dict for {candidate unused} $candidates {
    lassign $candidate inst direction
    set flavour [trim_flavour $inst]
    if {$flavour eq ""} continue
    lassign $flavour stem current
    set options [dict get {SL {faster {} slower {L R}} L {faster {SL} slower {R}} R {faster {SL L} slower {}}} \
      $current $direction]
    set original [[$inst getMaster] getName]
    foreach other $options {
      if {[dict exists $tried [list [$inst getName] $other $objective]]} continue
      dict set tried [list [$inst getName] $other $objective] 1
      trim_swap $inst $stem$other
      lassign [trim_measure [dict get $trim_below [$inst getName]] $arrivals] trial_arrivals trial_figures
      lassign [trim_slacks] setup hold
      set mean [lindex [dict get $trial_figures $slow_corner] 1]
      set value [trim_objective $trial_figures]
      if {$value < [lindex $best 0] - 0.2 && $setup >= $setup_floor && $hold >= $hold_floor
          && abs($mean - $start_mean) <= $trim_mean_shift} {
        set best [list $value $inst $stem$other]
      }
      trim_swap $inst $original
    }
  }
  if {[lindex $best 1] eq ""} break
  lassign $best value inst master
  puts [format "Partition clock trim: %s from %s to %s, spread %.1f ps" [$inst getName] \
    [[$inst getMaster] getName] $master $value]
  trim_swap $inst $master
  lassign [trim_measure] arrivals figures
  incr swaps
}

trim_say "after $swaps swaps" $figures
lassign [trim_slacks] end_setup end_hold
puts [format "Partition clock trim: setup %.1f ps, hold %.1f ps after" $end_setup $end_hold]
