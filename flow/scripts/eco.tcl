# Timing and slew ECO on a routed partition
#
# Reads the routed database and its extracted parasitics, repairs what the routed timing shows
# (clock leaf slew, data slew, setup, hold), legalizes only the cells that changed, reroutes the
# nets whose pins changed or moved, and writes 6_1_fill.odb of the ECO variant. The flow's final
# report and GDS steps then run on that variant (make eco-LEVEL).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(SF_ECO_SOURCE)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl


# Read the routed parasitics before the constraints, since the port budgets count from the register
# nearest the mean clock arrival, and without parasitics another register is chosen than sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

# Constraints as the flow uses them: scan enable free, so that shift paths get hold repair
set ::clock_tree_built 1
set sdc_name $::env(SF_SDC)

# Tighten the port budgets where the round asks for it (SF_ECO_PORT_MARGINS, setup and hold in ps).
# A top times its ports from its own registers' mean, while flat timing of the slice takes the
# register nearest the mean of all its registers, which launched scan_in[3] 4.4 ps later at SS and
# pt_in[278] about 9 ps earlier at FF (run 032).
if {[info exists ::env(SF_ECO_PORT_MARGINS)]} {
  lassign $::env(SF_ECO_PORT_MARGINS) port_setup_margin port_hold_margin
  set source [open $sdc_name]
  set text [read $source]
  close $source
  set tightened {}
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
      if {[regexp {^(.*\s-max\s+)([0-9.]+)(\s.*)$} $line match head value tail]} {
        set line "$head[expr {$value + $port_setup_margin}]$tail"
        incr count
      } elseif {[regexp {^(.*\s-min\s+)(-?[0-9.]+)(\s.*)$} $line match head value tail]} {
        set line "$head[expr {$value - $port_hold_margin}]$tail"
        incr count
      }
    }
    lappend tightened $line
  }
  set sdc_name $::env(RESULTS_DIR)/6_eco_ports.sdc
  set target [open $sdc_name w]
  puts $target [join $tightened "\n"]
  close $target
  puts "Port budgets tightened by $port_setup_margin ps (setup) and $port_hold_margin ps (hold) on $count lines"
}
read_sdc $sdc_name
set_propagated_clock [all_clocks]

