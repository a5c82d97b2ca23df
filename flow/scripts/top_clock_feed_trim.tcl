# Fine trim of the partitions' clock feeds on the routed top, sourced by eco.tcl (SF_ECO_CLOCK_SCRIPT)
#
# The first ECO round brings each partition's clock pin to its target (the top registers' mean, less
# the partition's insertion delay, plus its centring offset) with whole delay cells, about 25 ps each
# at SS: in run 031 the front end's pin came out 12 ps late. A later round swaps the threshold-voltage
# flavours of the feed's buffers alone, which changes no net and moves no cell, until each pin lies
# nearest its target on that round's routed parasitics. No cell is added or taken off: a removal
# stops the incremental global route (GRT-0703), and a delay added at the registers' root would move
# every partition's target with it.

set ::sf_clock_balance_procs_only 1
set ::sf_update_parasitics {}
source $::env(SF_SCRIPTS)/top_clock_balance.tcl
unset ::sf_clock_balance_procs_only

set block [ord::get_db_block]
set mean [register_mean $clock_name]
set offsets [partition_offsets $clock_name]
foreach entry [partition_insertions] {
  lassign $entry name insertion
  set target [expr {$mean + [dict get $offsets $name] - $insertion}]
  set clock_pin [[$block findInst $name] findITerm clk]
  set pin [sta::find_pin $name/clk]
  set pin_before [pin_arrival $pin]
  set arrival [trim_feed_flavours $clock_pin $pin $target]
  puts [format "Partition %s: clock pin from %.1f to %.1f ps for a target of %.1f ps, registers at %.1f ps" \
    $name $pin_before $arrival $target [expr {$arrival + $insertion}]]
}
