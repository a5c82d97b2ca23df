# Flat timing across the levels

proc progress {text} {
  puts [format "flat_timing: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
  flush stdout
}

set started [clock seconds]

# Return what a report command prints
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  return $text
}

# Record one figure for the summary
proc figure {name args} {
  lappend ::figures [concat [list $name] $args]
}

proc slack_ps {side} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($slack) > 1e15} {
    return inf
  }
  return [format %.2f $slack]
}

# Leaf pins on the nets that run from a partition's data ports to its first or last cells. The slack at such a pin
# is that of the worst path crossing the partition's edge there.
proc edge_pins {instance} {
  set ports {}
  foreach port_pin [get_pins $instance/*] {
    dict set ports [get_name $port_pin] 1
  }
  set pins {}
  set nets [[get_cells $instance] net_iterator]
  while {[$nets has_next]} {
    set net [$nets next]
    if {![dict exists $ports [get_name $net]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![sta::is_clock $pin]} {
        lappend pins [list $pin $instance/[get_name $net]]
      }
    }
  }
  $nets finish
  return $pins
}

# Edge pins with their slacks, worst first
proc ranked_slacks {pins side} {
  set ranked {}
  foreach entry $pins {
    lassign $entry pin port
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e15} {
      lappend ranked [list $pin $slack $port]
    }
  }
  return [lsort -real -index 1 $ranked]
}

proc loads_of {driver} {
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  if {![regexp {Number of loads: (\d+)} [captured report_net [get_full_name $net]] -> count]} {
    error "unparsed report_net for $driver"
  }
  return $count
}

set figures {}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set out $::env(FLAT_OUT)
set liberty $::env(FLAT_LIBERTY)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set partitions $::env(FLAT_PARTITIONS)
set sdc_files $::env(FLAT_SDC)
file mkdir $out
progress "$top, mode $mode, corner $corner"

# Check every input before the long reads
foreach path [concat $liberty $netlists [list $top_spef] [dict values $partitions] $sdc_files] {
  if {![file readable $path]} {
    error "missing file $path"
  }
}

# Read the corner's cells and the macros
foreach path $liberty {
  read_liberty $path
}
progress "read [llength $liberty] Liberty files"

# Link the levels' final netlists
foreach path $netlists {
  read_verilog $path
}
link_design $top
progress "linked $top from [llength $netlists] netlists, [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics ahead of the partitions'. Read after them, the top's networks replace those of every net
# that crosses a partition edge, which are then left partially annotated.
read_spef $top_spef
dict for {instance spef} $partitions {
  read_spef -path $instance $spef
}
progress "read the parasitics of $top and [dict size $partitions] partition instances"

# Read the mode's constraints against the built tree. SF_SCAN_FREE, which the flow sets to time shift paths in the
# functional mode too, is cleared so that scan_en is held as at sign-off.
unset -nocomplain ::env(SF_SCAN_FREE)
set ::clock_tree_built 1
foreach path $sdc_files {
  read_sdc $path
}
set_propagated_clock [all_clocks]
progress "read [join $sdc_files {, }]"

# Sum up setup and hold
foreach {side check} {max setup min hold} {
  figure ${check}_wns_ps [slack_ps $side]
  figure ${check}_tns_ps [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  figure ${check}_violations [sta::endpoint_violation_count $side]
}
progress "setup WNS [slack_ps max] ps, hold WNS [slack_ps min] ps"

# Start the report with the inputs and the summary
set report $out/timing.rpt
set channel [open $report w]
puts $channel "Flat timing of $top, mode $mode, corner $corner"
puts $channel "Netlists: [join $netlists {, }]"
set parasitics [list $top_spef]
dict for {instance spef} $partitions {
  lappend parasitics "$spef at $instance"
}
puts $channel "Parasitics: [join $parasitics {, }]"
puts $channel "Constraints: [join $sdc_files {, }]\n"
foreach entry $figures {
  puts $channel [join $entry " "]
}
close $channel

# List the worst endpoints and the worst paths in full
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 >> $report
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 2 >> $report
}

# Find the worst paths across the partitions' edges
set edges {}
dict for {instance spef} $partitions {
  dict set edges $instance [edge_pins $instance]
}
foreach {side check} {max setup min hold} {
  if {![dict size $edges]} {
    figure boundary_${check}_wns_ps none
    continue
  }
  set everywhere {}
  dict for {instance pins} $edges {
    set ranked [ranked_slacks $pins $side]
    set worst inf
    if {[llength $ranked]} {
      set worst [format %.2f [lindex $ranked 0 1]]
    }
    figure boundary_${check}_wns_ps $instance $worst
    lappend everywhere {*}$ranked
  }
  set everywhere [lsort -real -index 1 $everywhere]
  if {![llength $everywhere]} {
    figure boundary_${check}_wns_ps inf
    continue
  }
  figure boundary_${check}_wns_ps [format %.2f [lindex $everywhere 0 1]]

  # List the worst edge pins and the worst crossing path in full
  set channel [open $report a]
  puts $channel "\nWorst $check slack at a partition's edge (ps)"
  foreach entry [lrange $everywhere 0 9] {
    lassign $entry pin slack port
    puts $channel [format "%10.2f  %-28s %s" $slack $port [get_full_name $pin]]
  }
  close $channel
  report_checks -path_delay $side -through [lindex $everywhere 0 0] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 2 >> $report
}
set count 0
dict for {instance pins} $edges {
  incr count [llength $pins]
}
progress "timed the paths across [dict size $edges] partition edges ($count pins)"

progress "counting the nets without parasitics"

# Count the loaded nets without parasitics. Unconnected outputs (the tree's dummy loads) and unread inputs have
# nothing to annotate.
set text [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text] || ![regexp {Found (\d+) partially unannotated drivers} $text]} {
  error "unparsed report_parasitic_annotation"
}
set section ""
set unannotated {}
set partial {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
    if {$section eq "unannotated" && [loads_of $driver] > 0} {
      lappend unannotated $driver
    } elseif {$section eq "partial"} {
      lappend partial $driver
    }
  }
}
figure unannotated_nets [llength $unannotated]
figure partially_annotated_nets [llength $partial]

# Count the unconstrained endpoints
set text [captured check_setup -unconstrained_endpoints]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained]} {
} elseif {[string trim $text] eq ""} {
  set unconstrained 0
} else {
  error "unparsed check_setup"
}
figure unconstrained_endpoints $unconstrained
progress "[llength $unannotated] loaded nets unannotated, [llength $partial] partially,\
  $unconstrained endpoints unconstrained"

set channel [open $report a]
puts $channel "\nLoaded nets without parasitics (by driver): [llength $unannotated]"
foreach driver $unannotated {
  puts $channel "  $driver"
}
puts $channel "Nets with parasitics missing at some loads (by driver): [llength $partial]"
foreach driver $partial {
  puts $channel "  $driver"
}
puts $channel "\nUnconstrained endpoints: $unconstrained"
puts $channel $text
close $channel

# Measure the clock arrivals in the same session
source [file join [file dirname [info script]] clock_report.tcl]

# Write the summary that the driver reads
figure seconds [expr {[clock seconds] - $started}]
figure complete 1
set channel [open $out/summary.txt w]
foreach entry $figures {
  puts $channel [join $entry " "]
}
close $channel
progress "wrote $report and $out/summary.txt in [expr {[clock seconds] - $started}] s"
