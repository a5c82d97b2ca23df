# Revision B bank: ECO rounds on B's routed bank and the final variant
#
# Scoped file (scripts/stage.py): a step reads what this file sets only through its note (each round's
# kind and settings), its --input files and the steps it follows. Settings common to every B round are
# in flow/rev_b.mk.
#
# B's bank with 12 back-invalidation entries and its scan chains restitched after the tree
# (flow/sf_bank_b/config.mk) routes with setup -18.2 ps on 10 endpoints (held_valid_q to s0_op_q and
# the S0 gate's enable), hold +3.8 ps at FF, and scan_out[0] and [1] on their chains' last flops
# (flow timing of run 040's base). The first round repairs with its new nets estimated and buffers
# kept, gives the scan_out ports their buffers (eco_port_buffers.tcl), and applies the flow's dont-use
# list, with the margins of release 1.0's third B round. It routes every net again from a fresh global
# route (SF_ECO_FULL_GLOBAL, set for B in flow/rev_b.mk, which the later rounds turn off), as release
# 1.0's first B round did: on
# an incremental route its 31 changed cells and 980 rerouted nets stopped three times on pins without
# access (DRT-1231) in B's dense south strip, and the fourth detailed route stayed at 5,176
# violations (shorts and spacing on M2 to M5) through 64 iterations (run 040).
#
# Release 1.0's seven B rounds (tag v1.0) were written for the bank with 8 entries and chains stitched
# by place, whose base read setup -40.2 ps and hold -16.3 ps; their scripts bank_b_clock_restore.tcl and
# bank_b_hold_cells.tcl stay in flow/scripts/ and run at that tag.
ECO_ROUNDS_sf_bank_b = base:eco eco:eco2 eco2:eco3 eco3:eco4 eco4:eco5
ECO_SETTINGS_sf_bank_b_eco = SF_ECO_DONT_USE=1 SF_ECO_SETUP_ARGS=-skip_buffer_removal \
  SF_ECO_PRE_SCRIPT=eco_port_buffers.tcl SF_ECO_SLEW_MARGIN=5 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=10
# The first round's routed bank reads setup -18.9 ps on 34 endpoints (the S0 gate's enable and
# s0_op_q), hold -15.7 ps at FF on two write-data pins of u_tag_high, and 71 pins over the 320 ps slew
# limit at SS on seven nets (its sign-off, run 040): rerouted whole, its nets came out other than its
# repair had estimated them (+7.5 ps and +5.1 ps). The second round repairs on the first one's own
# parasitics and keeps their wires. Ahead of the repairs, flow/rounds/sf_bank_b_swaps.tcl swaps slow
# nets' drivers and cells on the paths short of setup to faster flavours of the same footprint, whose
# wires stay as routed: on run 041's trial that took setup to +1.9 ps with 30 swaps. The repairs then
# buffer the loads still over 300 ps, repair setup and hold, and route only what they change, on an
# incremental global route (SF_ECO_FULL_GLOBAL=0 over flow/rev_b.mk's setting). The script reaches the
# round's key through its digest in the settings.
SF_BANK_B_SWAPS = flow/rounds/sf_bank_b_swaps.tcl
ECO_SETTINGS_sf_bank_b_eco2 = SF_ECO_FULL_GLOBAL=0 SF_ECO_DONT_USE=1 SF_ECO_PRE_SCRIPT=../rounds/sf_bank_b_swaps.tcl \
  SF_ECO_PRE_SCRIPT_DIGEST=$(firstword $(shell sha256sum $(SF_ROOT)/$(SF_BANK_B_SWAPS) 2>/dev/null)) \
  SF_ECO_SETUP_ARGS=-skip_buffer_removal SF_ECO_SLEW_MARGIN=5 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=5 \
  SF_ECO_LOAD_SLEW=300
# The second round routed with 0 markers and, at its sign-off (run 041), met hold (+6.1 ps at FF) and
# slew, but missed setup by 5.0 ps at one endpoint (u_hint_queue.head_q[0] to s0_op_q[12]), through the
# load buffer that it had put on the queue head's net: the repair had estimated +7.6 ps from placement.
# A third round swaps flavours only (flow/scripts/eco_vt.tcl), so no cell moves and no wire changes.
# Its hold guard is absolute: it keeps a swap only while the flow's worst hold slack stays at the
# margin. The flow reads hold +4.1 ps on the second round (both corners loaded; sign-off +6.1 ps at
# FF), so with flow/rev_b.mk's 5 ps it kept none of 24 swaps (run 041); the guard is set at 4 ps.
ECO_KIND_sf_bank_b_eco3 = vt
ECO_SETTINGS_sf_bank_b_eco3 = SF_ECO_SETUP_MARGIN=10 SF_ECO_HOLD_MARGIN=4
# The second round's sign-off also failed the port registers' clock arrivals: 6 of 270 lie over
# 45.45 ps from their mean, event_pulse[2] 67.9 ps after it at SS (run 041). A fourth round moves
# each such register onto a near leaf of its own gated clock (flow/scripts/bank_port_clocks.tcl, as
# revision A's fifth round does) and routes the leaves again incrementally, with the repairs held to
# what the moves break (hold guard at the flow's 4 ps, as in the third round).
ECO_SETTINGS_sf_bank_b_eco4 = SF_ECO_FULL_GLOBAL=0 SF_ECO_CLOCK_SCRIPT=bank_port_clocks.tcl SF_ECO_DONT_USE=1 \
  SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=5 SF_ECO_HOLD_MARGIN=4
# The fourth round's move put two more registers on the write gate's first buffer, which launched
# write_way_q[2] 12 ps later, and its sign-off missed setup by 0.3 ps at the S0 gate's enable (run 041).
# Every cell on that path is already SLVT, so a fifth round, flavours only, swaps the clock leaf that
# launches it (18 internal registers, no port register) to SLVT: the flow then reads setup +6.6 ps
# and the same worst hold (+1.4 ps with both corners loaded, one endpoint under 4 ps as before).
ECO_KIND_sf_bank_b_eco5 = vt
ECO_SETTINGS_sf_bank_b_eco5 = SF_ECO_VT_CELLS=clkbuf_leaf_35_u_write_gate.gated_clk:SL SF_ECO_SETUP_MARGIN=5
FINAL_VARIANT_sf_bank_b = eco5
