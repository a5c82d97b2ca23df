# Snoop filter slice

SHELL := /bin/bash
export TMPDIR := /tmp
JOBS ?= 8
LEVELS := sf_bank sf_frontend sf_slice

.PHONY: ci bench mutants early model signoff clean check-sf_frontend-planted

# Continuous integration (the README's test command)
ci:
	python3 scripts/ci.py

# Function checks of every level
bench: $(LEVELS:%=bench-%)
bench-%:
	signoff run signoff/$*.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_$*

mutants: $(LEVELS:%=mutants-%)
mutants-%:
	signoff run signoff/$*.toml -j $(JOBS) --only mutants --out build/signoff/mutants_$*

# Constraints and taps of every level before routing
early: $(LEVELS:%=early-%) early-sf_bank_b
	$(MAKE) early-sf_slice_b
early-sf_bank early-sf_frontend: early-%: place-%
	signoff run signoff/$*.toml -j $(JOBS) --early build/flow/$*/results/asap7/$*/base/3_place.odb \
	  --out build/signoff/early_$*
# Write the two partitions' views side by side, which takes the bank's few minutes off CI's longest lane
early-sf_slice: place-sf_bank place-sf_frontend
	$(MAKE) -j 2 views
	$(MAKE) synth-sf_slice
	signoff run signoff/sf_slice.toml -j $(JOBS) --early build/flow_top/sf_slice/results/asap7/sf_slice/base/1_2_yosys.v \
	  --out build/signoff/early_sf_slice

# Revision B's levels on their synthesized netlists, since CI places neither. B's bank is synthesized
# without inputs-sf_bank_b, whose routed revision A bank only the floorplan reads.
early-sf_bank_b:
	@test -f $(SF_REV_B_RTL)/sf_bank.sv || { echo "$@: no $(SF_REV_B_RTL)/sf_bank.sv (make rev-b)"; exit 1; }
	$(call flow_make,sf_bank_b) synth
	signoff run signoff/sf_bank_b.toml -j $(JOBS) --early $(rev_b_results)/base/1_2_yosys.v \
	  --out build/signoff/early_sf_bank_b

# B's top netlist is revision A's with B's ID code, as in start-sf_slice_b. Until B's final views are
# written to build/flow_top_b/views (never in CI), no path into or out of the partitions is judged.
early-sf_slice_b:
	@test -f $(SF_REV_B_RTL)/sf_pkg.sv || { echo "$@: no $(SF_REV_B_RTL)/sf_pkg.sv (make rev-b)"; exit 1; }
	@test -f $(TOP_BUILD)/$(TOP_LEVEL)/results/asap7/$(TOP_LEVEL)/base/1_2_yosys.v || \
	  { echo "$@: no synthesized revision A top (make early-sf_slice)"; exit 1; }
	mkdir -p $(TOP_B_RESULTS)/base
	python3 scripts/patch_block_id.py --netlist $(TOP_BUILD)/$(TOP_LEVEL)/results/asap7/$(TOP_LEVEL)/base/1_2_yosys.v \
	  --rtl-a rtl --rtl-b $(SF_REV_B_RTL) --out $(TOP_B_RESULTS)/base/1_2_yosys.v
	signoff run signoff/sf_slice_b.toml -j $(JOBS) --early $(TOP_B_RESULTS)/base/1_2_yosys.v \
	  --out build/signoff/early_sf_slice_b

# Floorplan check of the placed front end on planted faults. Each fault must be named in the check's
# output, because a case that stops OpenROAD also exits with 1.
FRONTEND_PLANTED_FAULTS = "port rst_n is on the south edge, expected north" \
  "port bank_req_valid[1] is on the west edge, expected north" "scan flops on no chain"
