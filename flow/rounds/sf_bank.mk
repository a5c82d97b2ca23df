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
# A fifth round swaps one clock buffer to SLVT. Built from an empty folder on this flow (run 034), the
# fourth round's bank gave SIGNOFF FAIL on port skew alone: event_pulse[0], [1] and [2] 47.02 ps after
# the port registers' mean at SS (at most 45.45), behind eco_clock_split_15109 (BUFx12f, LVT, 35.4 ps
# at SS), a clock load split that only these three registers hang on; setup +20.3 ps, hold +19.7 ps.
# In a timing session on that sign-off's SS parasitics the swap took their clock 5.2 ps earlier (derated)
# and left their hold at +122.0 ps (run 035). The round changes no cell's place and no wire.
ECO_ROUNDS_sf_bank = base:eco eco:eco2 eco2:eco3 eco3:eco4 eco4:eco5
ECO_KIND_sf_bank_eco3 = vt
ECO_SETTINGS_sf_bank_eco4 = SF_ECO_DONT_USE=1 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=5 \
  SF_ECO_HOLD_MARGIN=5
ECO_KIND_sf_bank_eco5 = vt
ECO_SETTINGS_sf_bank_eco5 = SF_ECO_VT_CELLS="eco_clock_split_15109:SL"
FINAL_VARIANT_sf_bank = eco5
