# Placement gate

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SF_GATE_ODB)

set failures 0
proc fail {text} {
  global failures
  puts "GATE FAIL: $text"
  incr failures
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Apply a planted fault when a bad input is asked for
if {[info exists ::env(SF_GATE_EDIT)] && $::env(SF_GATE_EDIT) ne ""} {
  puts "gate: applying $::env(SF_GATE_EDIT)"
  source $::env(SF_GATE_EDIT)
}

# Read the constraints as the flow does and catch every name that matches nothing
puts "gate: reading constraints"
utl::teeStringBegin
foreach sdc $::env(SF_GATE_SDC) {
  read_sdc $sdc
}
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches no|no matching} $line]} {
    fail "constraint matches nothing: [string trim $line]"
  }
}

# Find endpoints with no constraint. Scan-enable pins are left out, because every
# sign-off mode holds scan_en by case analysis and none times it.
puts "gate: looking for unconstrained endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
set scan_enables 0
set unconstrained 0
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*unconstrained endpoints." $line]} continue
  if {[string match */SE $line]} {
    incr scan_enables
    continue
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    fail "unconstrained endpoint $line"
  }
}
if {$unconstrained > 10} {
  fail "[expr {$unconstrained - 10}] more unconstrained endpoints"
}
puts "gate: $scan_enables scan-enable pins left untimed, as in every mode"

# Hold every macro inside the core, on the grid, placed and apart
puts "gate: checking macros"
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "gate: [llength $macros] macros checked"

# Check that every standard cell is legally placed
puts "gate: checking placement"
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# Connect every supply pin to a supply net
puts "gate: checking supply pins"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "supply net [$net getName]: $message"
  }
}

if {$failures > 0} {
  puts "gate: $failures failures"
  exit 1
}
puts "gate: pass"
