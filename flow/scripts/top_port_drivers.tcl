# Input port drivers on the routed top
#
# Flat timing of the seventh round missed setup by 14.1 ps from scan_in[3] to bank 1's scan input:
# the port's BUFx2 drove 23 fF of wire at 117 ps, which the top's own timing met. The top times its
# ports from its own registers' mean, flat timing from the whole slice's, and at SS the register
# that flat timing chose launched the port 16 ps later (run 032). Each small buffer that an input
# port drives, whose output edge is slower than SF_PORT_DRIVER_SLEW (ps) and whose paths keep less
# than SF_PORT_DRIVER_SLACK (ps) of setup, becomes a BUFx6f. Without the slack bound 123 cells were
# resized, most of them the hold repair's buffers on the pass-through inputs, and the reroute of
# their nets kept 35 cut-spacing markers beside the north strip's supply vias.

set block [ord::get_db_block]
set driver_cell [lindex [get_lib_cells BUFx6f_ASAP7_75t_L] 0]
set resized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^BUFx(2|3|4|4f)_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    set output [sta::find_pin "[$inst getName]/Y"]
    set slew [pin_slew $output]
    if {$slew <= $::env(SF_PORT_DRIVER_SLEW)} continue
    set slack [get_property $output slack_max]
    if {$slack >= $::env(SF_PORT_DRIVER_SLACK)} continue

    # Resize in place
    say [format "  %s: %s %s at %.1f ps, setup slack %.1f ps; BUFx6f" [$bterm getName] [$inst getName] [[$inst getMaster] getName] $slew $slack]
    replace_cell [get_cells [$inst getName]] $driver_cell
    incr resized
  }
}
say "input port drivers resized: $resized"
