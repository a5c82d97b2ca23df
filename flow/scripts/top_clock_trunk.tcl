# Top clock trunk and group taps

# The stock builder spread the top's registers by up to 180 ps inside one pass-through fence,
# because it clustered sinks of the north strip and the south band into shared branches. Here
# each register group gets a tap buffer of its own at its centre, fed by a buffered trunk that
# runs from the clock port north through the channel between the two middle banks, with a hub
# above the front end for the south groups and one under the north strip for the north groups.
# The builder then makes only the local tree below each tap, and below each clock gate.

set block [ord::get_db_block]
set clock_name [expr {[info exists ::env(SF_PARTITION_CLOCK)] ? $::env(SF_PARTITION_CLOCK) : "clk"}]
set trunk_buffer [expr {[info exists ::env(SF_TRUNK_BUFFER)] ? $::env(SF_TRUNK_BUFFER) : "BUFx16f_ASAP7_75t_L"}]
set tap_buffer [expr {[info exists ::env(SF_TAP_BUFFER)] ? $::env(SF_TAP_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
set trunk_step [expr {[info exists ::env(SF_TRUNK_STEP)] ? $::env(SF_TRUNK_STEP) : 45.0}]
set group_least [expr {[info exists ::env(SF_CLOCK_GROUP_LEAST)] ? $::env(SF_CLOCK_GROUP_LEAST) : 4}]

source $::env(SF_SCRIPTS)/top_clock_paths.tcl

# Collect the clock port's sinks; partition and macro clock pins are already off the net
set port [$block findBTerm $clock_name]
set root_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$port_box yMax]]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
if {[llength $sinks] == 0} {
  error "the clock port $clock_name drives no register"
}

# Group the sinks by the top-level instance they belong to
set groups [dict create]
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  set group [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  dict lappend groups $group $iterm
}

# Return the centre of a list of pins
proc pins_centre {pins} {
  set total_x 0.0
  set total_y 0.0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
  }
  return [list [expr {$total_x / [llength $pins]}] [expr {$total_y / [llength $pins]}]]
}

# Join each small group to the nearest large one, so that every tap drives a real tree
set large [dict create]
set small [dict create]
dict for {group pins} $groups {
  if {[llength $pins] >= $group_least} {
    dict set large $group $pins
  } else {
    dict set small $group $pins
  }
}
dict for {group pins} $small {
  lassign [pins_centre $pins] x y
  set nearest ""
  set best 1e9
  dict for {other other_pins} $large {
    lassign [pins_centre $other_pins] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  puts [format "Clock group %s (%d sinks) joins %s, %.1f um away" $group [llength $pins] $nearest $best]
  dict set large $nearest [concat [dict get $large $nearest] $pins]
}

# Find the trunk's line: the middle of the channel between the banks on either side of the
# port, from the band above the partition under the port to the strip above the banks
set left_edge 0.0
set right_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]
set south_top 0.0
set bank_bottom 1e9
set north_bottom 0.0
set south_box {}
foreach box [partition_boxes] {
  lassign $box x0 y0 x1 y1
  if {$x0 < $port_x && $x1 > $port_x && $y0 < $port_y + 10.0} {
    set south_top [expr {max($south_top, $y1)}]
    set south_box $box
    continue
  }
  if {$x1 <= $port_x + 10.0} { set left_edge [expr {max($left_edge, $x1)}] }
  if {$x0 >= $port_x - 10.0} { set right_edge [expr {min($right_edge, $x0)}] }
  set bank_bottom [expr {min($bank_bottom, $y0)}]
  set north_bottom [expr {max($north_bottom, $y1)}]
}
set trunk_x [expr {($left_edge + $right_edge) / 2.0}]
set south_hub_y [expr {($south_top + $bank_bottom) / 2.0}]
set north_hub_y [expr {$north_bottom + 1.5}]
puts [format "Clock trunk at x %.2f um: south hub at y %.2f um, north hub at y %.2f um" \
  $trunk_x $south_hub_y $north_hub_y]

# Build the root beside the port, then the trunk to the south hub and on to the north hub
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set tap_master [[ord::get_db] findMaster $tap_buffer]
set root_out [buffer_path $root_net [list [list $port_x $port_y] [list $port_x [expr {$port_y + 1.5}]]] \
  1e9 $trunk_master clock_root]
$root_out rename clock_root_net
set register_net [odb::dbNet_create $block clock_register_net]
$register_net setSigType CLOCK
set register_root [odb::dbInst_create $block $trunk_master clock_register_root]
$register_root setLocation [ord::microns_to_dbu [expr {$port_x + 2.0}]] [ord::microns_to_dbu [expr {$port_y + 1.5}]]
$register_root setPlacementStatus PLACED
[$register_root findITerm A] connect $root_out
[$register_root findITerm Y] connect $register_net
# Take the trunk round the nearer end of the partition over the port. Left to the router, the
# straight line over it became an unbuffered detour of 220 um on M2 and M3 (128 ps at FF).
set south_points [list [list [expr {$port_x + 2.0}] [expr {$port_y + 1.5}]]]
if {$south_box ne {}} {
  lassign $south_box x0 y0 x1 y1
  set side [expr {$port_x - $x0 < $x1 - $port_x ? $x0 - 1.5 : $x1 + 1.5}]
  lappend south_points [list $side [expr {$port_y + 1.5}]] [list $side $south_hub_y]
} else {
  lappend south_points [list $trunk_x [expr {$port_y + 1.5}]]
}
lappend south_points [list $trunk_x $south_hub_y]
set south_hub [buffer_path $register_net $south_points $trunk_step $trunk_master clock_trunk_south]
set north_hub [buffer_path $south_hub [list [list $trunk_x $south_hub_y] [list $trunk_x $north_hub_y]] \
  $trunk_step $trunk_master clock_trunk_north]

# Feed each group's tap from its hub, along the band or strip and then straight to the group
set tap_nets {}
dict for {group pins} $large {
  lassign [pins_centre $pins] x y
  if {$y > $north_bottom} {
    set hub $north_hub
    set hub_y $north_hub_y
  } else {
    set hub $south_hub
    set hub_y $south_hub_y
  }
  set points [list [list $trunk_x $hub_y] [list $x $hub_y] [list $x $y]]
  set spine [buffer_path $hub [lrange $points 0 end-1] $trunk_step $trunk_master "clock_spine_$group"]
  set tap [odb::dbInst_create $block $tap_master "clock_tap_$group"]
  $tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $spine
  set tap_net [odb::dbNet_create $block "clock_tap_${group}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "Clock group %s: %d sinks, tap at (%.1f, %.1f) um" $group [llength $pins] $x $y]
}

# Hand the builder the taps, every gated clock below them and the other clocks' nets
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    lappend gated_nets [$output getName]
  }
}
set other_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq $clock_name || [$bterm getIoType] ne "INPUT"} continue
  if {[llength [get_clocks -quiet [$bterm getName]]] > 0} {
    lappend other_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [join [concat $tap_nets $gated_nets $other_nets] " "]]]
puts "Clock tree nets: [llength $tap_nets] taps, [llength $gated_nets] gated clocks, other clocks $other_nets"