check-sf_frontend-planted:
	@log=$(FLOW_BUILD)/sf_frontend/check_floorplan_planted.log; \
	python3 scripts/check_floorplan.py --level sf_frontend \
	  --odb $(FLOW_BUILD)/sf_frontend/results/asap7/sf_frontend/base/3_place.odb \
	  --edit tests/cases/check_floorplan_bad_frontend.tcl > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -eq 1 || { echo "$@: exit code $$status, expected 1"; exit 1; }; \
	for fault in $(FRONTEND_PLANTED_FAULTS); do \
	  grep "^FAIL: " $$log | grep -qF "$$fault" || { echo "$@: not found: $$fault"; exit 1; }; \
	done; \
	echo "$@: every planted fault found"

# Queue depth study of the sustained rate
depths:
	python3 scripts/bench_depth.py --depths 4 8 12 --jobs 3

# Full build of every level to GDS from a clean checkout, ECOs included, then sign-off and the
# project's own checks, and the hand-off views (make signoff).
#
# The build is a graph of steps, run four at a time: each partition's flow and ECO rounds, then the top
# and revision B's bank beside it (B needs only revision A's final bank), then revision B's top. Each
# level's sign-off runs as soon as its level is built, on fewer threads, beside the next build step, and
# the hand-off views of each level once it is built. Every long step runs through scripts/stage.py, which
# skips a step that has run to completion on the same sources (a content key, not file dates), so that
# a build stopped at the end of a session goes on from its last finished step in the next. A level that
# is not signed off stops nothing; the last step lists every verdict and fails if any did not pass.
PARTITIONS := sf_bank sf_frontend
STAGE = python3 $(SF_ROOT)/scripts/stage.py
# The testbench, revision B's patch of it and the design descriptions, which only the sign-off and
# own-check steps read
BENCH_INPUTS = --input tb --input eco/rev_b_tb.patch --input designs
# The step that made a level's VARIANT: its flow to GDS (base-LEVEL, or the top's route-sf_slice), or
# one of its ECO rounds (LEVEL-VARIANT). Revision B's top is one step (sf_slice_b). A step names the
# steps it starts from with --after, so that its key follows theirs (scripts/stage.py).
BASE_STEP_sf_slice = route-sf_slice
FINAL_STEP_sf_slice_b = sf_slice_b
variant_step = $(if $(filter base,$(2)),$(or $(BASE_STEP_$(1)),base-$(1)),$(1)-$(2))
final_step = $(or $(FINAL_STEP_$(1)),$(call variant_step,$(1),$(FINAL_VARIANT_$(1))))
after_final = $(foreach level,$(1),--after $(call final_step,$(level)))
SIGNOFF_STAGES := signoff-sf_bank signoff-sf_frontend signoff-sf_slice signoff-sf_bank_b signoff-sf_slice_b \
  frozen-sf_bank_b own-checks own-checks-b targets-b
RELEASE_JOBS ?= 4
.PHONY: final-partitions final-top signoff-levels signoff-top signoff-top-b own-checks own-checks-run signoff-verdicts \
  signoff-build release-base-sf_bank release-base-sf_frontend release-partition-sf_bank release-partition-sf_frontend release-top release-bank-b release-top-b \
  release-signoff-sf_bank release-signoff-sf_frontend release-signoff-bank-b release-signoff-top release-signoff-top-b \
  release-own-checks release-own-checks-b own-checks-b targets-b release-handoff-partitions release-handoff
# The release's run record (RELEASE_RUN) names the hand-off views' source, and sign-off records its figures.
RELEASE_RUN ?= 042
signoff:
	$(MAKE) rev-b
	$(MAKE) -j $(RELEASE_JOBS) signoff-build SIGNOFF_RECORD=--record \
	  $(foreach level,sf_bank sf_frontend sf_slice sf_bank_b sf_slice_b,HANDOFF_RUN_$(level)=$(RELEASE_RUN))
	$(MAKE) signoff-verdicts
signoff-build: release-signoff-sf_bank release-signoff-sf_frontend release-signoff-bank-b release-signoff-top \
  release-signoff-top-b release-own-checks release-own-checks-b release-handoff
