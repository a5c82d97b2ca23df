# Pin placement from the level's pin plan

source $::env(SF_PIN_PLAN)

set block [ord::get_db_block]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# Return the ports that match the patterns or bit ranges, buses in bit order
proc ports_in_order {block patterns} {
  set ordered {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> base first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        if {[$block findBTerm "$base\[$bit\]"] eq "NULL"} {
          error "no port $base\[$bit\]"
        }
        lappend ordered "$base\[$bit\]"
      }
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# Spread each row over its span on the edge's track grid
set placed 0
foreach row $pin_plan {
  lassign $row edge first last patterns
  set names [ports_in_order $block $patterns]
  if {[llength $names] == 0} {
    error "pin plan row on the $edge edge matches no port: $patterns"
  }
  if {$edge in {south north}} {
    set layer M5
    set size {0.024 0.4}
    set low [ord::dbu_to_microns [$die xMin]]
    set high [ord::dbu_to_microns [$die xMax]]
  } else {
    set layer M4
    set size {0.4 0.024}
    set low [ord::dbu_to_microns [$die yMin]]
    set high [ord::dbu_to_microns [$die yMax]]
  }
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {south north}} {
    set origin [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  } else {
    set origin [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  }
  set start [expr {$low + $first * ($high - $low)}]
  set span [expr {($last - $first) * ($high - $low)}]
  set count [llength $names]
  set step [expr {$count > 1 ? $span / ($count - 1) : 0.0}]
  if {$count > 1 && $step < 2 * $pitch} {
    error "pin plan row on the $edge edge is too dense: $count pins in [format %.1f $span] um"
  }
  set position $start
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
    incr placed
  }
}

# Leave no port to the pin placer
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports missing from the pin plan: [lrange $missing 0 20]"
}
puts "Placed $placed pins from $::env(SF_PIN_PLAN)"
