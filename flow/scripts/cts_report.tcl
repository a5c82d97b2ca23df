# Clock arrival report

# Arrivals are the late (max) rise arrivals of the slow corner, derate included. Registers
# are grouped by the clock gate that drives them (free for none), so that gated and free
# branches of the tree can be compared against each other.

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Return the late rise arrival at a pin in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Return the clock gate above a clock net, or free when only buffers lie above it
proc gate_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return free
    }
    set net $input
  }
  return free
}

# Return count, minimum, mean and maximum of a list
proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list $count [lindex $sorted 0] [expr {$total / $count}] [lindex $sorted end]]
}

# Collect clock pin arrivals of registers, clock gates and macros
set groups [dict create]
set gate_pins [dict create]
set macro_pins [dict create]
set registers {}
sta::worst_slack_cmd max
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} continue
  if {[$master isBlock]} {
    dict set macro_pins [$inst getName] $arrival
  } elseif {[string match ICG* [$master getName]]} {
    dict set gate_pins [$inst getName] $arrival
  } else {
    dict lappend groups [gate_above [$iterm getNet]] $arrival
    lappend registers $arrival
  }
}

# Write the summary
set report_name [expr {[info exists ::env(SF_CLOCK_REPORT)] ? $::env(SF_CLOCK_REPORT) : \
  "$::env(REPORTS_DIR)/4_cts_clock_arrivals.txt"}]
set report [open $report_name w]
proc say {channel text} {
  puts $text
  puts $channel $text
}
lassign [spread $registers] count low mean high
say $report [format "registers %d: insertion delay %.1f ps (min %.1f, max %.1f), skew %.1f ps" \
  $count $mean $low $high [expr {$high - $low}]]
lassign [spread [dict values $macro_pins]] count low mean high
say $report [format "macro clock pins %d: min %.1f, mean %.1f, max %.1f ps" $count $low $mean $high]
lassign [spread [dict values $gate_pins]] count low mean high
say $report [format "clock gate clock pins %d: min %.1f, mean %.1f, max %.1f ps" $count $low $mean $high]
lassign [spread [expr {[dict exists $groups free] ? [dict get $groups free] : {}}]] count low mean high
say $report [format "free registers %d: min %.1f, mean %.1f, max %.1f ps" $count $low $mean $high]
set gated {}
dict for {gate values} $groups {
  if {$gate ne "free"} {
    lappend gated {*}$values
  }
}
lassign [spread $gated] count low mean high
say $report [format "gated registers %d: min %.1f, mean %.1f, max %.1f ps" $count $low $mean $high]

# List each macro and each gate with its registers
say $report ""
dict for {name arrival} $macro_pins {
  say $report [format "macro %-48s %7.1f" $name $arrival]
}
say $report [format "%-48s %7s %5s %7s %7s %7s" gate "clock" regs min mean max]
foreach gate [lsort [dict keys $groups]] {
  lassign [spread [dict get $groups $gate]] count low mean high
  set pin_arrival [expr {[dict exists $gate_pins $gate] ? [dict get $gate_pins $gate] : ""}]
  if {$pin_arrival eq ""} {
    set pin_text "-"
  } else {
    set pin_text [format %.1f $pin_arrival]
  }
  say $report [format "%-48s %7s %5d %7.1f %7.1f %7.1f" $gate $pin_text $count $low $mean $high]
}
close $report
