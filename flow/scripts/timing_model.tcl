# Timing model of a partition, shared by its views for the top (flow/scripts/write_views.tcl) and its
# hand-off views (flow/scripts/handoff_views.tcl)
#
# The model is written before any derate is applied. A top's constraints derate cell and net delays,
# and so a model's delay arcs, so a model written with them carries them twice: the fast model's
# clock-to-output at the bank's snp_data[82] read 245.7 ps, the top's early derate made it 233.2 ps,
# and the top's sign-off met hold there by 9.1 ps where flat timing missed by 17.4 ps (run 030). Here,
# derates set or unset after a first timing update did not reach write_timing_model's arcs, so the
# caller reads its constraints without derates and applies them only once the model is written.
#
# A Liberty arc has one table for both analyses, and the model takes the late one. The fast model is
# the one that hold is judged on, so its outputs' arcs from the clock are scaled to the early arrival
# at each output, taken without derates (snp_data[82]: 229.5 ps early against 241.2 ps late, since the
# library's pin capacitances differ between the two analyses).
#
# The top derates no timing check, so the inputs' setup and hold arcs, written without derates, leave
# out the partition's own variation: flat timing then missed setup by 10.3 ps at a bank's scan input
# whose arc the top had met (run 031). Each input's setup and hold arcs are raised by the slack that
# its paths lose inside the partition once the derates are applied.
#
# The model's arcs are scalars, taken with an ideal edge at each input. A slow edge at the pin slows
# the partition's first cell, most of all a hold delay cell: bank 0's cfg_policy[0] saw 145 ps at
# the top, its HB4xp67 took about 40 ps more, and flat timing missed setup by 8.2 ps where the top
# met it (run 031). Where input transitions are given (SF_VIEW_INPUT_SLEWS, ps), each setup arc
# becomes a table over the transition at its pin, raised at each entry by the slack that the
# partition's paths lose with that transition. An edge of 80 ps cost the bank's inputs 23.6 ps on
# average, too much to take as a single figure for every pin. Hold arcs keep the ideal edge, which
# is their pessimistic side.

proc liberty_scale_outputs {text ratios} {
  set result {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set scaled 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line match name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line match name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line match name]} {
      set type $name
    } elseif {[regexp {^\s*([a-z_]+)\([^)]*\)\s*\{} $line match name]} {
      set table [expr {$name eq "cell_rise" ? "rise" : $name eq "cell_fall" ? "fall" : ""}]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line match head numbers tail]
              && $table ne "" && $related eq "clk" && $type eq "rising_edge" && [dict exists $ratios $pin $table]} {
      set ratio [dict get $ratios $pin $table]
      set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] * $ratio}]}] {,}]$tail"
      incr scaled
    }
    lappend result $line
  }
  return [list [join $result "\n"] $scaled]
}

proc liberty_raise_inputs {text raises} {
  set result {}
  set pin ""
  set type ""
  set raised 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line match name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line match name]} {
      set type $name
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line match head numbers tail]
              && $type in {setup_rising hold_rising} && [dict exists $raises $pin $type]} {
      set raise [dict get $raises $pin $type]
      set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $raise}]}] {,}]$tail"
      incr raised
    }
    lappend result $line
  }
  return [list [join $result "\n"] $raised]
}

# Turn each data input's scalar setup constraints into tables over the transition at the pin, from
# the ideal edge through the given transitions, adding each transition's extra to the scalar
proc liberty_setup_tables {text slews extras} {
  set index [join [concat 0 $slews] {, }]
  set result {}
  set pin ""
  set type ""
  set tables 0
  set template 0
  set pending 0
  foreach line [split $text "\n"] {
    if {!$template && [regexp {^(\s*)lu_table_template\(} $line match indent]} {
      lappend result "${indent}lu_table_template(sf_input_edge) \{"
      lappend result "${indent}  variable_1 : constrained_pin_transition;"
      lappend result "${indent}  index_1(\"$index\");"
      lappend result "${indent}\}"
      set template 1
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line match name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line match name]} {
      set type $name
    } elseif {$type eq "setup_rising" && [dict exists $extras $pin]
              && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$} $line match indent edge]} {
      set line "${indent}${edge}_constraint(sf_input_edge) \{"
      set pending 1
    } elseif {$pending && [regexp {^(\s*)values\("([^"]*)"\);\s*$} $line match indent value]} {
      set values [lmap extra [concat 0.0 [dict get $extras $pin]] {format %.5f [expr {[string trim $value] + $extra}]}]
      lappend result "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[join $values {, }]\");"
      set pending 0
      incr tables
    }
    lappend result $line
  }
  if {!$template} {
    error "liberty_setup_tables: the model has no lu_table_template to put the input edge template beside"
  }
  return [list [join $result "\n"] $tables]
}

