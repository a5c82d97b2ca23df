# Revision B bank hold cells on setup paths

# The fifth round sized its hold cell on rst_n against a reset_q clock that its session saw 30 ps
# late, and the routed bank then missed setup there by 5.8 ps at SS while hold kept 49.6 ps at FF
# (HB4xp67, 87 ps at SS). On each path short of the setup margin, every hold cell steps down one
# size at a time while the endpoint's hold keeps its margin and no hold miss gets worse.
set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(SF_ECO_SETUP_MARGIN)] ? $::env(SF_ECO_SETUP_MARGIN) : 25}]
set hold_margin [expr {[info exists ::env(SF_ECO_HOLD_MARGIN)] ? $::env(SF_ECO_HOLD_MARGIN) : 20}]
set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}

proc endpoint_slack {pin side} {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay $side] 0] slack]
}

# Collect the hold cells of each short path, reading every path at once
set short {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {![string match HB* [get_property $inst ref_name]]} continue
    lappend cells [get_full_name $inst]
  }
  if {[llength $cells] > 0} {
    lappend short [list [$path_end pin] [lsort -unique $cells]]
  }
}
say "paths short of $setup_margin ps of setup through hold cells: [llength $short]"

# Step each cell down while setup is short
set stepped 0
foreach entry $short {
  lassign $entry pin cells
  foreach name $cells {
    set inst [get_cells $name]
    regexp {^(HB\dxp67)_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] match size flavour
    foreach smaller [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      if {[endpoint_slack $pin max] >= $setup_margin} break
      set kept [get_property $inst ref_name]
      set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell $inst [lindex [get_lib_cells ${smaller}_ASAP7_75t_$flavour] 0]
      if {[endpoint_slack $pin min] < $hold_margin || [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($worst_hold, $hold_margin)} {
        replace_cell $inst [lindex [get_lib_cells $kept] 0]
        break
      }
      incr stepped
      say [format "  %s: %s to %s, setup %.1f ps, hold %.1f ps at %s" $name $kept ${smaller}_ASAP7_75t_$flavour \
        [endpoint_slack $pin max] [endpoint_slack $pin min] [get_full_name $pin]]
    }
  }
}
say "hold cells stepped down: $stepped"

# Put a delay cell ahead of each hold miss that has setup to spare
# The repair left hint_in_valid_q at -1.5 ps of hold (RSZ-0064) while its setup had 119.2 ps at SS.
set hold_spare [expr {[info exists ::env(SF_HOLD_DELAY_SETUP)] ? $::env(SF_HOLD_DELAY_SETUP) : 60.0}]
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  lappend misses [$path_end pin]
}
set delayed 0
foreach pin $misses {
  set setup [endpoint_slack $pin max]
  if {$setup < $hold_spare} {
    say [format "  %s: hold %.1f ps, setup %.1f ps; left to the repair" [get_full_name $pin] [endpoint_slack $pin min] $setup]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  incr delayed
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [[$iterm getNet] getName] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name bank_b_hold_delay_$delayed -net_name bank_b_hold_delay_net_$delayed
  say [format "  %s: HB1xp67 ahead, hold %.1f ps, setup %.1f ps" [get_full_name $pin] [endpoint_slack $pin min] \
    [endpoint_slack $pin max]]
}
say "delay cells ahead of hold misses: $delayed"
