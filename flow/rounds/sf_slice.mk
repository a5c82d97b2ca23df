# Revision A top: ECO rounds on the routed top and the final variant
#
# Scoped file (scripts/stage.py): a step reads what this file sets only through its note (each round's
# settings), its --input files and the steps it follows, so a round added here leaves the keys of every
# earlier round, and of every step that does not start from the top, as they were.
#
# Clock trim, hold, slew and timing ECO on the routed top, in three rounds. The first trims the
# partition feeds and leaves on the routed parasitics, estimates the nets that it adds from
# placement, turns hold cells on paths that miss setup into repeaters, gives ports their buffers
# again and delays the register-port reset synchronizer (flow/scripts/top_eco_prepare.tcl). Its
# cells find no room in the north strip past the routed wires (192 markers through 64 passes, run
# 025), so it routes every net again on its guides, which leaves a few nets longer than before: in
# run 030 the scan-enable net of a retiming group came out at 746 ps of slew for a repair to 240. The
# second round repairs slew and hold on those extracted parasitics without setup repair, gives a
# buffer to each net whose far loads pass 250 ps, and routes incrementally.
# A second full round on the first one's routed top (run 027) did not route: its incremental global
# route ran over 70 minutes in maze routing, a fresh global route ended with 3,130 overflows beside
# banks 2 and 3, and the incremental route bounded to ten overflow iterations left detours of over
# 1 mm on hold cells' nets. With a hold margin of 15 ps the first round's incremental route also
# stalled (run 028); at 10 ps it routes.
ECO_ROUNDS_sf_slice = base:eco eco:eco2 eco2:eco3 eco3:eco4 eco4:eco5 eco5:eco6 eco6:eco7 eco7:eco8 eco8:eco9
FINAL_VARIANT_sf_slice = eco9
# The finer partition trim (SF_PARTITION_FINE_CELLS, SF_PARTITION_FLAVOUR_TRIM) brought each pin within
# 1 ps of its target, but the round's hold repair then stopped on a Tcl error ("missing
# close-bracket") that the same repair without it does not give (run 030), so it is left out.
# Every round applies the flow's dont-use list to its repairs (SF_ECO_DONT_USE; see flow/scripts/eco.tcl).
TOP_ECO_SETTINGS_eco = SF_ECO_DONT_USE=1 SF_ECO_CLOCK_SCRIPT=top_clock_trim.tcl SF_CLOCK_CENTRE=1 SF_ECO_PRE_SCRIPT=top_eco_prepare.tcl \
  SF_ECO_ESTIMATE_NEW=1 SF_ECO_SETUP_ARGS=-skip_buffer_removal SF_ECO_HOLD_MARGIN=10 SF_ECO_SETUP_MARGIN=10
TOP_ECO_FULL_ROUTE_eco = 1
TOP_ECO_SETTINGS_eco2 = SF_ECO_CLOCK_SCRIPT=top_clock_feed_trim.tcl SF_CLOCK_CENTRE=1 SF_ECO_DONT_USE=1 SF_ECO_ESTIMATE_NEW=1 SF_ECO_REPAIRS=hold SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_HOLD_MARGIN=5 \
  SF_ECO_LOAD_SLEW=250 SF_ECO_LOAD_AT_CENTRE=1
TOP_ECO_FULL_ROUTE_eco2 = 0
# The second round also trims the partitions' feeds by their buffers' flavours on the first round's
# routed parasitics (flow/scripts/top_clock_feed_trim.tcl): the first round's whole delay cells left
# the front end's pin 12 ps late in run 031.
# The third round repairs setup too, since the second round's load splits left two nets slow
# (cfg_policy[1] at -52.7 ps, run 030). It splits loads over 290 ps: at the limit itself (320 ps) one
# load came out at 473 ps once routed (run 030), since its new wires are only estimated.
TOP_ECO_SETTINGS_eco3 = SF_ECO_DONT_USE=1 SF_ECO_ESTIMATE_NEW=1 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 \
  SF_ECO_HOLD_MARGIN=5 SF_ECO_SETUP_MARGIN=10 SF_ECO_SETUP_ARGS=-skip_buffer_removal SF_ECO_LOAD_SLEW=290 \
  SF_ECO_LOAD_AT_CENTRE=1
# A fourth round repairs on views whose inputs' setup and hold arcs carry the partitions' own
# variation (flow/scripts/timing_model.tcl): on the third round's top flat timing missed setup by 10.3
# ps at a bank's scan input that the top's sign-off met, and hold by 0.5 ps at a west pass-through
# input. It splits slow loads halfway from their driver, since two buffers that the earlier rounds put
# at their single far load kept its wire on their inputs (406.8 and 336.4 ps at SS), and repairs hold
# to 8 ps.
# It also trims the partitions' feeds by flavour to offsets given for the slow corner (banks -13 ps,
# front end +9 ps from the top registers' mean). The first round's centring saw the slow corner alone
# and put the banks 21 ps and the front end 0 ps before the top's registers; flat clock arrival of the
# third round's top then passed at SS (42.75 ps) but missed at TT (47.17 ps) and FF (50.65 ps), where
# the banks sat 23 ps and the front end 24 ps before the top's registers. Offsets of -13 and +9 at SS
# put every corner's registers within about 43 ps of their mean by the same report's ranges.
TOP_ECO_SETTINGS_eco4 = SF_ECO_CLOCK_SCRIPT=top_clock_feed_trim.tcl SF_CLOCK_CENTRE=1 \
  SF_CLOCK_OFFSETS="sf_bank:-13 sf_frontend:9" SF_ECO_DONT_USE=1 SF_ECO_ESTIMATE_NEW=1 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 \
  SF_ECO_HOLD_MARGIN=8 SF_ECO_SETUP_MARGIN=10 SF_ECO_SETUP_ARGS=-skip_buffer_removal SF_ECO_LOAD_SLEW=290
