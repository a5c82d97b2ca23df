# Partition placement and top-level pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Partition origins go on a grid common to the sites (0.054 um) and the M5 tracks (0.048 um) across, and to the
# rows (0.27 um) and M4 tracks (0.048 um) up, so that their pins land on the top's tracks
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Find the partitions by their masters
set banks {}
set frontend ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    sf_bank { lappend banks [$inst getName] }
    sf_frontend { set frontend [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || $frontend eq ""} {
  error "expected four banks and a front end, found $banks / $frontend"
}

proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of $block [lindex $banks 0]] bank_width bank_height
lassign [size_of $block $frontend] frontend_width frontend_height

# Place banks 0 to 3 west to east in one row under the north strip
set channel $::env(SF_CHANNEL)
set row_width [expr {4 * $bank_width + 3 * $channel}]
set bank_y [expr {floor(($die_height - $::env(SF_NORTH_STRIP) - $bank_height) / 0.27 + 1e-6) * 0.27}]
set bank_x [snap [expr {($die_width - $row_width) / 2}] $x_grid]
set bank_xs {}
foreach name $banks {
  place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation R0
  lappend bank_xs $bank_x
  set bank_x [snap [expr {$bank_x + $bank_width + $channel}] $x_grid]
}

# Centre the front end under banks 1 and 2, the band above it between it and the banks
set centre [expr {([lindex $bank_xs 1] + [lindex $bank_xs 2] + $bank_width) / 2}]
set frontend_x [snap [expr {$centre - $frontend_width / 2}] $x_grid]
set frontend_y [expr {floor(($bank_y - $::env(SF_SOUTH_BAND) - $frontend_height) / $y_grid + 1e-6) * $y_grid}]
if {$frontend_y < 2.16} {
  error "no room for the port buffers under the front end: it would sit at y = $frontend_y um"
}
place_macro -macro_name $frontend -location [list $frontend_x $frontend_y] -orientation R0

foreach name [concat $banks $frontend] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Partition %-11s at (%.3f %.3f) to (%.3f %.3f)" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Place the pins from the pin plan
source $::env(SF_PIN_PLAN)
set tech [[ord::get_db] getTech]

# Return the ports that match the patterns, buses in bit order
proc ports_in_order {block patterns} {
  set ordered {}
  foreach pattern $patterns {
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

# Spread each row over its span of the die edge, or of a partition's side along that edge. Pins stand on every
# other track unless the row allows a closer step.
set placed 0
foreach row $pin_plan {
  lassign $row edge anchor first last patterns least_step
  if {$least_step eq ""} {
    set least_step 2
  }
  set names [ports_in_order $block $patterns]
  if {[llength $names] == 0} {
    error "pin plan row on the $edge edge matches no port: $patterns"
  }
  if {$anchor eq "die"} {
    set box $die
  } else {
    set box [[$block findInst $anchor] getBBox]
  }
  if {$edge in {south north}} {
    set layer M5
    set size {0.024 0.4}
    set low [ord::dbu_to_microns [$box xMin]]
    set high [ord::dbu_to_microns [$box xMax]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [$grid getGridX]
  } else {
    set layer M4
    set size {0.4 0.024}
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [$grid getGridY]
  }
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set start [expr {$low + $first * ($high - $low)}]
  set span [expr {($last - $first) * ($high - $low)}]
  set count [llength $names]
  set step [expr {$count > 1 ? $span / ($count - 1) : 0.0}]
  if {$count > 1 && $step < $least_step * $pitch} {
    error "pin plan row on the $edge edge is too dense: $count pins in [format %.1f $span] um"
  }
  set position $start
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $track 0] }
      north { set location [list $track $die_height] }
      west  { set location [list 0 $track] }
      east  { set location [list $die_width $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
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
