# Revision B top level
#
# Revision B's top is revision A's final top database, finished again with revision B's bank views
# and layout: the bank keeps its outline, pins and pin order, so the top's floorplan, placement and
# wires stand as they are, and only the timing models and the bank's GDS change. Sign-off then
# times and checks the top on B's views (signoff/sf_slice_b.toml). One ECO round on the top repairs what
# B's bank models leave there and makes revision B's ID code, the one change of function outside the
# bank (flow/scripts/top_b_block_id.tcl, and scripts/patch_block_id.py in the synthesized netlist).

TOP_B_LEVEL = sf_slice_b
TOP_B_BUILD = $(SF_ROOT)/build/flow_top_b
TOP_B_VIEWS = $(TOP_B_BUILD)/views
TOP_B_RESULTS = $(TOP_B_BUILD)/$(TOP_B_LEVEL)/results/asap7/$(TOP_B_LEVEL)
TOP_A_FINAL = $(TOP_BUILD)/$(TOP_LEVEL)/results/asap7/$(TOP_LEVEL)/$(FINAL_VARIANT_$(TOP_LEVEL))

top_b_make = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SF_ROOT)/flow/$(TOP_B_LEVEL)/config.mk \
  SF_ROOT=$(SF_ROOT) \
  SF_VIEWS_DIR=$(TOP_B_VIEWS) \
  SF_STUBS_DIR=$(TOP_STUBS) \
  SF_PARTITION_GDS='$(REV_B_BUILD)/sf_bank_b/results/asap7/sf_bank_b/$(FINAL_VARIANT_sf_bank_b)/6_final.gds $(FLOW_BUILD)/sf_frontend/results/asap7/sf_frontend/$(FINAL_VARIANT_sf_frontend)/6_final.gds' \
  WORK_HOME=$(TOP_B_BUILD)/$(TOP_B_LEVEL) \
  NUM_CORES=$(TOP_ROUTE_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: views-sf_slice_b start-sf_slice_b finish-sf_slice_b final-sf_slice_b timing-sf_slice_b

# The top's partition views: revision B's bank (from its final database) beside revision A's front end
views-sf_slice_b:
	$(MAKE) --no-print-directory -C $(SF_ROOT) views-sf_bank_b VIEW_SOURCE=final
	mkdir -p $(TOP_B_VIEWS)
	for corner in slow typ fast; do cp $(REV_B_BUILD)/views/sf_bank_$$corner.lib $(TOP_B_VIEWS)/; \
	  cp $(TOP_VIEWS)/sf_frontend_$$corner.lib $(TOP_B_VIEWS)/; done
	cp $(REV_B_BUILD)/views/sf_bank.lef $(TOP_VIEWS)/sf_frontend.lef $(TOP_B_VIEWS)/
	@cmp -s $(REV_B_BUILD)/views/sf_bank.lef $(TOP_VIEWS)/sf_bank.lef && echo "views-sf_slice_b: B's bank abstract is A's" || \
	  { echo "views-sf_slice_b: B's bank abstract differs from A's:"; diff $(TOP_VIEWS)/sf_bank.lef $(REV_B_BUILD)/views/sf_bank.lef | head -20; }

# Revision A's routed top, as the last step before its final report left it, and revision A's synthesized
# netlist with revision B's ID code (scripts/patch_block_id.py; the ECO round below makes the same change
# in the routed top): B's patch changes BLOCK_ID in sf_pkg, which the top's register port reads, and with
# A's netlist unchanged the ID register read 0x5F51_000A on B (run 032)
start-sf_slice_b:
	@test -f $(TOP_A_FINAL)/6_1_fill.odb || { echo "$@: no revision A top $(TOP_A_FINAL)/6_1_fill.odb"; exit 1; }
	mkdir -p $(TOP_B_RESULTS)/base
	cp $(TOP_A_FINAL)/6_1_fill.odb $(TOP_A_FINAL)/6_1_fill.sdc $(TOP_B_RESULTS)/base/
	python3 $(SF_ROOT)/scripts/patch_block_id.py --netlist $(TOP_BUILD)/$(TOP_LEVEL)/results/asap7/$(TOP_LEVEL)/base/1_2_yosys.v \
	  --rtl-a $(SF_ROOT)/rtl --rtl-b $(SF_REV_B_RTL) --out $(TOP_B_RESULTS)/base/1_2_yosys.v

# Final report (extraction, timing on B's views) and GDS with B's bank layout
finish-sf_slice_b:
	$(call top_b_make) do-6_report
	$(call top_b_make) do-gds

final-sf_slice_b:
	$(STAGE) sf_slice_b $(call after_final,sf_slice sf_bank_b sf_frontend) --input flow/sf_slice_b --note 'settings=$(strip $(TOP_B_ECO_SETTINGS))' -- $(MAKE) --no-print-directory -C $(SF_ROOT) build-sf_slice_b
.PHONY: build-sf_slice_b
build-sf_slice_b: views-sf_slice_b start-sf_slice_b
	$(MAKE) --no-print-directory -C $(SF_ROOT) finish-sf_slice_b
	$(MAKE) --no-print-directory -C $(SF_ROOT) eco-sf_slice_b

# One ECO round on B's views (settings in flow/rounds/sf_slice_b.mk)
.PHONY: eco-sf_slice_b
eco-sf_slice_b:
	mkdir -p $(TOP_B_RESULTS)/eco
	$(call top_b_make) FLOW_VARIANT=eco run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  SF_ECO_SOURCE=$(TOP_B_RESULTS)/base $(TOP_B_ECO_SETTINGS)
	$(call top_b_make) FLOW_VARIANT=eco run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  SF_ECO_SOURCE=$(TOP_B_RESULTS)/base SF_ECO_FULL_ROUTE=0
	$(call top_b_make) FLOW_VARIANT=eco do-6_report
	$(call top_b_make) FLOW_VARIANT=eco do-gds

timing-sf_slice_b:
	$(call top_b_make) FLOW_VARIANT=$(FINAL_VARIANT_sf_slice_b) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/final_timing.tcl \
	  RUN_LOG_NAME_STEM=6_final_timing_func SF_REPORT_MODE=func
