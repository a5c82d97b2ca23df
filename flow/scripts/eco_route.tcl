# Detailed routing of the ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set block [ord::get_db_block]
source $::env(SF_SCRIPTS)/route_layers.tcl

# A level routed again whole takes a fresh global route of every net, on the flow's settings
if {[info exists ::env(SF_ECO_FULL_GLOBAL)] && $::env(SF_ECO_FULL_GLOBAL)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt \
    -allow_congestion
}

# Give a global route to the nets that have none. The top's clock trim adds its delay cells before
# the ECO opens its incremental global route, so their six nets came without guides and stayed
# unrouted. Reconnecting a pin marks the net for the incremental route.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unguided $net
}
if {[llength $unguided] > 0} {
  global_route -start_incremental
  foreach net $unguided {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  puts "Routed [llength $unguided] nets without guides globally: [lmap net $unguided {$net getName}]"
}

# Take the wires off every signal net where the level asks for it, and route the whole level again
# on its guides. The top's routed wires left the ECO's nets no way past its scan-enable trees and
# the strips' supply vias: 192 markers stayed through 64 passes, and again after wires were taken
# off and cells moved beside them, while the whole top routes clean in about seven minutes.
if {[info exists ::env(SF_ECO_FULL_ROUTE)] && $::env(SF_ECO_FULL_ROUTE)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "Took the wires off all $cleared routed signal nets"
}

# Route, and where the router finds a pin with no access point past the wires left in place
# (DRT-1231), take the wires off every net of that pin's cell and route again
set log_name $::env(LOG_DIR)/6_eco_route.log
for {set round 1} {1} {incr round} {
  set status [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]
  if {!$status} break
  if {$round >= 4 || ![string match "*DRT-1231*" $message]} {
    error "ECO routing stopped: $message"
  }
  set log [open $log_name]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set cleared 0
  foreach {match pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO routing: no cell $inst_name for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "Round $round: DRT-1231 on [expr {[llength $pins] / 2}] pins, took the wires off $cleared nets"
}

# Where markers are left, move the cells beside each marker by a few sites, take the wires off
# their nets and off every signal net that a marker names, and route again. Only the cells beside
# the markers move: every other cell is locked while they are legalized. On the top the router
# had kept 192 markers (spacing to the supply vias in the strips, cut spacing, shorts) for 64
# passes, and taking only the wires off brought the same 192 back, since the blocked pin access
# stays where the cells stand.
set report_name $::env(REPORTS_DIR)/6_eco_drc.rpt
set markers [detailed_route_num_drvs]
for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
  set report [open $report_name]
  set text [read $report]
  close $report
  set ripped [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ripped [$net getName] 1
    }
  }

  # Find the movable cells within 1 um of a marker
  set reach [ord::microns_to_dbu 1.0]
  set bin [ord::microns_to_dbu 4.0]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set inst_box [$inst getBBox]
    dict lappend bins "[expr {[$inst_box xMin] / $bin}] [expr {[$inst_box yMin] / $bin}]" $inst
  }
  set near [dict create]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set bx0 [expr {[ord::microns_to_dbu $x0] - $reach}]
    set by0 [expr {[ord::microns_to_dbu $y0] - $reach}]
    set bx1 [expr {[ord::microns_to_dbu $x1] + $reach}]
    set by1 [expr {[ord::microns_to_dbu $y1] + $reach}]
    for {set gx [expr {$bx0 / $bin - 1}]} {$gx <= $bx1 / $bin} {incr gx} {
      for {set gy [expr {$by0 / $bin - 1}]} {$gy <= $by1 / $bin} {incr gy} {
        if {![dict exists $bins "$gx $gy"]} continue
        foreach inst [dict get $bins "$gx $gy"] {
          set inst_box [$inst getBBox]
          if {[$inst_box xMax] < $bx0 || [$inst_box xMin] > $bx1 || [$inst_box yMax] < $by0 || [$inst_box yMin] > $by1} continue
          dict set near [$inst getName] $inst
        }
      }
    }
  }

  # Shift the cells beside the markers by four sites, alternately east and west, and legalize them with the rest locked
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $near [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [dict create]
  set shift [expr {($pass % 2 ? 4 : -4) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  dict for {name inst} $near {
    lassign [$inst getLocation] x y
    dict set places $name [list $x $y]
    $inst setLocation [expr {$x + $shift}] $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {name inst} $near {
    if {[dict get $places $name] ne [$inst getLocation]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ripped [$net getName] 1
      }
    }
  }
  foreach name [dict keys $ripped] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  global_route -end_incremental
  puts "Pass $pass: $markers markers, moved $moved of [dict size $near] cells beside them, took the wires off [dict size $ripped] nets"

  if {[catch {detailed_route -output_drc $report_name -verbose 1} message]} {
    puts "Pass $pass stopped: $message"
  }
  set markers [detailed_route_num_drvs]
}

global_connect
puts "Detailed route markers after the ECO: $markers"
if {$markers > 0} {
  error "ECO routing left $markers markers"
}
if {![design_is_routed -verbose]} {
  error "ECO routing left unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SF_ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
