# Front end: ECO rounds on the routed front end and the final variant
#
# Scoped file (scripts/stage.py): a step reads what this file sets only through its note (each round's
# kind and settings), its --input files and the steps it follows.
#
# The front end's second round is not taken: its incremental route of 15,719 nets had not converged
# when the first round's sign-off was run (run 020).
ECO_ROUNDS_sf_frontend = base:eco
# The front end's extraction equals sign-off's, and its routed hold was +7.3 ps. With the bank's
# margins (hold 20 ps, slew 25%) its ECO added 661 hold buffers and rerouted 21,318 nets, so it
# repairs with small margins that cover only the rerouted wires.
ECO_SETTINGS_sf_frontend = SF_ECO_HOLD_MARGIN=3 SF_ECO_SLEW_MARGIN=10 SF_ECO_SETUP_MARGIN=10
# Its incremental routes of 1,295 nets then stopped on pins without access (DRT-1231) in three
# rounds, so its ECO swaps threshold-voltage flavours alone, which changes no wire.
ECO_KIND_sf_frontend = vt
FINAL_VARIANT_sf_frontend = eco
