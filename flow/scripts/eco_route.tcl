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

global_connect
set markers [detailed_route_num_drvs]
puts "Detailed route markers after the ECO: $markers"
if {$markers > 0} {
  error "ECO routing left $markers markers"
}
if {![design_is_routed]} {
  error "ECO routing left unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SF_ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
