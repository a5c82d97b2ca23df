# Clock trim over the corners, on the routed top
#
# Sourced by eco.tcl (SF_ECO_CLOCK_SCRIPT). The earlier trims put each partition pin on a target at the
# slow corner alone, and the flat clock arrival report of the sixth round then passed at SS (39.66 ps)
# and TT but missed at FF (46.23 ps against 45.45): the top's feeds and the partitions' trees scale
# differently between the corners, and three leaves of the east pass-through group sit 10 ps after
# every other top register. This trim starts from the source round's flat report (SF_CLOCK_REPORT),
# which gives each level's registers at SS, TT and FF, and swaps the flavours of the partitions' feed
# buffers and of the latest top leaves while the largest distance of any register from the slice's
# mean falls over the slow and fast corners. A swap changes no net and moves no cell. TT is taken
# halfway between the two, with the top registers' TT range as reported.

set ::sf_clock_balance_procs_only 1
set ::sf_update_parasitics {}
source $::env(SF_SCRIPTS)/top_clock_balance.tcl
unset ::sf_clock_balance_procs_only

set block [ord::get_db_block]

# Read the flat report: {corner {level {count min mean max}}}
set flat [dict create]
set file [open $::env(SF_CLOCK_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^func\s+(SS|TT|FF)\s+clk\s+(\S+)\s+registers\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         match corner level count low mean high]} {
    dict set flat $corner $level [list $count $low $mean $high]
  }
}
close $file
foreach corner {SS TT FF} {
  if {![dict exists $flat $corner sf_slice]} {
    error "top_clock_corner_trim: $::env(SF_CLOCK_REPORT) gives no func $corner row for the top's registers"
  }
}
set session_corner [dict create SS slow FF fast]

# Mid arrival of a rising clock at a pin, for each loaded corner, in ps
proc corner_arrivals {pin} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] match corner clock mark]} continue
      if {$mark ne "^"} continue
      dict lappend times $corner [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  set result [dict create]
  dict for {corner values} $times {
    dict set result $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $result
}

# Partitions' clock pins, feed chains and starting arrivals
set partitions {}
set feeds [dict create]
set start [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend partitions $name
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^partition_clock_(feed|delay)} [$cell getName]]} break
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  dict set feeds $name $chain
  dict set start $name [corner_arrivals [sta::find_pin $name/clk]]
  if {![dict exists $flat SS $name]} {
    error "top_clock_corner_trim: the flat report gives no row for $name"
  }
}

# Top registers by leaf, with their starting arrivals
set top_registers [dict create]
set leaf_of [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  dict set top_registers [get_full_name $pin] [corner_arrivals $pin]
  dict lappend leaf_of [[[$iterm getNet] getFirstOutput] getInst] $pin
}

