# Partition views for the top level

source $::env(SCRIPTS_DIR)/util.tcl

# Read one corner's cells and macros. With several corners in one session, every view gets the slow clock-to-output.
set corner $::env(SF_VIEW_CORNER)
set cell_libraries [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($cell_libraries) $::env(SF_MACRO_LIBS)] {
  read_liberty $library
}

# Load the partition at the chosen stage
set database $::env(SF_VIEW_DB)
set design $::env(DESIGN_NAME)
puts "Writing the $corner views of $design from $database"
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints without the port drivers, because write_timing_model would count the clock
# port's driving cell into every arc. Scan enable stays free, so that the view also serves the shift mode.
# The derates are held back until the timing model is written (see below).
set ::env(SF_SCAN_FREE) 1
set source_sdc [open $::env(SF_SDC)]
file mkdir $::env(OBJECTS_DIR)
set view_sdc_name $::env(OBJECTS_DIR)/views_$corner.sdc
set view_sdc [open $view_sdc_name w]
set derate_lines {}
foreach line [split [read $source_sdc] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  if {[string match "set_timing_derate *" [string trim $line]]} {
    lappend derate_lines [string trim $line]
    continue
  }
  puts $view_sdc $line
}
close $source_sdc
close $view_sdc
read_sdc $view_sdc_name

# Time the database as it stands: the routed parasitics if there are any, else placement estimates
set stage [file rootname [file tail $database]]
set parasitics [file rootname $database].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The insertion below is taken with the clock edge that the top delivers at the pin (SF_VIEW_CLOCK_SLEW, ps).
# With an ideal edge the bank read 300.3 ps at the slow corner, and 310.7 ps with the top's 34 ps, so a top
# balanced to the ideal figure clocked the partitions' registers late.
if {[info exists ::env(SF_VIEW_CLOCK_SLEW)]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {$port ne ""} {
        set_input_transition $::env(SF_VIEW_CLOCK_SLEW) $port
      }
    }
  }
}

# Write the timing model before the derates are applied (flow/scripts/timing_model.tcl)
source $::env(SF_SCRIPTS)/timing_model.tcl
file mkdir $::env(SF_VIEWS_DIR)
sf_write_timing_model $design $corner ${design}_$corner $::env(SF_VIEWS_DIR)/${design}_$corner.lib $derate_lines

# The derates, for the register arrivals below, which the top's trim compares with its own registers'
foreach line $derate_lines {
  eval $line
}
sta::delays_invalid

# Record the mean register clock arrival from the clock pin, which the top's tree delivers the pin early by
set total 0.0
set count 0
set earliest ""
set latest ""
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  set arrival [sta::time_sta_ui [$path arrival]]
  set total [expr {$total + $arrival}]
  incr count

  # Leave the macros out of the range, as the clock report does: their clock leads the registers'
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
  set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
  set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
}
if {$count == 0} {
  error "no register clock pin of $design has a clock arrival"
}
file mkdir $::env(SF_VIEWS_DIR)
set insertion [open $::env(SF_VIEWS_DIR)/${design}_${corner}_insertion.txt w]
puts $insertion [format "%.1f" [expr {$total / $count}]]
close $insertion

# Record the register count and the least, mean and largest arrival, which the top's clock trim
# centres in the slice's window
set arrivals [open $::env(SF_VIEWS_DIR)/${design}_${corner}_arrivals.txt w]
puts $arrivals [format "%d %.1f %.1f %.1f" $count $earliest [expr {$total / $count}] $latest]
close $arrivals
puts [format "Mean register clock arrival of %s at the %s corner: %.1f ps over %d registers" $design $corner \
  [expr {$total / $count}] $count]

if {$corner eq "slow"} {
  # Obstruct the whole outline on every layer that the partition routes or powers. Left to itself the abstract
  # covers only the extent of the shapes, which at placement ends at the core, and the top's router then takes
  # tracks in the margin that the partition's own router fills later.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set outline [$block getDieArea]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    odb::dbObstruction_create $block $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
  puts "Obstructed the outline of $design up to [[$tech findRoutingLayer $top_level] getName]"
  write_abstract_lef -bloat_occupied_layers $::env(SF_VIEWS_DIR)/$design.lef
}
puts "Wrote $::env(SF_VIEWS_DIR)/${design}_$corner.lib"
