# Macro clock pins back on the register tree

# Each macro gets a buffer of its own beside its clock pin, fed from the tap of the free
# register tree that brings it closest to its target: the mean register arrival less
# SF_MACRO_CLOCK_LEAD at the slow corner. A macro that clocks early needs fewer hold buffers
# on its inputs and leaves more of the cycle to its read path.

set block [ord::get_db_block]
set lead $::env(SF_MACRO_CLOCK_LEAD)
set macro_buffer [expr {[info exists ::env(SF_MACRO_CLOCK_BUFFER)] ? $::env(SF_MACRO_CLOCK_BUFFER) : "BUFx6f_ASAP7_75t_L"}]
set_propagated_clock [all_clocks]

# Return the late rise arrival at a pin in ps
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Return the location of an instance pin in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the buffer-driven nets of the tree below a net, stopping at clock gates and registers
proc tree_nets {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found $output
      lappend pending $output
    }
  }
  return $found
}

# Return the timing pin of an instance pin
proc timing_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

# Measure the mean register arrival that the macros are held to
estimate_parasitics -placement
sta::worst_slack_cmd max
set total 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set arrival [pin_arrival $pin]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
set register_mean [expr {$total / $count}]
set target [expr {$register_mean - $lead}]
puts [format "Register clock arrival %.1f ps, macro target %.1f ps" $register_mean $target]

set master [[ord::get_db] findMaster $macro_buffer]
foreach entry $::macro_clocks {
  lassign $entry name registers
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm clk]

  # Find the free tree from the root net that the macro shared with its registers
  set register [$block findInst [lindex $registers 0]]
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set candidates [tree_nets $net]

  # Place the macro's own buffer beside its clock pin, just outside the macro
  lassign [pin_location $clock_pin] pin_x pin_y
  set box [$macro getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set buffer_x [expr {abs($pin_x - $left) < abs($pin_x - $right) ? $left - 2.0 : $right + 1.0}]
  set buffer_y [expr {$pin_y - 1.0}]
  set buffer [odb::dbInst_create $block $master "macro_clkbuf_[string map {. _} $name]"]
  $buffer setLocation [ord::microns_to_dbu $buffer_x] [ord::microns_to_dbu $buffer_y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "macro_clknet_[string map {. _} $name]"]
  $output setSigType CLOCK
  $clock_pin connect $output
  [$buffer findITerm Y] connect $output
  set input [$buffer findITerm A]

  # Pick the tap whose arrival, plus the delay through the wire and the buffer, lands nearest
  # the target. The delay is measured on the first guess, and the choice made again once.
  set taps {}
  foreach candidate $candidates {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} continue
    set tap_arrival [pin_arrival [timing_pin $driver]]
    if {$tap_arrival ne ""} {
      lappend taps [list $tap_arrival $candidate]
    }
  }
  set delay 40.0
  set tap ""
  for {set round 0} {$round < 3} {incr round} {
    set best ""
    set best_error 1e9
    foreach entry $taps {
      lassign $entry tap_arrival candidate
      set error [expr {abs($tap_arrival + $delay - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $entry
      }
    }
    if {$best eq ""} {
      error "the register tree of macro $name has no tap"
    }
    if {[lindex $best 1] eq $tap} break
    lassign $best tap_arrival tap
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    set delay [expr {[pin_arrival [timing_pin $clock_pin]] - $tap_arrival}]
  }
  puts [format "Macro %s clocked from %s at %.1f ps" $name [$tap getName] [pin_arrival [timing_pin $clock_pin]]]
}
