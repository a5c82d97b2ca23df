# Revision B bank: ECO rounds on B's routed bank and the final variant
#
# Scoped file (scripts/stage.py): a step reads what this file sets only through its note (each round's
# kind and settings), its --input files and the steps it follows. Settings common to every B round are
# in flow/rev_b.mk.
#
# One round, on a fresh global and detailed route of every net. With its new nets estimated, the
# round's repair stopped inside the incremental global route (GRT-0703, no segment at a pin), and
# without the estimate its routed setup read -114.5 ps for +25.1 ps (run 029).
# A second round swaps threshold-voltage flavours alone, which moves no cell and changes no wire, on the
# first round's extracted parasitics (sign-off -87.5 ps on 68 endpoints after it, run 030).
ECO_ROUNDS_sf_bank_b = base:eco eco:eco2 eco2:eco3 eco3:eco4 eco4:eco5 eco5:eco6 eco6:eco7
ECO_KIND_sf_bank_b_eco2 = vt
# The swaps left -87.5 ps on the held-request gate's enable (run 031): s1_hold reaches the gate through
# the buffer tree of its 90 register enables, and the gate's clock pin sits 190 ps before the
# launching register's. A third round repairs on an incremental route with its new nets estimated
# and buffers kept (with removals the incremental route stopped on GRT-0703 in run 029), gives
# scan_out[1] its port buffer, and applies the flow's dont-use list.
ECO_SETTINGS_sf_bank_b_eco3 = SF_ECO_FULL_GLOBAL=0 SF_ECO_DONT_USE=1 SF_ECO_SETUP_ARGS=-skip_buffer_removal \
  SF_ECO_PRE_SCRIPT=eco_port_buffers.tcl SF_ECO_SLEW_MARGIN=5 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=10
# A fourth round brings the port registers' clocks near their mean (flow/scripts/bank_port_clocks.tcl):
# on the third round's routed parasitics 37 port registers lay 36 to 59 ps after it at SS, the
# response data's behind three leaves of the write gate, so those leaves skip a level of the tree.
# It also takes the held-request gate's enable from ahead of the buffers of its 90 register enables
# (flow/scripts/eco_gate_enables.tcl): the third round's repair read +8.2 ps there with its changed
# nets estimated, and its routed database the same -88.4 ps on unchanged cells, so this round repairs
# on the extracted parasitics alone.
ECO_SETTINGS_sf_bank_b_eco4 = SF_ECO_CLOCK_SCRIPT=bank_port_clocks.tcl SF_ECO_PRE_SCRIPT=eco_gate_enables.tcl \
  SF_ECO_FULL_GLOBAL=0 SF_ECO_ESTIMATE_NEW=0 SF_ECO_DONT_USE=1 SF_ECO_SETUP_ARGS=-skip_buffer_removal \
  SF_ECO_SLEW_MARGIN=5 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=10
# The fourth round's hoisted leaves lengthened the register tree's trunk from 70 to 101 um and the write
# gate's from 127 to 183 um, which made the other leaves 6 to 34 ps later at SS: setup -39.0 ps on 30
# endpoints (head_q[1] to s0_op_q[8], launched 27 ps later), port registers 54.0 ps from the mean, and
# rst_n to reset_q -12.4 ps of hold at FF (run 031). A fifth round returns the leaves to their parents
# and swaps the late port registers' branches to SLVT (flow/scripts/bank_b_clock_restore.tcl). Its
# setup repair only resizes and swaps flavours, since with the new nets unestimated a buffer's wire is
# not seen.
ECO_SETTINGS_sf_bank_b_eco5 = SF_ECO_CLOCK_SCRIPT=bank_b_clock_restore.tcl SF_ECO_FULL_GLOBAL=0 SF_ECO_ESTIMATE_NEW=0 \
  SF_ECO_DONT_USE=1 SF_ECO_SETUP_ARGS="-skip_buffer_removal -skip_buffering -skip_gate_cloning" \
  SF_ECO_SLEW_MARGIN=5 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=10
# The fifth round's routed bank met port skew (41.5 ps at SS, 44.8 ps at FF) but missed setup by 5.8 ps
# at reset_q, through the HB4xp67 that its hold repair put on rst_n against a clock that it saw 30 ps
# late, and hold by 2.0 ps at FF at hint_in_valid_q, which the repair left at -1.5 ps (RSZ-0064) with
# 119.2 ps of setup. A sixth round steps hold cells on short setup paths down a size and puts a delay
# cell ahead of each hold miss with setup to spare (flow/scripts/bank_b_hold_cells.tcl), on unchanged
# clocks.
ECO_SETTINGS_sf_bank_b_eco6 = SF_ECO_PRE_SCRIPT=bank_b_hold_cells.tcl SF_ECO_FULL_GLOBAL=0 SF_ECO_ESTIMATE_NEW=0 \
  SF_ECO_DONT_USE=1 SF_ECO_SETUP_ARGS="-skip_buffer_removal -skip_buffering -skip_gate_cloning" \
  SF_ECO_SLEW_MARGIN=5 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=10
# The sixth round met setup (+12.7 ps) and hold (+5.1 ps) at sign-off, but left four port registers
# (event_pulse[0], [1], [2], [5]) 45.96 ps from the mean at FF against 45.45 ps (run 032). A timing
# session on the sixth round's parasitics with two LVT BUFx24 delay buffers of the register tree
# (delaybuf_13_clk, delaybuf_14_clk) swapped to SLVT gave 44.4 ps at FF. A seventh round makes that swap
# alone (flow/scripts/eco_vt.tcl, SF_ECO_VT_CELLS), which moves no cell and changes no wire.
ECO_KIND_sf_bank_b_eco7 = vt
ECO_SETTINGS_sf_bank_b_eco7 = SF_ECO_VT_CELLS="delaybuf_13_clk:SL delaybuf_14_clk:SL"
FINAL_VARIANT_sf_bank_b = eco7