# Inputs but the clocks'
proc data_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  return $ports
}

# Worst setup and hold slack in ps of the paths from each data input
proc input_slacks {} {
  set slacks [dict create]
  foreach port [data_inputs] {
    set name [get_full_name $port]
    foreach {side type} {max setup_rising min hold_rising} {
      set path_end [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1] 0]
      if {$path_end eq ""} continue
      dict set slacks $name $type [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $slacks
}

proc sf_write_timing_model {design corner library_name view_name {derate_lines {}}} {
  write_timing_model -library_name $library_name -cell_name $design $view_name

  # The inputs' own variation
  if {$derate_lines ne {}} {
    set nominal [input_slacks]
    foreach line $derate_lines {
      eval $line
    }
    sta::delays_invalid
    set derated [input_slacks]

    # Setup slack with each given transition at the data inputs
    set edge_slacks [dict create]
    if {[info exists ::env(SF_VIEW_INPUT_SLEWS)]} {
      set data_inputs [data_inputs]
      foreach slew $::env(SF_VIEW_INPUT_SLEWS) {
        set_input_transition $slew $data_inputs
        sta::delays_invalid
        dict for {name entry} [input_slacks] {
          if {[dict exists $entry setup_rising]} {
            dict set edge_slacks $name $slew [dict get $entry setup_rising]
          }
        }
      }
      set_input_transition 0 $data_inputs
      sta::delays_invalid
    }

    set raises [dict create]
    dict for {name entry} $nominal {
      dict for {type slack} $entry {
        if {![dict exists $derated $name $type]} continue
        set loss [expr {$slack - [dict get $derated $name $type]}]
        if {$loss > 0} {
          dict set raises $name $type $loss
        }
      }
    }
    set file [open $view_name]
    set text [read $file]
    close $file
    lassign [liberty_raise_inputs $text $raises] text raised
    puts "Raised $raised setup and hold arcs of [dict size $raises] inputs by the partition's own variation"

    # Setup tables over the input transition: each entry beyond the ideal edge adds what its
    # transition costs over the derated ideal edge
    if {[info exists ::env(SF_VIEW_INPUT_SLEWS)]} {
      set extras [dict create]
      dict for {name slews} $edge_slacks {
        if {![dict exists $derated $name setup_rising]} continue
        set ideal [dict get $derated $name setup_rising]
        dict set extras $name [lmap slew $::env(SF_VIEW_INPUT_SLEWS) {
          expr {max(0.0, $ideal - [dict get $slews $slew])}
        }]
      }
      lassign [liberty_setup_tables $text $::env(SF_VIEW_INPUT_SLEWS) $extras] text tables
      if {$tables == 0} {
        error "sf_write_timing_model: no setup arc of $view_name became a table"
      }
      puts "Wrote $tables setup tables over input transitions of 0 $::env(SF_VIEW_INPUT_SLEWS) ps"
    }
    set file [open $view_name w]
    puts -nonewline $file $text
    close $file
    # The early arrivals below are taken without derates, as the top derates the delay arcs itself
    unset_timing_derate
    sta::delays_invalid
  }

  if {$corner ne "fast"} {
    return
  }
  set ratios [dict create]
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    foreach edge {rise fall} {
      # Read each arrival at once: a later search frees the paths of the one before
      set late [lindex [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] 0]
      if {$late eq ""} continue
      set late_arrival [$late data_arrival_time]
      set early [lindex [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1] 0]
      if {$early eq ""} continue
      set early_arrival [$early data_arrival_time]
      if {$late_arrival <= 0 || $early_arrival <= 0} continue
      dict set ratios $name $edge [expr {min(1.0, $early_arrival / $late_arrival)}]
    }
  }
  set file [open $view_name]
  set text [read $file]
  close $file
  lassign [liberty_scale_outputs $text $ratios] text scaled
  if {$scaled == 0} {
    error "sf_write_timing_model: no output arc of $view_name was scaled"
  }
  set file [open $view_name w]
  puts -nonewline $file $text
  close $file
  puts "Scaled $scaled clock-to-output tables of [dict size $ratios] outputs to their early arrivals"
}
