# Top clock trim on extracted parasitics

# The tree was balanced on placement estimates, and the routed wires move each leaf and partition
# pin by tens of picoseconds. The leaves are delayed onto their group's mean again, and each
# partition pin onto the registers' mean less its insertion delay and plus its centring offset, on
# the routed database's own parasitics. Where a partition pin came out late, the registers' root is
# delayed instead.

set ::sf_clock_balance_procs_only 1
set ::sf_update_parasitics {}
source $::env(SF_SCRIPTS)/top_clock_balance.tcl
unset ::sf_clock_balance_procs_only

# Take off a partition pin's last delay cell while the pin is late by more than half a cell
proc trim_late_partitions {clock_name tolerance} {
  set block [ord::get_db_block]
  set mean [register_mean $clock_name]
  set offsets [partition_offsets $clock_name]
  foreach entry [partition_insertions] {
    lassign $entry name insertion
    set target [expr {$mean + [dict get $offsets $name] - $insertion}]
    set pin [sta::find_pin $name/clk]
    set arrival [pin_arrival $pin]
    for {set removed 0} {$removed < 10} {incr removed} {
      set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
      set driver_inst [$driver getInst]
      if {![string match partition_clock_delay* [$driver_inst getName]]} break
      set input_arrival [pin_arrival [sta::find_pin [$driver_inst getName]/A]]
      set cell_delay [expr {$arrival - $input_arrival}]
      if {$arrival <= $target + max($tolerance, $cell_delay / 2.0)} break
      remove_buffers [$driver_inst getName]
      lappend ::sf_eco_extra_nets [[[[$block findInst $name] findITerm clk] getNet] getName]
      set arrival [pin_arrival $pin]
    }
    puts [format "Partition %s: clock pin at %.1f ps for a target of %.1f ps after taking off %d cells" \
      $name $arrival $target $removed]
  }
}

# The taps are left as routed. The repairs that follow time the ports from the register nearest the
# mean as the constraints found it before the trim, and a tap delayed here moved that register: the
# round then read +10 ps of hold at the west pass-through inputs and the routed top -21 ps.
balance_leaves $leaf_tolerance $leaf_delay_cell
# A partition pin that is late is no longer trimmed by taking its delay cells off: with the centring
# of run 031 the banks' pins were to come 20 ps earlier, and the removal stopped the incremental global
# route (GRT-0703, no segment at the pin). The registers' root takes delay instead, until every
# partition can be reached by adding delay alone (balance_partitions).
balance_partitions $clock_name $tolerance $delay_cell
