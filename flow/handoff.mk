# Hand-off views for chip integration

HANDOFF_DIR ?= $(SF_ROOT)/build/handoff
HANDOFF_LEVELS ?= sf_bank sf_frontend sf_slice sf_bank_b sf_slice_b
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_CORES ?= 2

# Final databases of revision A
FINAL_VARIANT_sf_slice ?= base
HANDOFF_DB_sf_bank ?= $(FLOW_BUILD)/sf_bank/results/asap7/sf_bank/$(FINAL_VARIANT_sf_bank)/6_final.odb
HANDOFF_DB_sf_frontend ?= $(FLOW_BUILD)/sf_frontend/results/asap7/sf_frontend/$(FINAL_VARIANT_sf_frontend)/6_final.odb
HANDOFF_DB_sf_slice ?= $(TOP_BUILD)/sf_slice/results/asap7/sf_slice/$(FINAL_VARIANT_sf_slice)/6_final.odb

# Final databases of revision B
FINAL_VARIANT_sf_slice_b ?= base
HANDOFF_DB_sf_bank_b ?= $(SF_ROOT)/build/flow_b/sf_bank_b/results/asap7/sf_bank_b/$(FINAL_VARIANT_sf_bank_b)/6_final.odb
HANDOFF_DB_sf_slice_b ?= $(SF_ROOT)/build/flow_top_b/sf_slice_b/results/asap7/sf_slice_b/$(FINAL_VARIANT_sf_slice_b)/6_final.odb

# Run records of the databases
HANDOFF_RUN_sf_bank ?= 031
HANDOFF_RUN_sf_frontend ?= 030
HANDOFF_RUN_sf_slice ?= 032
HANDOFF_RUN_sf_bank_b ?= 032
HANDOFF_RUN_sf_slice_b ?= 032

# Module, flow configuration and constraints of each level. Revision B keeps revision A's module names, and
# its constraints are the patched copies that make rev-b writes.
HANDOFF_DESIGN_sf_bank = sf_bank
HANDOFF_DESIGN_sf_frontend = sf_frontend
HANDOFF_DESIGN_sf_slice = sf_slice
HANDOFF_DESIGN_sf_bank_b = sf_bank
HANDOFF_DESIGN_sf_slice_b = sf_slice
HANDOFF_CONFIG_sf_bank ?= sf_bank
HANDOFF_CONFIG_sf_frontend ?= sf_frontend
HANDOFF_CONFIG_sf_slice ?= sf_slice
HANDOFF_CONFIG_sf_bank_b ?= sf_bank_b
HANDOFF_CONFIG_sf_slice_b ?= sf_slice
HANDOFF_SDC_sf_bank ?= $(SF_ROOT)/constraints/sf_bank
HANDOFF_SDC_sf_frontend ?= $(SF_ROOT)/constraints/sf_frontend
HANDOFF_SDC_sf_slice ?= $(SF_ROOT)/constraints/sf_slice
HANDOFF_SDC_sf_bank_b ?= $(SF_ROOT)/build/rev_b/constraints/sf_bank
HANDOFF_SDC_sf_slice_b ?= $(SF_ROOT)/build/rev_b/constraints/sf_slice

# Partitions whose models the top reads
HANDOFF_PARTS_sf_slice = sf_bank sf_frontend
HANDOFF_PARTS_sf_slice_b = sf_bank_b sf_frontend

handoff_gds = $(dir $(HANDOFF_DB_$(1)))6_final.gds

handoff_make = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SF_ROOT)/flow/$(HANDOFF_CONFIG_$(1))/config.mk \
  SF_ROOT=$(SF_ROOT) \
  WORK_HOME=$(HANDOFF_DIR)/work/$(1) \
  NUM_CORES=$(HANDOFF_CORES) \
  SF_HANDOFF_LEVEL=$(1) \
  SF_HANDOFF_DB=$(abspath $(HANDOFF_DB_$(1))) \
  SF_HANDOFF_DIR=$(HANDOFF_DIR) \
  SF_HANDOFF_SDC=$(abspath $(HANDOFF_SDC_$(1))) \
  SF_HANDOFF_PARTS='$(HANDOFF_PARTS_$(1))' \
  SF_VIEW_INPUT_SLEWS='$(VIEW_INPUT_SLEWS)' \
  run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/handoff_views.tcl

