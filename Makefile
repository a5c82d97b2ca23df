# Snoop filter slice

SHELL := /bin/bash
export TMPDIR := /tmp
JOBS ?= 8
LEVELS := sf_bank sf_frontend sf_slice

.PHONY: ci bench mutants early model signoff clean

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
early: $(LEVELS:%=early-%)
early-sf_bank early-sf_frontend: early-%: place-%
	signoff run signoff/$*.toml -j $(JOBS) --early build/flow/$*/results/asap7/$*/base/3_place.odb \
	  --out build/signoff/early_$*
early-sf_slice: place-sf_bank place-sf_frontend
	$(MAKE) views
	$(MAKE) synth-sf_slice
	signoff run signoff/sf_slice.toml -j $(JOBS) --early build/flow_top/sf_slice/results/asap7/sf_slice/base/1_2_yosys.v \
	  --out build/signoff/early_sf_slice

# Queue depth study of the sustained rate
depths:
	python3 scripts/bench_depth.py --depths 4 8 12 --jobs 3

# Full build of every level to GDS from a clean checkout, ECOs included, then sign-off and the
# project's own checks, and the hand-off views. Partitions first, since the top reads their views and layouts.
PARTITIONS := sf_bank sf_frontend
.PHONY: final-partitions final-top signoff-levels own-checks
# Revision B's bank (four threads) is built beside the top, since it needs only revision A's final bank.
signoff:
	$(MAKE) final-partitions
	$(MAKE) rev-b
	$(MAKE) -j 2 final-top final-sf_bank_b
	$(MAKE) final-sf_slice_b
	$(MAKE) -k signoff-levels own-checks signoff-sf_bank_b
	$(MAKE) handoff
final-partitions:
	$(MAKE) -j 2 $(PARTITIONS:%=final-%)
final-top:
	$(MAKE) views VIEW_SOURCE=final
	$(MAKE) tree-sf_slice
	$(MAKE) route-sf_slice finish-sf_slice
	$(MAKE) eco-sf_slice
	$(MAKE) power-sources-sf_slice
signoff-levels:
	for level in $(LEVELS) sf_slice_b; do signoff run signoff/$$level.toml -j $(JOBS) --out build/signoff/route_$$level; done
own-checks:
	$(MAKE) -k census census-bad fourstate fourstate-bad fourstate-gates gated-resets gated-resets-bad scan-shift scan-shift-bad flat-timing flat-timing-bad clock-report \
	  clock-report-bad targets targets-bad

clean:
	rm -rf build/*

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