TOP_ECO_FULL_ROUTE_eco4 = 0
# A fifth round gives each net whose far loads are still slow a chain of buffers, one every 40 um from
# its driver: the fourth round's single buffers, halfway along, left cfg_policy[1] and two more nets
# at 339 to 400 ps at their far end (run 031).
TOP_ECO_SETTINGS_eco5 = SF_ECO_DONT_USE=1 SF_ECO_ESTIMATE_NEW=1 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 \
  SF_ECO_HOLD_MARGIN=8 SF_ECO_SETUP_MARGIN=10 SF_ECO_SETUP_ARGS=-skip_buffer_removal SF_ECO_LOAD_SLEW=290 \
  SF_ECO_LOAD_SPAN=40
TOP_ECO_FULL_ROUTE_eco5 = 0
# A sixth round splits loads that spread over more than the span into groups, a buffer at the centre
# of each: the fifth round left cfg_policy[1] driving the four banks' pins from one buffer at their
# centre (72 fF, 1,057 ps of slew at bank 0, setup -66.4 ps at SS, run 031).
TOP_ECO_SETTINGS_eco6 = $(TOP_ECO_SETTINGS_eco5)
TOP_ECO_FULL_ROUTE_eco6 = 0
# A seventh round closes what flat timing and the clock arrival report found on the sixth (run 031).
# The load splits had placed their buffers by the partitions' origins, so bank 0's cfg_policy[0] kept
# 16 fF of wire and 145 ps at its pin, where the bank's hold delay cell took about 40 ps more than its
# view said (flat setup -8.2 ps). Loads now take their pins' places (SF_ECO_PIN_PLACES), the views'
# setup arcs follow the edge at the pin, and a partition input over 180 ps gets a buffer beside it. The
# clock trim weighs SS, TT and FF together, from the sixth round's flat clock report
# (flow/scripts/top_clock_corner_trim.tcl), which missed only at FF (46.23 ps against 45.45).
TOP_ECO_BEFORE_eco7 = eco-clock-report-$(TOP_LEVEL)
TOP_ECO_SETTINGS_eco7 = SF_ECO_CLOCK_SCRIPT=top_clock_corner_trim.tcl \
  SF_CLOCK_REPORT=$(TOP_RESULTS)/eco6/clock_report/$(TOP_LEVEL)/clock.txt SF_ECO_DONT_USE=1 SF_ECO_ESTIMATE_NEW=1 \
  SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_HOLD_MARGIN=8 SF_ECO_SETUP_MARGIN=10 \
  SF_ECO_SETUP_ARGS=-skip_buffer_removal SF_ECO_LOAD_SLEW=290 SF_ECO_LOAD_SPAN=40 SF_ECO_PIN_PLACES=1 SF_ECO_PIN_SLEW=180
TOP_ECO_FULL_ROUTE_eco7 = 0
# An eighth round resizes the input ports' slow small buffers on paths within 30 ps of setup
# (flow/scripts/top_port_drivers.tcl): the seventh round's flat timing missed setup by 14.1 ps from
# scan_in[3], whose BUFx2 drove 23 fF at 117 ps, while the clock report passed at every corner (FF
# 45.10 ps), so the round has no clock step.
TOP_ECO_SETTINGS_eco8 = SF_ECO_PRE_SCRIPT=top_port_drivers.tcl SF_PORT_DRIVER_SLEW=80 SF_PORT_DRIVER_SLACK=30 SF_ECO_DONT_USE=1 \
  SF_ECO_ESTIMATE_NEW=1 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_HOLD_MARGIN=8 SF_ECO_SETUP_MARGIN=10 \
  SF_ECO_SETUP_ARGS=-skip_buffer_removal SF_ECO_LOAD_SLEW=290 SF_ECO_LOAD_SPAN=40 SF_ECO_PIN_PLACES=1 SF_ECO_PIN_SLEW=180
TOP_ECO_FULL_ROUTE_eco8 = 0
# A ninth round repairs against port budgets 10 ps tighter for setup and 13 ps for hold
# (SF_ECO_PORT_MARGINS): on the eighth round the top's sign-off met scan_in[3] to bank 1 by 0.4 ps
# where flat timing missed by 5.7 ps, and every port path held at least 10.9 ps in the top's timing
# where flat timing missed by 0.73 ps at pt_in[278], since flat timing takes the port budgets from
# another reference register. With a hold margin of 3 ps the round changed nothing there.
TOP_ECO_SETTINGS_eco9 = SF_ECO_PORT_MARGINS="10 13" SF_ECO_DONT_USE=1 \
  SF_ECO_ESTIMATE_NEW=1 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_HOLD_MARGIN=8 SF_ECO_SETUP_MARGIN=10 \
  SF_ECO_SETUP_ARGS=-skip_buffer_removal SF_ECO_LOAD_SLEW=290 SF_ECO_LOAD_SPAN=40 SF_ECO_PIN_PLACES=1 SF_ECO_PIN_SLEW=180
TOP_ECO_FULL_ROUTE_eco9 = 0
TOP_ECO_FULL_ROUTE_eco3 = 0
