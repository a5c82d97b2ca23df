# Front end: ECO rounds on the routed front end and the final variant
#
# Scoped file (scripts/stage.py): a step reads what this file sets only through its note (each round's
# kind and settings), its --input files and the steps it follows.
#
# The front end's second round is not taken: its incremental route of 15,719 nets had not converged
# when the first round's sign-off was run (run 020).
ECO_ROUNDS_sf_frontend = base:eco eco:eco2
# The front end's extraction equals sign-off's, and its routed hold was +7.3 ps. With the bank's
# margins (hold 20 ps, slew 25%) its ECO added 661 hold buffers and rerouted 21,318 nets, so it
# repairs with small margins that cover only the rerouted wires.
ECO_SETTINGS_sf_frontend = SF_ECO_HOLD_MARGIN=3 SF_ECO_SLEW_MARGIN=10 SF_ECO_SETUP_MARGIN=10
# Its incremental routes of 1,295 nets then stopped on pins without access (DRT-1231) in three
# rounds, so its ECO swaps threshold-voltage flavours alone, which changes no wire.
ECO_KIND_sf_frontend = vt
# A second round mends what the front end with the credit repair failed in sign-off's electrical check
# (run 039): slew over 320 ps at SS on three nets whose far loads the resizer does not see, since it
# judges a net's slew at its driver (a scan-enable branch of 87 clock-gate SE pins on one BUFx10,
# 359.3 ps; net2929, 37 loads on a BUFx6f, 329.2 ps; _04392_), and the two scan_out ports, left on
# their chains' last flops by the restitch after the tree. It buffers those ports again
# (eco_port_buffers.tcl) and puts a buffer before the loads over 300 ps (SF_ECO_LOAD_SLEW). Its first
# preview, without the load buffers and without setup repair, left net2929 at 329.1 ps and an input
# port path at -0.2 ps in sign-off, where the round's source read +0.9 ps (run 040), so it repairs
# setup to 5 ps.
ECO_KIND_sf_frontend_eco2 = route
# On the front end of run 042 the round's incremental route left 1,004 spacing markers between clock
# nets, whose double-spacing rule the global route had dropped, and the supply rails; its preparation
# therefore also takes the clock nets' rule off (flow/rounds/sf_frontend_eco2_pre.tcl; the digest puts
# the script in the round's note). At commit 899f32f the round ran with eco_port_buffers.tcl alone.
SF_FRONTEND_ECO2_PRE = flow/rounds/sf_frontend_eco2_pre.tcl
ECO_SETTINGS_sf_frontend_eco2 = SF_ECO_PRE_SCRIPT=../rounds/sf_frontend_eco2_pre.tcl \
  SF_ECO_PRE_SCRIPT_DIGEST=$(firstword $(shell sha256sum $(SF_ROOT)/$(SF_FRONTEND_ECO2_PRE) 2>/dev/null)) \
  SF_ECO_DONT_USE=1 SF_ECO_LOAD_SLEW=300 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=5
FINAL_VARIANT_sf_frontend = eco2

# The own checks' makefiles (tests/own/) name the front end's first round, and a change there would
# restart every step of the build, so its final variant's files are named for them here, ahead of
# their defaults (this file is included first)
FINAL_NETLIST_sf_frontend = build/flow/sf_frontend/results/asap7/sf_frontend/$(FINAL_VARIANT_sf_frontend)/6_final.v
FINAL_SPEF_sf_frontend = build/flow/sf_frontend/results/asap7/sf_frontend/$(FINAL_VARIANT_sf_frontend)/6_final.spef
SCAN_NETLIST_sf_frontend = build/flow/sf_frontend/results/asap7/sf_frontend/$(FINAL_VARIANT_sf_frontend)/6_final.v
TARGETS_FRONTEND_FINAL_ODB = build/flow/sf_frontend/results/asap7/sf_frontend/$(FINAL_VARIANT_sf_frontend)/6_final.odb
