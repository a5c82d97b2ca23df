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

# Read the routed parasitics into each corner before the constraints. The port budgets count from the
# register nearest the mean clock arrival, and chosen without parasitics that register came 14 ps
# off sign-off's, which hid input hold misses of -12.6 ps at SS.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)
set_propagated_clock [all_clocks]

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

# Named swaps first, where the round lists them (SF_ECO_VT_CELLS, "cell:flavour" with flavour SL, L or R),
# clock buffers included: revision B's bank of run 032 left four port registers 0.5 ps outside the
# port-skew bound at FF behind two clock delay buffers, which the slack-driven swaps below never touch.
if {[info exists ::env(SF_ECO_VT_CELLS)]} {
  foreach entry $::env(SF_ECO_VT_CELLS) {
    if {![regexp {^([^:]+):(SL|L|R)$} $entry match name flavour]} {
      error "SF_ECO_VT_CELLS entry '$entry' is not cell:flavour"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "SF_ECO_VT_CELLS names no cell $name"
    }
    set original [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $original match stem]} {
      error "cell $name ($original) has no flavour to swap"
    }
    set lib_cell [lindex [get_lib_cells */$stem$flavour] 0]
    if {$lib_cell eq ""} {
      error "no library cell $stem$flavour for $name"
    }
    replace_cell [get_cells $name] $lib_cell
    puts "named swap: $name from $original to $stem$flavour"
  }
  summary "after the named swaps"
}

# Swap one cell at a time to a faster flavour of the same cell, on the paths short of setup, and
# keep a swap only where total negative slack improves and hold keeps its margin. The resizer's own
# swap with -match_cell_footprint also traded hold cells (HB4xp67) for buffers of the same size,
# whose pins lie elsewhere, which left 110 nets open and hold at -18 ps at sign-off.
set setup_margin [expr {[info exists ::env(SF_ECO_SETUP_MARGIN)] ? $::env(SF_ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(SF_ECO_HOLD_MARGIN)] ? $::env(SF_ECO_HOLD_MARGIN) : 3}]
proc flavours {master} {
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master match stem flavour
  set faster [dict get {R {L SL} L {SL} SL {}} $flavour]
  return [lmap flavour $faster {string cat $stem $flavour}]
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set tried [dict create]
set trials 0
set kept 0
set setup_target [expr {$setup_margin * 1e-12}]
set hold_target [expr {$hold_margin * 1e-12}]
while {[sta::worst_slack_cmd max] < $setup_target && $trials < 2000} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [sta::get_full_name [$pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $tried $name]} continue
      if {![regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]] || [drives_clock $inst]} continue
      lappend candidates $name
    }
  }
  set candidates [lsort -unique $candidates]
  if {$candidates eq {}} break
  foreach name $candidates {
    dict set tried $name 1
    set original [[[$block findInst $name] getMaster] getName]
    foreach master [flavours $original] {
      set tns [sta::total_negative_slack_cmd max]
      set wns [sta::worst_slack_cmd max]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr trials
      if {[sta::worst_slack_cmd min] >= $hold_target && [sta::worst_slack_cmd max] >= $wns
          && ([sta::total_negative_slack_cmd max] > $tns || [sta::worst_slack_cmd max] > $wns)} {
        set original $master
        incr kept
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
      }
    }
  }
  summary "after $trials trials"
}
puts "Tried $trials swaps and kept $kept"
summary "after the swaps"

if {[sta::worst_slack_cmd min] < 0} {
  puts "Warning: hold misses remain after the swaps"
}

# Hold the result to swaps alone: no cell added, removed or moved, and no cell but its flavour changed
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
    set new [[$inst getMaster] getName]
    regsub {_(SL|L|R)$} $master "" old_stem
    regsub {_(SL|L|R)$} $new "" new_stem
    if {$old_stem ne $new_stem} {
      error "the swap changed $name from $master to $new, not only its flavour"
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
