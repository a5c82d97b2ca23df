# Revision B bank: ECO rounds on B's routed bank and the final variant
#
# Scoped file (scripts/stage.py): a step reads what this file sets only through its note (each round's
# kind and settings), its --input files and the steps it follows. Settings common to every B round are
# in flow/rev_b.mk.
#
# B's bank with 12 back-invalidation entries and its scan chains restitched after the tree
# (flow/sf_bank_b/config.mk) routes with setup -18.2 ps on 10 endpoints (held_valid_q to s0_op_q and
# the S0 gate's enable), hold +3.8 ps at FF, and scan_out[0] and [1] on their chains' last flops
# (flow timing of run 040's base). One round repairs with its new nets estimated and buffers kept,
# gives the scan_out ports their buffers (eco_port_buffers.tcl), and applies the flow's dont-use list,
# with the margins of release 1.0's third B round. It routes every net again from a fresh global route
# (SF_ECO_FULL_GLOBAL, set for every B round in flow/rev_b.mk), as release 1.0's first B round did: on
# an incremental route its 31 changed cells and 980 rerouted nets stopped three times on pins without
# access (DRT-1231) in B's dense south strip, and the fourth detailed route stayed at 5,176
# violations (shorts and spacing on M2 to M5) through 64 iterations (run 040).
#
# Release 1.0's seven B rounds (tag v1.0) were written for the bank with 8 entries and chains stitched
# by place, whose base read setup -40.2 ps and hold -16.3 ps; their scripts bank_b_clock_restore.tcl and
# bank_b_hold_cells.tcl stay in flow/scripts/ and run at that tag.
ECO_ROUNDS_sf_bank_b = base:eco
ECO_SETTINGS_sf_bank_b_eco = SF_ECO_DONT_USE=1 SF_ECO_SETUP_ARGS=-skip_buffer_removal \
  SF_ECO_PRE_SCRIPT=eco_port_buffers.tcl SF_ECO_SLEW_MARGIN=5 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=10
FINAL_VARIANT_sf_bank_b = eco
