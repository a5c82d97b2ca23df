# Revision B bank flow targets

REV_B_LEVEL = sf_bank_b
REV_B_BUILD = $(SF_ROOT)/build/flow_b
SF_REV_B_RTL ?= $(SF_ROOT)/build/rev_b/rtl

# Revision A's final bank, which B takes its pins, macros and grid from
FLOW_BUILD_A := $(FLOW_BUILD)
REV_A_BANK_ODB ?= $(FLOW_BUILD_A)/sf_bank/results/asap7/sf_bank/$(FINAL_VARIANT_sf_bank)/6_final.odb

# Build every B target in its own folder, on four threads
%-sf_bank_b: FLOW_BUILD = $(REV_B_BUILD)
%-sf_bank_b: TOP_BUILD = $(REV_B_BUILD)
%-sf_bank_b: FLOW_CORES = 4
FLOW_CORES_sf_bank_b = 4
%-sf_bank_b: export SF_REV_A_ODB = $(REV_A_BANK_ODB)
%-sf_bank_b: export SF_REV_B_RTL := $(SF_REV_B_RTL)

rev_b_results = $(REV_B_BUILD)/$(REV_B_LEVEL)/results/asap7/$(REV_B_LEVEL)

.PHONY: inputs-sf_bank_b synth-sf_bank_b floorplan-sf_bank_b place-sf_bank_b cts-sf_bank_b redo-floorplan-sf_bank_b \
  redo-place-sf_bank_b redo-cts-sf_bank_b timing-sf_bank_b timing-cts-sf_bank_b loop-timing-sf_bank_b \
  clean-sf_bank_b frozen-sf_bank_b frozen-bad signoff-sf_bank_b

# Check for the patched RTL and revision A's database
inputs-sf_bank_b:
	@test -f $(SF_REV_B_RTL)/sf_bank.sv || { echo "$@: no $(SF_REV_B_RTL)/sf_bank.sv (make rev-b)"; exit 1; }
	@test -f $(REV_A_BANK_ODB) || { echo "$@: no revision A database $(REV_A_BANK_ODB)"; exit 1; }
	@echo "$@: RTL from $(SF_REV_B_RTL), floorplan from $(REV_A_BANK_ODB)"

# Synthesis, floorplan from revision A, placement and clock tree
synth-sf_bank_b: inputs-sf_bank_b
	$(call flow_make,$(REV_B_LEVEL)) synth
floorplan-sf_bank_b: inputs-sf_bank_b
	$(call flow_make,$(REV_B_LEVEL)) floorplan
place-sf_bank_b: inputs-sf_bank_b
	$(call flow_make,$(REV_B_LEVEL)) place
cts-sf_bank_b: inputs-sf_bank_b
	$(call flow_make,$(REV_B_LEVEL)) cts
redo-floorplan-sf_bank_b:
	$(call flow_make,$(REV_B_LEVEL)) do-floorplan
redo-place-sf_bank_b:
	$(call flow_make,$(REV_B_LEVEL)) do-place
redo-cts-sf_bank_b:
	$(call flow_make,$(REV_B_LEVEL)) do-cts