# Offset of the session's top registers from the flat report's, per corner
set top_shift [dict create]
foreach corner {SS FF} {
  set session [dict get $session_corner $corner]
  set values [lmap {name arrivals} $top_registers {dict get $arrivals $session}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  dict set top_shift $corner [expr {[lindex [dict get $flat $corner sf_slice] 2] - $mean}]
}

# Largest distance of any register from the slice's mean at a corner, with each partition moved by
# its pin's change and the top registers as given
proc corner_distance {corner partition_moves top_values} {
  global flat partitions
  lassign [dict get $flat $corner sf_slice] count low mean high
  if {$top_values ne {}} {
    set count [llength $top_values]
    set low [tcl::mathfunc::min {*}$top_values]
    set high [tcl::mathfunc::max {*}$top_values]
    set mean [expr {[tcl::mathop::+ {*}$top_values] / double($count)}]
  }
  set total [expr {$count * $mean}]
  set registers $count
  foreach name $partitions {
    lassign [dict get $flat $corner $name] part_count part_low part_mean part_high
    set move [dict get $partition_moves $name]
    set total [expr {$total + $part_count * ($part_mean + $move)}]
    incr registers $part_count
  }
  set slice_mean [expr {$total / $registers}]
  set distance [expr {max($high - $slice_mean, $slice_mean - $low)}]
  foreach name $partitions {
    lassign [dict get $flat $corner $name] part_count part_low part_mean part_high
    set move [dict get $partition_moves $name]
    set distance [expr {max($distance, $part_high + $move - $slice_mean, $slice_mean - $part_low - $move)}]
  }
  return $distance
}

# Worst distance over SS, TT and FF for the design as it now stands
proc trim_objective {} {
  global partitions start session_corner top_registers top_shift leaf_of changed_leaves
  set moves [dict create SS {} FF {} TT {}]
  foreach name $partitions {
    set now [corner_arrivals [sta::find_pin $name/clk]]
    foreach corner {SS FF} {
      set session [dict get $session_corner $corner]
      dict set moves $corner $name [expr {[dict get $now $session] - [dict get $start $name $session]}]
    }
    dict set moves TT $name [expr {([dict get $moves SS $name] + [dict get $moves FF $name]) / 2.0}]
  }

  # Top registers: the changed leaves' registers measured again, the rest as they started
  set current $top_registers
  foreach leaf $changed_leaves {
    foreach pin [dict get $leaf_of $leaf] {
      dict set current [get_full_name $pin] [corner_arrivals $pin]
    }
  }
  set worst 0.0
  set figures {}
  foreach corner {SS FF} {
    set session [dict get $session_corner $corner]
    set shift [dict get $top_shift $corner]
    set values [lmap {name arrivals} $current {expr {[dict get $arrivals $session] + $shift}}]
    set distance [corner_distance $corner [dict get $moves $corner] $values]
    lappend figures $corner [format %.2f $distance]
    set worst [expr {max($worst, $distance)}]
  }
  set distance [corner_distance TT [dict get $moves TT] {}]
  lappend figures TT [format %.2f $distance]
  set worst [expr {max($worst, $distance)}]
  return [list $worst $figures]
}

# Latest top leaves at FF, where the top's registers bound the window
set leaf_times {}
dict for {leaf pins} $leaf_of {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [dict get $top_registers [get_full_name $pin] fast])}]
  }
  lappend leaf_times [list $leaf $latest]
}
set late_leaves [lmap entry [lrange [lsort -real -decreasing -index 1 $leaf_times] 0 7] {lindex $entry 0}]

# Candidate cells: every feed buffer, and the latest leaves' drivers
set candidates {}
foreach name $partitions {
  foreach cell [dict get $feeds $name] {
    lappend candidates [list $cell feed]
  }
}
foreach leaf $late_leaves {
  lappend candidates [list $leaf leaf]
}

set changed_leaves {}
lassign [trim_objective] best figures
puts [format "Corner trim: start, every register within %.2f ps of the slice's mean (%s)" $best $figures]
set swaps 0
while {$swaps < 30} {
  set choice ""
  foreach candidate $candidates {
    lassign $candidate cell kind
    set original [[$cell getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $original match stem flavour]} continue
    foreach other {SL L R} {
      if {$other eq $flavour} continue
      set master [lindex [get_lib_cells -quiet */$stem$other] 0]
      if {$master eq ""} continue
      replace_cell [get_cells [$cell getName]] $master
      set saved $changed_leaves
      if {$kind eq "leaf" && $cell ni $changed_leaves} {
        lappend changed_leaves $cell
      }
      lassign [trim_objective] trial trial_figures
      set changed_leaves $saved
      replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$original] 0]
      if {$trial < $best - 0.1 && ($choice eq "" || $trial < [lindex $choice 0])} {
        set choice [list $trial $cell $kind $stem$other $trial_figures]
      }
    }
  }
  if {$choice eq ""} break
  lassign $choice best cell kind master figures
  puts [format "Corner trim: %s %s to %s, every register within %.2f ps (%s)" $kind [$cell getName] $master $best $figures]
  replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$master] 0]
  if {$kind eq "leaf" && $cell ni $changed_leaves} {
    lappend changed_leaves $cell
  }
  incr swaps
}
puts [format "Corner trim: %d swaps, every register within %.2f ps of the slice's mean (%s)" $swaps $best $figures]
