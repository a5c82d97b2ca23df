# Detailed routing of the ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_placed.odb
set block [ord::get_db_block]
source $::env(SF_SCRIPTS)/route_layers.tcl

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

# Where markers are left, take the wires off every signal net that a marker names and off every
# net of a cell within 2 um of a marker, and route again. The router had stopped at 175 markers
# in the top's north strip after 64 passes on the wires it kept.
set report_name $::env(REPORTS_DIR)/6_eco_drc.rpt
set markers [detailed_route_num_drvs]
for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
  set report [open $report_name]
  set text [read $report]
  close $report
  set ripped [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ripped $name 1
    }
  }
  set reach [ord::microns_to_dbu 2.0]
  set bin [ord::microns_to_dbu 4.0]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
    set inst_box [$inst getBBox]
    dict lappend bins "[expr {[$inst_box xMin] / $bin}] [expr {[$inst_box yMin] / $bin}]" $inst
  }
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
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set ripped [$net getName] 1
            }
          }
        }
      }
    }
  }
  foreach name [dict keys $ripped] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Pass $pass: $markers markers, took the wires off [dict size $ripped] nets"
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
if {![design_is_routed]} {
  error "ECO routing left unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SF_ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
