# Revision B bank flow targets

REV_B_LEVEL = sf_bank_b
REV_B_BUILD = $(SF_ROOT)/build/flow_b
SF_REV_B_RTL ?= $(SF_ROOT)/build/rev_b/rtl

# Revision A's routed bank before its ECO rounds, which B takes its pins and macros from. The rounds
# move no pin and no macro, so B need not wait for them; the frozen compare below reads A's final bank
# (REV_A_BANK_ODB) and fails if any round had moved one.
FLOW_BUILD_A := $(FLOW_BUILD)
REV_A_FLOORPLAN_ODB ?= $(FLOW_BUILD_A)/sf_bank/results/asap7/sf_bank/base/6_final.odb
REV_A_BANK_ODB ?= $(FLOW_BUILD_A)/sf_bank/results/asap7/sf_bank/$(FINAL_VARIANT_sf_bank)/6_final.odb

# Build every B target in its own folder, on four threads
%-sf_bank_b: FLOW_BUILD = $(REV_B_BUILD)
%-sf_bank_b: TOP_BUILD = $(REV_B_BUILD)
%-sf_bank_b: FLOW_CORES = 4
FLOW_CORES_sf_bank_b = 4
%-sf_bank_b: export SF_REV_A_ODB = $(REV_A_FLOORPLAN_ODB)
%-sf_bank_b: export SF_REV_B_RTL := $(SF_REV_B_RTL)

rev_b_results = $(REV_B_BUILD)/$(REV_B_LEVEL)/results/asap7/$(REV_B_LEVEL)

.PHONY: inputs-sf_bank_b synth-sf_bank_b floorplan-sf_bank_b place-sf_bank_b cts-sf_bank_b redo-floorplan-sf_bank_b \
  redo-place-sf_bank_b redo-cts-sf_bank_b timing-sf_bank_b timing-cts-sf_bank_b loop-timing-sf_bank_b \
  clean-sf_bank_b frozen-sf_bank_b frozen-bad signoff-sf_bank_b

# Check for the patched RTL and revision A's database
inputs-sf_bank_b:
	@test -f $(SF_REV_B_RTL)/sf_bank.sv || { echo "$@: no $(SF_REV_B_RTL)/sf_bank.sv (make rev-b)"; exit 1; }
	@test -f $(REV_A_FLOORPLAN_ODB) || { echo "$@: no revision A database $(REV_A_FLOORPLAN_ODB)"; exit 1; }
	@echo "$@: RTL from $(SF_REV_B_RTL), floorplan from $(REV_A_FLOORPLAN_ODB)"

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


# Routing, finishing and the ECO rounds, as for revision A (rounds in flow/rounds/sf_bank_b.mk)
# Repair hold to 5 ps above the constraints' 8 ps uncertainty. With A's 20 ps the first round
# inserted 889 hold buffers, and 24 of them found no room beside the locked cells (DPL-0036).
%-sf_bank_b: export SF_ECO_HOLD_MARGIN = 5
# Time the nets that a round adds from placement, since the routed parasitics cover none of them:
# without it the first round read +25.1 ps and its routed database -114.5 ps (run 029).
%-sf_bank_b: export SF_ECO_ESTIMATE_NEW = 1
%-sf_bank_b: export SF_ECO_FULL_GLOBAL = 1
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
# B's flow starts from revision A's routed bank (its base step), beside A's ECO rounds
BASE_AFTER_sf_bank_b = --after base-sf_bank
signoff-sf_bank_b:
	-$(MAKE) --no-print-directory -C $(SF_ROOT) signoff-route-sf_bank_b
	-$(STAGE) frozen-sf_bank_b $(call after_final,sf_bank_b sf_bank) --input flow/sf_bank_b -- $(MAKE) -j 1 --no-print-directory -C $(SF_ROOT) frozen-sf_bank_b frozen-bad
