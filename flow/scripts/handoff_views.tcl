# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set level $::env(SF_HANDOFF_LEVEL)
set database $::env(SF_HANDOFF_DB)
set out $::env(SF_HANDOFF_DIR)/$level
set step $::env(SF_HANDOFF_STEP)
set spef $out/$level.spef

# Work in the session's own folder, since extraction leaves a capacitance file in the current directory
file mkdir $::env(OBJECTS_DIR) $out
cd $::env(OBJECTS_DIR)

# Choose the corner. The layout step needs cells only to tell the physical ones apart, and the constraints
# are resolved at the slow corner, where setup is signed off.
switch $step {
  layout { set corner typ }
  model { set corner $::env(SF_HANDOFF_CORNER) }
  constraints { set corner slow }
  default { error "unknown hand-off step $step" }
}

# Read one corner's cells, the macros and the partitions' models of that corner. With several corners in one
# session, every view gets the slow clock-to-output.
set cell_libraries [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set libraries [concat $::env($cell_libraries) $::env(SF_MACRO_LIBS)]
foreach part [env_var_or_empty SF_HANDOFF_PARTS] {
  lappend libraries $::env(SF_HANDOFF_DIR)/$part/${part}_$corner.lib
}
foreach library $libraries {
  read_liberty $library
}

# Load the final database
puts "Handing off $level ($design) from $database, step $step, $corner corner"
read_db $database

if {$step eq "layout"} {
  # Write the netlists and the abstract ahead of extraction, which drops the router's patches
  write_verilog -remove_cells [find_physical_only_masters] $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_power.v
  puts "Wrote $out/$level.v and $out/${level}_power.v"

  # Obstruct the whole outline on every layer that the level routes or powers, as the partitions' views for the
  # top do. An abstract from the shapes alone leaves tracks in the margin that the level's own wiring may use.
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
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "Wrote $out/$level.lef"

  # Extract with the platform's rules. They hold one process model, so this one SPEF serves every corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $design.totCap
  puts "Wrote $spef"
}

if {$step eq "model"} {
  # Read the functional constraints without the port drivers, because write_timing_model would count the clock
  # port's driving cell into every arc. Scan enable stays free, so that the model also serves the shift mode.
  set ::env(SF_SCAN_FREE) 1
  set source_sdc [open $::env(SF_HANDOFF_SDC)_func.sdc]
  set model_sdc_name $::env(OBJECTS_DIR)/model_$corner.sdc
  set model_sdc [open $model_sdc_name w]
  # The derates are held back: the model is written without them (flow/scripts/timing_model.tcl)
  set derate_lines {}
  foreach line [split [read $source_sdc] "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    if {[string match "set_timing_derate *" [string trim $line]]} {
      lappend derate_lines [string trim $line]
      continue
    }
    puts $model_sdc $line
  }
  close $source_sdc
  close $model_sdc
  read_sdc $model_sdc_name

  # Time the level on its own extraction with its clock tree as routed
  read_spef $spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # Write the timing model without derates, the fast one with its outputs' early arrivals. (Written on a graph
  # timed with the derates, the bank's clock-to-output arcs had carried them, 27 ps over the model written
  # without: an integration that applies its own derates would count them twice.)
  source $::env(SF_SCRIPTS)/timing_model.tcl
  sf_write_timing_model $design $corner ${level}_$corner $out/${level}_$corner.lib $derate_lines
  puts "Wrote $out/${level}_$corner.lib"
}

if {$step eq "constraints"} {
  # Read one mode's constraints as sign-off does, scan enable held, and write them out resolved. The port
  # budgets then name their reference register, and the file reads without the sign-off helpers.
  set mode $::env(SF_HANDOFF_MODE)
  unset -nocomplain ::env(SF_SCAN_FREE)
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $::env(SF_HANDOFF_SDC)_$mode.sdc
  write_sdc -no_timestamp $out/${level}_$mode.sdc
  puts "Wrote $out/${level}_$mode.sdc"
}
