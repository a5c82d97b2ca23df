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

# Worst setup and hold slack in ps of the paths from each input but the clocks'
proc input_slacks {} {
  set slacks [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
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
    set file [open $view_name w]
    puts -nonewline $file $text
    close $file
    puts "Raised $raised setup and hold arcs of [dict size $raises] inputs by the partition's own variation"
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