# Write one level's views from its final database, one session for the layout, one for each corner's
# model and one for each mode's constraints. Every run writes them afresh, from the database as it is then.
define handoff_level
.PHONY: handoff-$(1) handoff-run-$(1)
handoff-$(1): $(addprefix handoff-,$(HANDOFF_PARTS_$(1)))
	$$(STAGE) handoff-$(1) $$(call after_final,$(1) $(HANDOFF_PARTS_$(1))) --note 'db=$$(HANDOFF_DB_$(1)) run=$$(HANDOFF_RUN_$(1))' -- $$(MAKE) --no-print-directory -C $(SF_ROOT) handoff-run-$(1)
handoff-run-$(1):
	@test -f $$(HANDOFF_DB_$(1)) || { echo "$$@: no final database $$(HANDOFF_DB_$(1)); build it or set HANDOFF_DB_$(1)"; exit 1; }
	@test -f $$(call handoff_gds,$(1)) || { echo "$$@: no GDS $$(call handoff_gds,$(1)) beside the final database"; exit 1; }
	@for mode in $(HANDOFF_MODES); do test -f $$(HANDOFF_SDC_$(1))_$$$$mode.sdc || \
	  { echo "$$@: no constraints $$(HANDOFF_SDC_$(1))_$$$$mode.sdc"; exit 1; }; done
	@echo "$$@: writing the views of $$(HANDOFF_DB_$(1))"
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1) $(HANDOFF_DIR)/manifest.csv
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $$(call handoff_gds,$(1)) $(HANDOFF_DIR)/$(1)/$(1).gds
	$$(call handoff_make,$(1)) SF_HANDOFF_STEP=layout RUN_LOG_NAME_STEM=layout
	$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_make,$(1)) SF_HANDOFF_STEP=model SF_HANDOFF_CORNER=$(corner) \
	  RUN_LOG_NAME_STEM=model_$(corner)
	)
	$(foreach mode,$(HANDOFF_MODES),$$(call handoff_make,$(1)) SF_HANDOFF_STEP=constraints SF_HANDOFF_MODE=$(mode) \
	  RUN_LOG_NAME_STEM=constraints_$(mode)
	)
	python3 $(SF_ROOT)/scripts/handoff_manifest.py level --dir $(HANDOFF_DIR) --level $(1) \
	  --design $(HANDOFF_DESIGN_$(1)) --database $$(HANDOFF_DB_$(1)) --gds $$(call handoff_gds,$(1)) \
	  --run '$$(HANDOFF_RUN_$(1))' --root $(SF_ROOT)
endef

$(foreach level,sf_bank sf_frontend sf_bank_b sf_slice sf_slice_b,$(eval $(call handoff_level,$(level))))

# Join the levels' lists into the manifest
.PHONY: handoff handoff-bad
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	python3 $(SF_ROOT)/scripts/handoff_manifest.py join --out $(HANDOFF_DIR)/manifest.csv \
	  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/files.csv)

# Check a copy of the bank's views with its fast model taken out, which must fail
handoff-bad: handoff-sf_bank
	rm -rf $(HANDOFF_DIR)/planted
	mkdir -p $(HANDOFF_DIR)/planted/sf_bank
	ln -s $(HANDOFF_DIR)/sf_bank/* $(HANDOFF_DIR)/planted/sf_bank/
	rm $(HANDOFF_DIR)/planted/sf_bank/sf_bank_fast.lib $(HANDOFF_DIR)/planted/sf_bank/files.csv
	! python3 $(SF_ROOT)/scripts/handoff_manifest.py level --dir $(HANDOFF_DIR)/planted --level sf_bank \
	  --design sf_bank --database $(HANDOFF_DB_sf_bank) --gds $(call handoff_gds,sf_bank) --root $(SF_ROOT)
