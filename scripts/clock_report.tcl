# Clock arrival by level

# Edge on which a register or macro takes its data
proc active_edge {pin} {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      return [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

# Partition instance that holds a cell, or the top
proc level_of {cell_name} {
  set first [lindex [split $cell_name /] 0]
  if {[dict exists $::partitions $first]} {
    return $first
  }
  return $::top
}

proc statistics {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

# Take each register's and macro's clock arrival, midway between early and late, less the time of its clock edge.
# Macros are kept apart, because their clock is meant to lead the registers'.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property $cell is_memory] ? "macros" : "registers"}]
  set level [level_of [get_full_name $cell]]
  set edge [active_edge $pin]
  set clocks [get_property $pin clocks]
  if {$edge ne ""} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
  }
  if {$edge eq "" || ![llength $clocks] || ![string is double -strict $early] || ![string is double -strict $late] \
        || abs($early) > 1e15 || abs($late) > 1e15} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    set latency [expr {($early + $late) / 2.0 - [sta::time_sta_ui [$clock time $edge]]}]
    dict lappend arrivals [list [get_name $clock] $level $kind] $latency
  }
}
figure unclocked_register_pins [llength $unclocked]

# Tabulate insertion delay and skew by clock and level
set report $out/clocks.rpt
set channel [open $report w]
puts $channel "Clock arrival of $top, mode $mode, corner $corner (ps, midway between early and late)"
set levels [concat [list $top] [dict keys $partitions]]
set clock_names {}
foreach object [all_clocks] {
  lappend clock_names [get_name $object]
}
foreach clock [lsort $clock_names] {
  set period [get_property [get_clocks $clock] period]
  figure clock $clock period_ps [format %.2f $period]
  puts $channel [format "\nClock %s, period %.2f ps" $clock $period]
  puts $channel [format "%-12s %-10s %6s %8s %8s %8s %8s %8s" Level Kind Count Min Mean Max Spread Offset]
  set top_mean ""
  set all_registers {}
  foreach level $levels {
    set level_mean ""
    foreach kind {registers macros} {
      set key [list $clock $level $kind]
      if {![dict exists $arrivals $key]} {
        continue
      }
      lassign [statistics [dict get $arrivals $key]] count low mean high spread

      # Offset a partition's registers from the top's, and macros from their own level's registers
      set reference [expr {$kind eq "macros" ? $level_mean : $top_mean}]
      set offset none
      if {$reference ne ""} {
        set offset [format %.2f [expr {$mean - $reference}]]
      }
      if {$kind eq "registers"} {
        lappend all_registers {*}[dict get $arrivals $key]
        set level_mean $mean
        if {$level eq $top} {
          set top_mean $mean
          set offset 0.00
        }
      }
      puts $channel [format "%-12s %-10s %6d %8.2f %8.2f %8.2f %8.2f %8s" $level $kind $count $low $mean $high $spread \
        $offset]
      figure clock $clock level $level $kind $count [format "%.2f %.2f %.2f %.2f" $low $mean $high $spread] $offset
    }
  }
  if {![llength $all_registers]} {
    figure clock $clock level all registers 0 none none none none none
    puts $channel "No register takes $clock"
    continue
  }
  lassign [statistics $all_registers] count low mean high spread
  set deviation [expr {max($high - $mean, $mean - $low)}]
  puts $channel [format "%-12s %-10s %6d %8.2f %8.2f %8.2f %8.2f" all registers $count $low $mean $high $spread]
  puts $channel [format "Largest distance of a register from the mean: %.2f ps" $deviation]
  figure clock $clock level all registers $count [format "%.2f %.2f %.2f %.2f" $low $mean $high $spread] none
  figure clock $clock deviation_ps [format %.2f $deviation]
  progress [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f, %.1f ps from the mean at most" \
    $clock $count $low $high $mean $deviation]
}

puts $channel "\nRegister clock pins without a clock arrival: [llength $unclocked]"
foreach pin $unclocked {
  puts $channel "  $pin"
}
close $channel
progress "wrote $report, [llength $unclocked] register clock pins without a clock arrival"