set report_name $::env(REPORTS_DIR)/6_eco.txt
set report [open $report_name w]
proc say {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

proc summary {label} {
  say [format "%s: setup WNS %.1f ps TNS %.1f ps (%d endpoints), hold WNS %.1f ps (%d endpoints)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}

# Largest transition at a pin over the loaded corners, in the constraints' unit (ps)
proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

# Place of a load in database units. A partition's origin lies at its corner, hundreds of microns from
# most of its pins, and the load splits of run 031 put bank 0's cfg_policy[0] buffer there: 16 fF of
# wire and 145 ps at the pin. Where the level asks for it (SF_ECO_PIN_PLACES), a pin of a partition
# is placed at its own shapes.
proc iterm_location {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::env(SF_ECO_PIN_PLACES)] && $::env(SF_ECO_PIN_PLACES) && [[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$inst getLocation]
}

summary "routed"

# Where the level asks for it, every net that the ECO adds or changes is estimated from placement,
# while the others keep their extracted parasitics. Without it the new nets carry no wire at all:
# the top's first round strung hold cells along 130 um port wires that it saw as free, read
# +69.0 ps of setup, and sign-off then read -259.7 ps on them (run 025).
if {[info exists ::env(SF_ECO_ESTIMATE_NEW)] && $::env(SF_ECO_ESTIMATE_NEW)} {
  est::set_parasitics_src placement
  say "new and changed nets: estimated from placement"
}

# Remember every cell's master and place, to find what the repairs touch. The clock and preparation
# scripts below are sourced at this scope, so the name is the ECO's own: the top's feed trim once set a
# variable `before` over it, and every cell of its rounds then counted as new (run 036).
set sf_eco_cells_before [dict create]
foreach inst [$block getInsts] {
  dict set sf_eco_cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the incremental global route before any cell is added, so that every new net gets a guide.
# The top's clock trim had come first, and its six nets were left without guides and unrouted.
# A level may skip the incremental route and take a fresh global route of every net instead
# (SF_ECO_FULL_GLOBAL). On the top the incremental route spends over 30 minutes in maze routing, but
# a fresh route of the top after its first round ended with 3,130 overflows in the channels beside
# banks 2 and 3, so the top keeps the incremental route.
set full_global [expr {[info exists ::env(SF_ECO_FULL_GLOBAL)] && $::env(SF_ECO_FULL_GLOBAL)}]
remove_fillers
if {!$full_global} {
  source $::env(SF_SCRIPTS)/route_layers.tcl
  global_route -start_incremental
}

# Trim the level's clock tree on the routed parasitics, where the level has a script for it. Nets
# that lose a cell are listed in ::sf_eco_extra_nets for rerouting.
set ::sf_eco_extra_nets {}
if {[info exists ::env(SF_ECO_CLOCK_SCRIPT)]} {
  source $::env(SF_SCRIPTS)/$::env(SF_ECO_CLOCK_SCRIPT)
  summary "clock trimmed"
}


# Level-specific preparation on the routed parasitics, ahead of the repairs
if {[info exists ::env(SF_ECO_PRE_SCRIPT)]} {
  source $::env(SF_SCRIPTS)/$::env(SF_ECO_PRE_SCRIPT)
  summary "prepared"
}

# Clock leaf slew. Sign-off bounds the register clock pins' transition at the typical corner;
# the flow loads the slow and fast corners only, so the bound is applied at the slow corner with
# the ratio between the corners' transitions taken as 1 (a safe side: slow transitions are longer).
set clock_slew_limit [expr {[info exists ::env(SF_ECO_CLOCK_SLEW)] ? $::env(SF_ECO_CLOCK_SLEW) : 70.0}]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![string match "ICG*" [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] ne "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [pin_slew $pin]
    if {$slew > $clock_slew_limit} {
      dict lappend leaf_nets [$net getName] [list [$inst getName] [format %.1f $slew]]
    }
  }
}
say "clock leaf nets with a register clock pin over $clock_slew_limit ps: [dict size $leaf_nets]"
if {[info exists ::env(SF_ECO_DRY)] && $::env(SF_ECO_DRY)} {
  dict for {net_name sinks} $leaf_nets {
    say "  $net_name: [lrange $sinks 0 5]"
  }
  report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/6_eco_dry.txt
  report_check_types -max_slew -violators >> $::env(REPORTS_DIR)/6_eco_dry.txt
  close $report
  exit
}

# Split each such net: a buffer halfway between the driver and the slow sinks drives those sinks,
# because these leaves end in a long wire (their drivers are already the largest buffers)
set clock_buffer [expr {[info exists ::env(SF_ECO_CLOCK_BUFFER)] ? $::env(SF_ECO_CLOCK_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
set changed_insts {}
set split 0
dict for {net_name sinks} $leaf_nets {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    say "  $net_name: no driving cell; left as it is"
    continue
  }
  set load_pins {}
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sink_inst [$block findInst [lindex $sink 0]]
    lappend load_pins [sta::find_pin [lindex $sink 0]/CLK]
    lassign [$sink_inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  lassign [$driver getLocation] driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]
  incr split
  say "  $net_name: driver [$driver getName] [[$driver getMaster] getName], $count slow sinks; $clock_buffer at ($x, $y)"
  insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins $load_pins -location [list $x $y] \
    -buffer_name eco_clock_split_$split -net_name eco_clock_split_net_$split
}

# Give a group of loads of a net a buffer at its centre, and split the group in two along its longer
# side first while its loads spread over more than the span: a buffer at the centre of four banks'
# pins drove 72 fF across the die with 1,057 ps of slew at the farthest (cfg_policy[1], run 031)
proc split_load_group {net_name iterms span buffer_cell prefix} {
  global load_split
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend points [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr load_split
  set pins [lmap iterm $iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  say "  $net_name: [llength $iterms] loads over [format %.0f [expr {$width + $height}]] um; $buffer_cell at ([format %.1f $x], [format %.1f $y])"
  insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins -location [list $x $y] \
    -buffer_name ${prefix}_$load_split -net_name ${prefix}_net_$load_split
  if {[llength $iterms] < 2 || $width + $height <= $span} {
    return
  }
  set new_net [[[lindex $iterms 0] getNet] getName]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  split_load_group $new_net [lrange $sorted 0 [expr {$half - 1}]] $span $buffer_cell $prefix
  split_load_group $new_net [lrange $sorted $half end] $span $buffer_cell $prefix
}

# Data load slew. The resizer judges a net's slew at its driver, while on M2 and M3 a net of 60 um
# reaches its far loads several hundred picoseconds later (746 ps at a retiming group's scan
# enable after the top's full reroute, run 030). Where the level asks for it (SF_ECO_LOAD_SLEW, ps),
# a buffer at the slow loads' centre drives them.
if {[info exists ::env(SF_ECO_LOAD_SLEW)]} {
  set load_slew_limit $::env(SF_ECO_LOAD_SLEW)
  set slow_loads [dict create]
  set slow_drivers [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    set loads {}
    set driver_slow 0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[$iterm isOutputSignal]} {
        set driver_slow [expr {[pin_slew $pin] > $load_slew_limit}]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm [expr {[pin_slew $pin] > $load_slew_limit}]]
      }
    }
    foreach load $loads {
      if {$driver_slow || [lindex $load 1]} {
        dict lappend slow_loads [$net getName] [lindex $load 0]
      }
    }
    if {$driver_slow} {
      dict set slow_drivers [$net getName] 1
    }
  }
  say "nets with a load over $load_slew_limit ps: [dict size $slow_loads]"
  set load_buffer [expr {[info exists ::env(SF_ECO_LOAD_BUFFER)] ? $::env(SF_ECO_LOAD_BUFFER) : "BUFx4f_ASAP7_75t_L"}]
  set load_split 0
  dict for {net_name iterms} $slow_loads {
    set load_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lappend load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [iterm_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    # The buffer goes halfway from the driver to the slow loads' centre, or to that centre itself where
    # the level asks for it (SF_ECO_LOAD_AT_CENTRE) and the driver is not slow. Put at the centre of a
    # single far load, the buffer's own input kept the long wire: 406.8 ps at eco_load_split_26123/A
    # (run 031).
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$sum_x / [llength $iterms] / double($dbu)}]
    set y [expr {$sum_y / [llength $iterms] / double($dbu)}]
    set at_centre [expr {[info exists ::env(SF_ECO_LOAD_AT_CENTRE)] && $::env(SF_ECO_LOAD_AT_CENTRE)}]
    if {[dict exists $slow_drivers $net_name] || !$at_centre} {
      lassign [[[[$block findNet $net_name] getFirstOutput] getInst] getLocation] driver_x driver_y
      set x [expr {($x + $driver_x / double($dbu)) / 2.0}]
      set y [expr {($y + $driver_y / double($dbu)) / 2.0}]
    }
    # Where the level gives a span (SF_ECO_LOAD_SPAN, um), a net whose slow loads lie further than
    # that from the driver gets a chain of buffers at equal steps from the loads' centre back to the
    # driver: one buffer halfway still left 400 ps at the end of cfg_policy[1]'s 130 um (run 031)
    # Loads spread over more than the span are split into groups first (split_load_group)
    if {[info exists ::env(SF_ECO_LOAD_SPAN)] && [llength $iterms] > 1} {
      set load_xs [lmap iterm $iterms {lindex [iterm_location $iterm] 0}]
      set load_ys [lmap iterm $iterms {lindex [iterm_location $iterm] 1}]
      set spread [expr {([tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs] + \
        [tcl::mathfunc::max {*}$load_ys] - [tcl::mathfunc::min {*}$load_ys]) / double($dbu)}]
      if {$spread > $::env(SF_ECO_LOAD_SPAN)} {
        split_load_group $net_name $iterms $::env(SF_ECO_LOAD_SPAN) $load_buffer eco_load_group
        continue
      }
    }
    set chain 1
    lassign [[[[$block findNet $net_name] getFirstOutput] getInst] getLocation] driver_x driver_y
    set driver_x [expr {$driver_x / double($dbu)}]
    set driver_y [expr {$driver_y / double($dbu)}]
    set centre_x [expr {$sum_x / [llength $iterms] / double($dbu)}]
    set centre_y [expr {$sum_y / [llength $iterms] / double($dbu)}]
    set length [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {[info exists ::env(SF_ECO_LOAD_SPAN)] && $length > $::env(SF_ECO_LOAD_SPAN)} {
      set chain [expr {int(ceil($length / $::env(SF_ECO_LOAD_SPAN))) - 1}]
    }
    if {$chain > 1} {
      set far_iterm [lindex $iterms 0]
      for {set step $chain} {$step >= 1} {incr step -1} {
        set x [expr {$driver_x + ($centre_x - $driver_x) * $step / double($chain + 1)}]
        set y [expr {$driver_y + ($centre_y - $driver_y) * $step / double($chain + 1)}]
        incr load_split
        say "  $net_name: [llength $iterms] slow loads [format %.0f $length] um away; $load_buffer $step of $chain at ([format %.1f $x], [format %.1f $y])"
        insert_buffer -buffer_cell $load_buffer -net $net_name -load_pins $load_pins -location [list $x $y] \
          -buffer_name eco_load_split_$load_split -net_name eco_load_split_net_$load_split
        # The next buffer drives the one just put in, which now drives the far loads' net
        set far_iterm [[[$far_iterm getNet] getFirstOutput] getInst]
        set far_iterm [$far_iterm findITerm A]
        set load_pins [list [sta::find_pin [[$far_iterm getInst] getName]/A]]
      }
      continue
    }
    incr load_split
    say "  $net_name: [llength $iterms] slow loads; $load_buffer at ([format %.1f $x], [format %.1f $y])"
    insert_buffer -buffer_cell $load_buffer -net $net_name -load_pins $load_pins -location [list $x $y] \
      -buffer_name eco_load_split_$load_split -net_name eco_load_split_net_$load_split
  }
}

# Partition pin slew. A partition's timing view takes its inputs' setup arcs with a given edge
# (flow/scripts/timing_model.tcl), so every partition input that is slower gets a buffer just
# outside the partition, beside the pin (SF_ECO_PIN_SLEW, ps).
if {[info exists ::env(SF_ECO_PIN_SLEW)]} {
  set pin_slew_limit $::env(SF_ECO_PIN_SLEW)
  set pin_buffer [expr {[info exists ::env(SF_ECO_LOAD_BUFFER)] ? $::env(SF_ECO_LOAD_BUFFER) : "BUFx4f_ASAP7_75t_L"}]
  set dbu [$block getDbUnitsPerMicron]
  set slow_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} continue
      set slew [pin_slew $pin]
      if {$slew > $pin_slew_limit} {
        lappend slow_pins [list $iterm $pin $slew]
      }
    }
  }
  say "partition inputs over $pin_slew_limit ps: [llength $slow_pins]"
  set pin_split 0
  foreach entry $slow_pins {
    lassign $entry iterm pin slew
    set inst [$iterm getInst]
    set outline [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

    # Step 2 um out of the partition across its nearest edge
    set edges [list \
      [list [expr {$x - [$outline xMin] / double($dbu)}] [expr {[$outline xMin] / double($dbu) - 2.0}] $y] \
      [list [expr {[$outline xMax] / double($dbu) - $x}] [expr {[$outline xMax] / double($dbu) + 2.0}] $y] \
      [list [expr {$y - [$outline yMin] / double($dbu)}] $x [expr {[$outline yMin] / double($dbu) - 2.0}]] \
      [list [expr {[$outline yMax] / double($dbu) - $y}] $x [expr {[$outline yMax] / double($dbu) + 2.0}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    incr pin_split
    set net_name [[$iterm getNet] getName]
    say [format "  %s/%s: %.1f ps; %s at (%.1f, %.1f)" [$inst getName] [[$iterm getMTerm] getName] $slew $pin_buffer $x $y]
    insert_buffer -buffer_cell $pin_buffer -net $net_name -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_pin_buffer_$pin_split -net_name eco_pin_buffer_net_$pin_split
  }
}

# Repair on the routed parasitics
summary "before repair"

# The flow's stages each set the cells that repairs may not use, and a script run on its own sets
# none. Without it the bank's rounds took the delay cell HB1xp67 as a slew buffer: one drove 18 fF of
# routed wire with 330 ps of slew and left -7.1 ps of setup (run 030). The earlier rounds of run 030
# ran without it, and keep that so that make repeats them; each later round sets SF_ECO_DONT_USE.
# It is set here, after the clock trim and the level's preparation, which name their cells.
if {[info exists ::env(SF_ECO_DONT_USE)] && $::env(SF_ECO_DONT_USE)} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Margins cover the rerouted nets, which come out longer than the estimate that the repair sees:
# with 10 ps and 10% the bank read -3.7 ps of setup and 2 slew pins at sign-off
set slew_margin [expr {[info exists ::env(SF_ECO_SLEW_MARGIN)] ? $::env(SF_ECO_SLEW_MARGIN) : 25}]
set cap_margin [expr {[info exists ::env(SF_ECO_CAP_MARGIN)] ? $::env(SF_ECO_CAP_MARGIN) : 10}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# A level may leave out the setup repair (SF_ECO_REPAIRS), as the top's last round does, which
# mends only what its full reroute left
set repairs [expr {[info exists ::env(SF_ECO_REPAIRS)] ? $::env(SF_ECO_REPAIRS) : "setup hold"}]
if {"setup" in $repairs} {
  set setup_margin [expr {[info exists ::env(SF_ECO_SETUP_MARGIN)] ? $::env(SF_ECO_SETUP_MARGIN) : 25}]
  # Extra setup-repair flags where the level gives them: the top keeps its port buffers
  # (-skip_buffer_removal), since a removed one left scan_out[10] on a register's output (run 025)
  set setup_args [expr {[info exists ::env(SF_ECO_SETUP_ARGS)] ? $::env(SF_ECO_SETUP_ARGS) : ""}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_args
}
if {"hold" in $repairs} {
  unset_dont_use [get_lib_cells $::env(SF_HOLD_CELLS)]
  set hold_margin [expr {[info exists ::env(SF_ECO_HOLD_MARGIN)] ? $::env(SF_ECO_HOLD_MARGIN) : 20}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
    puts $::errorInfo
    error "hold repair stopped: $message"
  }
}
summary "after repair"

# Legalize only the new and changed cells: lock the rest in place
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sf_eco_cells_before $name] && [lindex [dict get $sf_eco_cells_before $name] 0] eq [[$inst getMaster] getName]
      && [lsearch -exact $changed_insts $name] < 0} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute: every net on a new, resized or moved cell, and on the cells beside it, whose
# pins the router may otherwise find no access to past the old wires (DRT-1231)
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [expr {![dict exists $sf_eco_cells_before $name]}]
  if {!$new} {
    lassign [dict get $sf_eco_cells_before $name] master location
    set new [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {$new && ![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
set reach_x [ord::microns_to_dbu 0.6]
set reach_y [ord::microns_to_dbu 0.3]
set bin [ord::microns_to_dbu 2.0]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
}
set touched [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  set neighbours [list $inst]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {[$box xMin] / $bin + $dx}] [expr {[$box yMin] / $bin + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach other [dict get $bins $key] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
          lappend neighbours $other
        }
      }
    }
  }
  # A neighbour's clock net keeps its wires: rerouted beside a second round's cells, a pass-through
  # group's leaf came out 20 ps later and its inputs missed hold by 34 ps (run 030)
  foreach neighbour $neighbours {
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {$neighbour ne $inst && [$net getSigType] eq "CLOCK"} continue
      dict set touched [$net getName] 1
    }
  }
}
foreach net_name $::sf_eco_extra_nets {
  dict set touched $net_name 1
}
say "changed cells: [llength $changed], nets to reroute: [dict size $touched]"
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Fill the rows again before the router, as the flow does
filler_placement $::env(FILL_CELLS)
global_connect
# A level may bound the incremental route's overflow iterations (SF_ECO_GRT_ITERATIONS) and leave what
# overflow remains to the detailed router
set grt_args {}
if {[info exists ::env(SF_ECO_GRT_ITERATIONS)]} {
  set grt_args [list -congestion_iterations $::env(SF_ECO_GRT_ITERATIONS) -allow_congestion]
}
if {!$full_global} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt {*}$grt_args
}
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
close $report