# Placed and tree timing, and the loop from read data to write data
timing-sf_bank_b:
	$(call flow_make,$(REV_B_LEVEL)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing_func SF_REPORT_STAGE=3_place SF_REPORT_MODE=func
	$(call flow_make,$(REV_B_LEVEL)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing_shift SF_REPORT_STAGE=3_place SF_REPORT_MODE=shift
timing-cts-sf_bank_b:
	$(call flow_make,$(REV_B_LEVEL)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=4_cts_timing_func SF_REPORT_STAGE=4_cts SF_REPORT_MODE=func
	$(call flow_make,$(REV_B_LEVEL)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=4_cts_timing_shift SF_REPORT_STAGE=4_cts SF_REPORT_MODE=shift
LOOP_STAGE ?= 3_place
LOOP_VARIANT ?= base
loop-timing-sf_bank_b:
	$(call flow_make,$(REV_B_LEVEL)) FLOW_VARIANT=$(LOOP_VARIANT) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/rev_b_loop_timing.tcl \
	  RUN_LOG_NAME_STEM=$(LOOP_STAGE)_loop_timing SF_REPORT_STAGE=$(LOOP_STAGE)
clean-sf_bank_b:
	rm -rf $(REV_B_BUILD)/$(REV_B_LEVEL)

# Routing, finishing and the ECO rounds, as for revision A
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

# Repair hold to 5 ps above the constraints' 8 ps uncertainty. With A's 20 ps the first round
# inserted 889 hold buffers, and 24 of them found no room beside the locked cells (DPL-0036).
%-sf_bank_b: export SF_ECO_HOLD_MARGIN = 5
# Time the nets that a round adds from placement, since the routed parasitics cover none of them:
# without it the first round read +25.1 ps and its routed database -114.5 ps (run 029).
%-sf_bank_b: export SF_ECO_ESTIMATE_NEW = 1
%-sf_bank_b: export SF_ECO_FULL_GLOBAL = 1
FINAL_VARIANT_sf_bank_b = eco7
# The ECO rules name their folders when they are defined, so B's folder is set around them.
$(eval $(call route_level,$(REV_B_LEVEL)))
FLOW_BUILD := $(REV_B_BUILD)
$(eval $(call eco_level,$(REV_B_LEVEL)))
FLOW_BUILD := $(FLOW_BUILD_A)

# Views for the revision B top, from VIEW_SOURCE as for revision A
$(eval $(call view_level,$(REV_B_LEVEL)))

# Macros and power grid against revision A, at FROZEN_STAGE (final: after the ECO)
FROZEN_STAGE ?= final
frozen_b_db = $(if $(filter final,$(FROZEN_STAGE)),$(rev_b_results)/$(FINAL_VARIANT_sf_bank_b)/6_final.odb,$(rev_b_results)/base/$(FROZEN_STAGE).odb)
frozen-sf_bank_b:
	python3 $(SF_ROOT)/scripts/compare_frozen.py --odb $(frozen_b_db) --reference $(REV_A_BANK_ODB)

# The compare must find a moved macro and a changed strap, and nothing else, in a database
# that passes. An exit code of 2 is a compare that could not run, and fails here.
FROZEN_BAD_CASES = compare_frozen_moved_macro:macro compare_frozen_changed_strap:grid
frozen-bad:
	@for case in $(FROZEN_BAD_CASES); do \
	  name=$${case%:*}; kind=$${case#*:}; log=$(REV_B_BUILD)/$$name.log; mkdir -p $(REV_B_BUILD); \
	  echo "frozen-bad: $$name"; \
	  python3 $(SF_ROOT)/scripts/compare_frozen.py --odb $(frozen_b_db) --reference $(REV_A_BANK_ODB) \
	    --edit $(SF_ROOT)/tests/cases/$$name.tcl > $$log; status=$$?; cat $$log; \
	  test $$status -eq 1 || { echo "frozen-bad: $$name gave exit code $$status, expected 1"; exit 1; }; \
	  grep -q "^DIFF $$kind " $$log || { echo "frozen-bad: $$name found no $$kind difference"; exit 1; }; \
	  ! grep "^DIFF " $$log | grep -v -q "^DIFF $$kind " || { echo "frozen-bad: $$name found other differences"; exit 1; }; \
	done
	@echo "frozen-bad: both planted faults found"

# Revision B's bank in make signoff, once revision A's final bank is built and the patched sources
# are made (make rev-b): the flow to GDS and both ECO rounds (final-sf_bank_b, from the routing
# rules), then sign-off and the two compares
base-sf_bank_b: inputs-sf_bank_b
signoff-sf_bank_b:
	-$(MAKE) --no-print-directory -C $(SF_ROOT) signoff-route-sf_bank_b
	-$(STAGE) frozen-sf_bank_b -- $(MAKE) --no-print-directory -C $(SF_ROOT) frozen-sf_bank_b frozen-bad
