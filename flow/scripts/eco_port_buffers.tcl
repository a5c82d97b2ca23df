# Port buffers on a routed level, sourced by an ECO round's preparation (SF_ECO_PRE_SCRIPT, or the
# top's flow/scripts/top_eco_prepare.tcl) after the clock trim and before the repairs
#
# Each port that meets logic with no buffer between (sign-off's port_buffers item) gets a buffer
# again: scan_out[10] lost its output buffer in the top's run 025, and revision B's bank left
# scan_out[1] on a register's output (run 030). A hold cell counts as a buffer: a first try that gave
# a buffer to every port behind one put 552 buffers in the top's west pins' 29 um of edge, where the
# incremental global route did not finish in 25 minutes.

set block [ord::get_db_block]
set port_buffer_cell BUFx2_ASAP7_75t_L
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[$bterm getSigType] eq "CLOCK" || $name eq "clk" || $name eq "clk_csr"} continue
  set iterms [$net getITerms]
  # An unread input, or an output tied to a constant, has no logic to keep apart from the pin
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set master_name [[[[lindex $iterms 0] getInst] getMaster] getName]
    if {[string match BUF* $master_name] || [string match HB* $master_name]} continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set loads [get_ports $name]
  } else {
    set loads {}
    foreach iterm $iterms {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double([$block getDbUnitsPerMicron])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / double([$block getDbUnitsPerMicron])}]
  incr rebuffered
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -load_pins $loads -location [list $x $y] \
    -buffer_name eco_port_buffer_$rebuffered -net_name eco_port_net_$rebuffered
  say "  port $name: $port_buffer_cell at ($x, $y)"
}
say "ports given a buffer again: $rebuffered"
