# Partition flow targets

SF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(SF_ROOT)/build/flow
FLOW_LEVELS = sf_bank sf_frontend

# Threads a run, set for each level so that runs repeat exactly
FLOW_CORES ?= 4
FLOW_CORES_sf_frontend ?= 8

# Keep the four-drive flops out of synthesis, since they have no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# -j 1: the flow names constraint files that only an earlier step writes, so a parallel make stops on them
flow_make = TMPDIR=/tmp $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SF_ROOT)/flow/$(1)/config.mk \
  SF_ROOT=$(SF_ROOT) \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(or $(FLOW_CORES_$(1)),$(FLOW_CORES)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

define flow_level
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) redo-floorplan-$(1) redo-place-$(1) redo-cts-$(1) timing-$(1) timing-cts-$(1) check-$(1) check-$(1)-bad clean-$(1)
synth-$(1):
	$$(call flow_make,$(1)) synth
floorplan-$(1):
	$$(call flow_make,$(1)) floorplan
place-$(1):
	$$(call flow_make,$(1)) place
cts-$(1):
	$$(call flow_make,$(1)) cts
# Run a stage again from the saved database of the stage before, without remaking older stages
redo-floorplan-$(1):
	$$(call flow_make,$(1)) do-floorplan
redo-place-$(1):
	$$(call flow_make,$(1)) do-place
redo-cts-$(1):
	$$(call flow_make,$(1)) do-cts
timing-$(1):
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing_func SF_REPORT_STAGE=3_place SF_REPORT_MODE=func
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing_shift SF_REPORT_STAGE=3_place SF_REPORT_MODE=shift
timing-cts-$(1):
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=4_cts_timing_func SF_REPORT_STAGE=4_cts SF_REPORT_MODE=func
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=4_cts_timing_shift SF_REPORT_STAGE=4_cts SF_REPORT_MODE=shift
check-$(1):
	python3 $(SF_ROOT)/scripts/check_floorplan.py --level $(1) \
	  --odb $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb
check-$(1)-bad:
	! python3 $(SF_ROOT)/scripts/check_floorplan.py --level $(1) \
	  --odb $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb \
	  --edit $(SF_ROOT)/tests/cases/check_floorplan_bad.tcl
clean-$(1):
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
