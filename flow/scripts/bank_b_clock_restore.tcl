# Revision B bank clock restore

set block [ord::get_db_block]

# Return the fourth round's hoisted leaves to their parents
# Each hoisted leaf put a far pin on a trunk net: clknet_0_clk_regs grew from 70 to 101 um of wire and
# the write gate's trunk from 127 to 183 um, so every other leaf of those trunks came 6 to 34 ps later
# at SS. Setup then missed by 39.0 ps and the register tree's port registers lay 54.0 ps from the mean
# (run 031).
set parents {
  clkbuf_4_2_0_clk_regs clkbuf_2_0_0_clk_regs
  eco_clock_split_15510 clkbuf_4_11_0_clk_regs
  clkbuf_leaf_35_u_write_gate.gated_clk clkbuf_2_1_0_u_write_gate.gated_clk
  clkbuf_leaf_37_u_write_gate.gated_clk clkbuf_2_1_0_u_write_gate.gated_clk
  clkbuf_leaf_38_u_write_gate.gated_clk clkbuf_2_1_0_u_write_gate.gated_clk
}
foreach {leaf parent} $parents {
  set input [[$block findInst $leaf] findITerm A]
  set parent_net [[[$block findInst $parent] findITerm Y] getNet]
  set trunk_net [$input getNet]
  if {$trunk_net eq $parent_net} {
    say "  $leaf: already below $parent"
    continue
  }
  $input disconnect
  $input connect $parent_net
  lappend ::sf_eco_extra_nets [$trunk_net getName] [$parent_net getName]
  say "  $leaf: from [$trunk_net getName] back to [$parent_net getName]"
}
set ::sf_eco_extra_nets [lsort -unique $::sf_eco_extra_nets]

# Note that the restored nets keep the fourth round's extracted wires and their moved pins have none,
# so this round's repairs see both trees later than they will be once routed. Parasitics read for
# these nets alone would replace those of every other net (read_spef -corner).

# Swap the late port registers' branches to SLVT
# With the trunks restored, the event pulse registers (behind the clock-split buffer) lay 56.3 ps
# after the mean of all registers at SS and 44.8 ps at FF, and the response data's three write-gate
# leaves up to 48.7 ps at SS, against 45.45 ps. Each buffer from those registers up to the delay
# chain or the clock gate takes its SLVT flavour, which changes no footprint. The delay chain keeps its
# flavour, since it also clocks the SRAMs, and swapped with the rest it moved the register tree 44 ps
# at SS but only 12 ps at FF.
set branches {
  eco_clock_split_15510 clkbuf_4_11_0_clk_regs clkbuf_2_2_0_clk_regs clkbuf_0_clk_regs clkbuf_regs_0_clk
  clkbuf_leaf_35_u_write_gate.gated_clk clkbuf_leaf_37_u_write_gate.gated_clk
  clkbuf_leaf_38_u_write_gate.gated_clk clkbuf_2_1_0_u_write_gate.gated_clk clkbuf_0_u_write_gate.gated_clk
}
foreach name $branches {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regsub {_(R|L|SL)$} $master _SL faster
  if {$faster eq $master} continue
  replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
  say "  $name: $master to $faster"
}
