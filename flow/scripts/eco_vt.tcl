# Threshold-voltage ECO on a routed partition

# Swaps cells between threshold-voltage flavours of the same footprint only, so that no cell moves
# and every wire stays as routed, and writes 6_1_fill.odb of the ECO variant. The front end's
# incremental routes of run 023 stopped on pins without access (DRT-1231) round after round, while
# its routed setup missed by 24 ps on 18 endpoints.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(SF_ECO_SOURCE)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints as the flow uses them, and the routed parasitics in each corner
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

# Report setup and hold
proc summary {label} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps (%d endpoints), hold WNS %.1f ps (%d endpoints)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}
summary "routed"

# Remember each cell's master and box
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start the global router's incremental mode, which the resizer reports its swaps to; it
# crashed in addDirtyNet without it. The routed wires are kept, since no net is routed again.
source $::env(SF_SCRIPTS)/route_layers.tcl
global_route -start_incremental

# Swap flavours on the failing paths
set setup_margin [expr {[info exists ::env(SF_ECO_SETUP_MARGIN)] ? $::env(SF_ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(SF_ECO_HOLD_MARGIN)] ? $::env(SF_ECO_HOLD_MARGIN) : 3}]
proc swap_setup {margin} {
  repair_timing -setup -setup_margin $margin -match_cell_footprint -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_size_down -repair_tns 100 -verbose
}
swap_setup $setup_margin
summary "after the swap"

# Undo the swaps on paths that now miss hold, keep those cells as they were, and swap again.
# A faster flavour on a path shared by a setup and a hold endpoint took hold from +7.3 to -13.0 ps
# in the first try, since the swap does not look at hold.
set kept {}
for {set round 1} {$round <= 4} {incr round} {
  set reverted 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 1000 -endpoint_path_count 10] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {![dict exists $before $name]} continue
      set master [lindex [dict get $before $name] 0]
      if {$master eq [[$inst getMaster] getName]} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      set_dont_touch [get_cells $name]
      lappend kept $name
      incr reverted
    }
  }
  if {$reverted == 0} break
  puts "Round $round: undid $reverted swaps on paths within $hold_margin ps of hold"
  swap_setup $setup_margin
  summary "after round $round"
}
# Try the faster flavours one cell at a time on paths still short of setup, and keep a swap only
# where total negative slack improves and hold keeps its margin. After the undo above, two input
# paths of the front end share their cells with hold paths of the same ports.
proc flavours {master} {
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master match stem flavour
  set faster [dict get {R {L SL} L {SL} SL {}} $flavour]
  return [lmap flavour $faster {string cat $stem $flavour}]
}
set tried [dict create]
set trials 0
set kept_trials 0
while {[sta::worst_slack_cmd max] < 0 && $trials < 400} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $tried $name] || ![dict exists $before $name]} continue
      if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]} continue
      if {[$inst isDoNotTouch]} {
        unset_dont_touch $cell
      }
      lappend candidates $name
    }
  }
  set candidates [lsort -unique $candidates]
  if {$candidates eq {}} break
  foreach name $candidates {
    dict set tried $name 1
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    foreach master [flavours $original] {
      set tns [sta::total_negative_slack_cmd max]
      set wns [sta::worst_slack_cmd max]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr trials
      if {[sta::worst_slack_cmd min] >= $hold_margin * 1e-12 && [sta::total_negative_slack_cmd max] > $tns
          && [sta::worst_slack_cmd max] >= $wns} {
        set original $master
        incr kept_trials
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
      }
    }
  }
}
puts "Tried $trials single swaps and kept $kept_trials"
summary "after the single swaps"
if {[sta::worst_slack_cmd min] < 0} {
  puts "Warning: hold misses remain after the swaps"
}
foreach name $kept {
  unset_dont_touch [get_cells $name]
}

# Hold the result to swaps alone: no cell added, removed or moved, and no footprint changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the swap added cell $name"
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    error "the swap moved cell $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    set old [[ord::get_db] findMaster $master]
    set new [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "the swap changed the footprint of $name from $master to [$new getName]"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the swap removed cells"
}
puts "Swapped the flavour of $swapped cells; no cell moved and no wire changed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