# A partition's routed base, then its ECO rounds. Revision B's bank starts from A's base, so that
# its chain runs beside A's rounds; final- finds the base's stamp and does not build it again.
release-base-sf_bank release-base-sf_frontend: release-base-%:
	$(MAKE) --no-print-directory base-$*
release-partition-sf_bank release-partition-sf_frontend: release-partition-%: release-base-%
	$(MAKE) --no-print-directory final-$*
release-signoff-sf_bank release-signoff-sf_frontend: release-signoff-%: release-partition-%
	-$(MAKE) --no-print-directory signoff-route-$* SIGNOFF_JOBS=4
release-top: release-partition-sf_bank release-partition-sf_frontend
	$(MAKE) --no-print-directory final-top
release-bank-b: release-base-sf_bank
	$(MAKE) --no-print-directory final-sf_bank_b
release-top-b: release-top release-bank-b
	$(MAKE) --no-print-directory final-sf_slice_b
# B's frozen compare reads A's final bank
release-signoff-bank-b: release-bank-b release-partition-sf_bank
	-$(MAKE) --no-print-directory signoff-sf_bank_b
# A top's check levels reads its partitions' sign-off runs, which must have ended: B's top, signed off
# beside B's bank, failed it in the release run (run 037)
release-signoff-top: release-top release-signoff-sf_bank release-signoff-sf_frontend
	-$(MAKE) --no-print-directory signoff-top
release-signoff-top-b: release-top-b release-signoff-bank-b release-signoff-sf_frontend
	-$(MAKE) --no-print-directory signoff-top-b
# The own checks read the top's sign-off report (make targets)
release-own-checks: release-signoff-top
	-$(MAKE) --no-print-directory own-checks
# Revision B's own checks read both of B's sign-off reports (targets)
release-own-checks-b: release-signoff-top-b release-signoff-bank-b release-signoff-sf_frontend
	-$(MAKE) --no-print-directory own-checks-b
	-$(MAKE) --no-print-directory targets-b
release-handoff-partitions: release-partition-sf_bank release-partition-sf_frontend
	$(MAKE) --no-print-directory handoff-sf_bank handoff-sf_frontend
release-handoff: release-handoff-partitions release-top-b
	$(MAKE) --no-print-directory handoff
final-partitions:
	$(MAKE) -j 2 $(PARTITIONS:%=final-%)
# A step that names several goals runs them one after another (-j 1): under make signoff's -j 4 the
# route and finish of the top ran side by side, and the finish found no routed database (run 035).
final-top:
	$(STAGE) views $(call after_final,sf_bank sf_frontend) --input flow/sf_slice -- $(MAKE) --no-print-directory views VIEW_SOURCE=final
	$(STAGE) tree-sf_slice --after views --input flow/sf_slice -- $(MAKE) --no-print-directory tree-sf_slice
	$(STAGE) route-sf_slice --after tree-sf_slice -- $(MAKE) -j 1 --no-print-directory route-sf_slice finish-sf_slice
	$(MAKE) eco-sf_slice
	$(MAKE) power-sources-sf_slice
# Sign-off of each level; a level that is not signed off leaves no stamp
signoff-top:
	$(STAGE) signoff-sf_slice $(call after_final,sf_slice) --after signoff-sf_bank --after signoff-sf_frontend --input signoff/sf_slice.toml $(BENCH_INPUTS) -- signoff run signoff/sf_slice.toml -j 6 $(SIGNOFF_RECORD) --out build/signoff/route_sf_slice
signoff-top-b:
	$(STAGE) signoff-sf_slice_b $(call after_final,sf_slice_b) --after signoff-sf_bank_b --after signoff-sf_frontend --input signoff/sf_slice_b.toml $(BENCH_INPUTS) -- signoff run signoff/sf_slice_b.toml -j 6 $(SIGNOFF_RECORD) --out build/signoff/route_sf_slice_b
signoff-levels:
	-$(MAKE) --no-print-directory signoff-route-sf_bank signoff-route-sf_frontend
	-$(MAKE) --no-print-directory signoff-top
	-$(MAKE) --no-print-directory signoff-top-b
