# Revision A bank: ECO rounds on the routed bank and the final variant
#
# Scoped file (scripts/stage.py): a step reads what this file sets only through its note (each round's
# kind and settings), its --input files and the steps it follows, so a round added here leaves the
# keys of every earlier round, and of every step that does not start from this level, as they were.
#
# Each round is FROM:TO. The first (eco) starts from the routed database, each later one from the one
# before on its own extracted parasitics (flow/route.mk).
# The bank's third round swaps flavours alone: rebuilt on this flow, its second round read +25.3 ps
# and its routed database -78.2 ps (run 030), with no room left for another rerouted round.
# A fourth, rerouted round mends what the second left: a delay cell (HB1xp67) that its repair took as
# a slew buffer drives 18 fF of routed wire at 330 ps, which costs the s1_bypass_q paths about 100 ps
# (-7.1 ps at sign-off, run 030). It applies the flow's dont-use list, with margins that cover only
# that net and the paths near zero, since the bank's hold stood at +17.0 ps.
# A fifth round moves the event_pulse registers' clock leaf up the tree. On the bank with 12
# back-invalidation entries the fourth round's sign-off failed on port skew alone: event_pulse[0], [1]
# and [2] 69.8 ps after the port registers' mean at SS (at most 45.45), all three on one clock load
# split (eco_clock_split_15457); setup +6.7 ps, hold +15.7 ps (run 039). bank_port_clocks.tcl drives
# that split's buffer from one level higher (30.9 ps earlier), which reroutes its two nets: port
# registers 31.8 ps from the mean at SS, setup +6.8 ps, hold +13.6 ps in sign-off's timing checks.
# Release 1.0's fifth round instead swapped the split buffer of its own tree to SLVT (tag v1.0).
ECO_ROUNDS_sf_bank = base:eco eco:eco2 eco2:eco3 eco3:eco4 eco4:eco5
ECO_KIND_sf_bank_eco3 = vt
ECO_SETTINGS_sf_bank_eco4 = SF_ECO_DONT_USE=1 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=5 \
  SF_ECO_HOLD_MARGIN=5
ECO_SETTINGS_sf_bank_eco5 = SF_ECO_CLOCK_SCRIPT=bank_port_clocks.tcl SF_ECO_DONT_USE=1 SF_ECO_SLEW_MARGIN=0 \
  SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=5 SF_ECO_HOLD_MARGIN=5
FINAL_VARIANT_sf_bank = eco5
