# Flavour swaps on revision B's routed bank, sourced by eco.tcl (SF_ECO_PRE_SCRIPT) ahead of its repairs
#
# B's bank lies dense in its south strip, where an incremental route of 31 changed cells and the 980
# nets beside them did not converge (run 040). This script mends what it can by swapping cells
# between threshold-voltage flavours of one footprint, which keeps every cell in its place and every
# wire as routed, and leaves to eco.tcl's repairs only what the swaps cannot mend:
#
# 1. Slew. Each net with a pin over SF_B_SWAP_SLEW ps (at any loaded corner) whose driver is not of
#    the fastest flavour gets that flavour for its driver.
# 2. Setup. On the paths short of the round's setup margin, each cell's swap to a faster flavour is
#    kept where it raises the worst or the total negative setup slack without lowering the worst,
#    adds no hold endpoint short of the round's hold margin, and leaves the worst hold slack at or
#    above the lower of that margin and what it was.
#
# Each swapped cell is entered in eco.tcl's record of masters (sf_eco_cells_before) under its new
# flavour, so that eco.tcl neither legalizes it nor takes the wires off its nets. The script fails
# where a swap would change anything but a flavour.

set block [ord::get_db_block]
set swap_slew [expr {[info exists ::env(SF_B_SWAP_SLEW)] ? $::env(SF_B_SWAP_SLEW) : 300.0}]
set swap_setup_margin [expr {[info exists ::env(SF_ECO_SETUP_MARGIN)] ? $::env(SF_ECO_SETUP_MARGIN) : 10}]
set swap_hold_margin [expr {[info exists ::env(SF_ECO_HOLD_MARGIN)] ? $::env(SF_ECO_HOLD_MARGIN) : 5}]

# The flavours of a master faster than its own, fastest last
proc sf_b_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master match stem flavour]} {
    return {}
  }
  return [lmap faster [dict get {R {L SL} L {SL} SL {}} $flavour] {string cat $stem $faster}]
}

# Swap a cell to a master of the same footprint; fails on anything else
proc sf_b_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  regsub {_(SL|L|R)$} $old "" old_stem
  regsub {_(SL|L|R)$} $master "" new_stem
  if {$old_stem ne $new_stem} {
    error "swap of $name from $old to $master changes more than its flavour"
  }
  # Swapped in the database, whose observer gives the timing graph each corner's own cell. replace_cell
  # with the first of get_lib_cells' matches took another corner's cell, and a swap and its undo then
  # left setup at -464 ps in a trial (run 041).
  set new_master [[ord::get_db] findMaster $master]
  if {$new_master eq "NULL"} {
    error "no cell $master for $name"
  }
  $inst swapMaster $new_master
}

# Hold endpoints short of the round's hold margin, and the worst hold slack (ps). A pin's own slack_min
# property is not used: read before and after a swap, it left the timing graph at -902 ps of setup,
# which the swap's undo did not restore (run 041).
proc sf_b_hold_state {margin} {
  set count [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
  return [list $count [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# 1. Drivers of slow nets
set slew_swaps 0
set slow_left 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $swap_slew} continue
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set faster [sf_b_faster $master]
  if {$faster eq {}} {
    say [format "  slew: %s %.1f ps, driver %s (%s) has no faster flavour" [$net getName] $worst $name $master]
    incr slow_left
    continue
  }
  sf_b_swap $name [lindex $faster end]
  incr slew_swaps
  say [format "  slew: %s %.1f ps, driver %s from %s to %s" [$net getName] $worst $name $master [lindex $faster end]]
}
say "slow nets' drivers swapped to the fastest flavour: $slew_swaps (left to the repairs: $slow_left)"
summary "after the slew swaps"

# 2. Cells on paths short of setup
set setup_target [expr {$swap_setup_margin * 1e-12}]
set tried [dict create]
set trials 0
set kept 0
while {[sta::worst_slack_cmd max] < $setup_target && $trials < 3000} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $swap_setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [sta::get_full_name [$pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $tried $name]} continue
      if {[[$inst getMaster] isBlock] || [sf_b_faster [[$inst getMaster] getName]] eq {}} continue
      set clock_driver 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock_driver 1
        }
      }
      if {$clock_driver} continue
      lappend candidates $name
    }
  }
  set candidates [lsort -unique $candidates]
  if {$candidates eq {}} break
  foreach name $candidates {
    dict set tried $name 1
    set original [[[$block findInst $name] getMaster] getName]
    foreach master [sf_b_faster $original] {
      set wns [sta::worst_slack_cmd max]
      set tns [sta::total_negative_slack_cmd max]
      lassign [sf_b_hold_state $swap_hold_margin] hold_count hold_worst
      sf_b_swap $name $master
      incr trials
      lassign [sf_b_hold_state $swap_hold_margin] hold_count_after hold_worst_after
      set wns_after [sta::worst_slack_cmd max]
      set tns_after [sta::total_negative_slack_cmd max]
      if {$hold_count_after <= $hold_count && $hold_worst_after >= min($hold_worst, $swap_hold_margin) && $wns_after >= $wns && ($tns_after > $tns || $wns_after > $wns)} {
        say [format "  setup: %s from %s to %s, WNS %.1f to %.1f ps, TNS %.1f to %.1f ps" $name $original $master \
          [sta::time_sta_ui $wns] [sta::time_sta_ui $wns_after] [sta::time_sta_ui $tns] [sta::time_sta_ui $tns_after]]
        set original $master
        incr kept
      } else {
        sf_b_swap $name $original
      }
    }
  }
}
say "setup swaps: $kept kept of $trials tried"
summary "after the setup swaps"

# Record every swapped cell under its new flavour, after checking that only flavours changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $sf_eco_cells_before $name]} continue
  lassign [dict get $sf_eco_cells_before $name] master location
  set now [[$inst getMaster] getName]
  if {$master eq $now} continue
  regsub {_(SL|L|R)$} $master "" old_stem
  regsub {_(SL|L|R)$} $now "" new_stem
  if {$old_stem ne $new_stem || $location ne [$inst getLocation]} {
    error "cell $name changed from $master to $now before the repairs"
  }
  dict set sf_eco_cells_before $name [list $now $location]
  incr swapped
}
say "cells swapped in flavour, wires kept: $swapped"
