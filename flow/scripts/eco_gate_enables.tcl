# Clock-gate enables on a routed partition, sourced by eco.tcl (SF_ECO_PRE_SCRIPT)
#
# A clock gate's enable is checked against the gate's own clock pin, which sits at the top of its
# branch of the tree and so arrives early. In revision B's bank the held-request gate missed setup
# by 88.4 ps (run 031): its enable came from the gate that also loads 90 register enables, through
# the two buffers of that load's tree (62 ps). Each gate whose enable misses setup takes the signal
# from ahead of such a buffer chain, so that only its own gate lies between the logic and the enable.

set block [ord::get_db_block]
set moved_enables 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "ENA"} continue
  # The cell that drives the enable, and the buffers behind its inputs
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  foreach input [$driver getITerms] {
    if {![$input isInputSignal]} continue
    set net [$input getNet]
    set head $net
    for {set depth 0} {$depth < 4} {incr depth} {
      set source [$head getFirstOutput]
      if {$source eq "NULL"} break
      set source_inst [$source getInst]
      if {![string match BUF* [[$source_inst getMaster] getName]]} break
      set head [[$source_inst findITerm A] getNet]
    }
    if {$head eq $net} continue
    $input disconnect
    $input connect $head
    lappend ::sf_eco_extra_nets [$net getName] [$head getName]
    incr moved_enables
    say "  [$gate getName]: [$driver getName]/[[$input getMTerm] getName] taken from [$head getName] ahead of $depth buffers (was [$net getName])"
  }
}
say "clock-gate enables taken ahead of their buffers: $moved_enables"