own-checks:
	$(STAGE) own-checks $(call after_final,sf_bank sf_frontend sf_slice) --after signoff-sf_slice $(BENCH_INPUTS) -- $(MAKE) --no-print-directory own-checks-run
# Revision B's own checks (tests/own/own_b.mk): the flat checks, scan shift, census, gated resets and
# four-state reset in one step, and the targets in another, so that each verdict is listed
own-checks-b:
	$(STAGE) own-checks-b $(call after_final,sf_bank_b sf_frontend sf_slice_b) --after signoff-sf_slice_b $(BENCH_INPUTS) -- $(MAKE) --no-print-directory own-checks-b-run
targets-b:
	$(STAGE) targets-b $(call after_final,sf_bank_b sf_frontend sf_slice_b) --after signoff-sf_frontend --after signoff-sf_bank_b --after signoff-sf_slice_b $(BENCH_INPUTS) -- $(MAKE) --no-print-directory targets-b-run
own-checks-run:
	$(MAKE) -j 1 -k census census-bad fourstate fourstate-bad fourstate-gates gated-resets gated-resets-bad scan-shift scan-shift-bad flat-timing flat-timing-bad clock-report \
	  clock-report-bad targets targets-bad
# Every sign-off step's verdict. Each step has run (or been skipped on its stamp) earlier in this build, and
# a step that runs removes its old stamp first, so a stamp now means that the step passed on these sources.
signoff-verdicts:
	@status=0; for step in $(SIGNOFF_STAGES); do \
	  if test -f build/stamps/$$step.stamp; then echo "signoff: $$step passed ($$(sed -n 2p build/stamps/$$step.stamp))"; \
	  else echo "signoff: $$step did not pass"; status=1; fi; \
	done; exit $$status

clean:
	rm -rf build/*

# Each level's ECO rounds and final variant (scoped files: see scripts/stage.py)
include flow/rounds/sf_bank.mk flow/rounds/sf_frontend.mk flow/rounds/sf_slice.mk flow/rounds/sf_bank_b.mk \
  flow/rounds/sf_slice_b.mk
include model/model.mk
include eco/rev_b.mk
include flow/flow.mk
include flow/gate.mk
include flow/top.mk
include tests/unit/unit.mk
include tests/own/own_sta.mk
include tests/own/own_targets.mk
include tests/own/own_sim.mk
include tests/own/own_census.mk
include tests/own/own_b.mk

# Layout picture of the routed top with the partitions' own cells drawn in
PICTURE_ODB = build/flow_top/sf_slice/results/asap7/sf_slice/$(FINAL_VARIANT_sf_slice)/6_final.odb
picture:
	SF_PICTURE_ODB=build/flow/sf_bank/results/asap7/sf_bank/$(FINAL_VARIANT_sf_bank)/6_final.odb SF_PICTURE_BOXES=build/sf_bank.boxes \
	  openroad -no_init -exit flow/scripts/dump_boxes.tcl > /dev/null
	SF_PICTURE_ODB=build/flow/sf_frontend/results/asap7/sf_frontend/$(FINAL_VARIANT_sf_frontend)/6_final.odb \
	  SF_PICTURE_BOXES=build/sf_frontend.boxes openroad -no_init -exit flow/scripts/dump_boxes.tcl > /dev/null
	SF_PICTURE_ODB=$(PICTURE_ODB) SF_PICTURE_BOXES=build/sf_slice.boxes openroad -no_init -exit flow/scripts/dump_boxes.tcl > /dev/null
	$${PYTHON_EXE:-python3} scripts/layout_picture.py --boxes build/sf_slice.boxes \
	  --inlay sf_bank=build/sf_bank.boxes sf_frontend=build/sf_frontend.boxes --png doc/images/sf_slice_placed.png
include flow/route.mk
include flow/handoff.mk
include flow/rev_b.mk
include flow/top_b.mk
