# Partition routing, finishing and sign-off targets

SIGNOFF_JOBS ?= 4
# --record where the build records its figures in runs/signoff.csv (make signoff)
SIGNOFF_RECORD ?=

define route_level
.PHONY: route-$(1) finish-$(1) final-$(1) base-$(1) timing-route-$(1) signoff-route-$(1)
# The level built from synthesis to its routed GDS (base-), and then its ECO rounds (final-)
base-$(1):
	$$(STAGE) base-$(1) $$(BASE_AFTER_$(1)) --input flow/$(1) -- env $$(call flow_make,$(1)) finish
final-$(1): base-$(1)
	$$(MAKE) --no-print-directory -C $(SF_ROOT) eco-$(1)
# Route from the saved tree database. Global routing stops the run on overflow.
route-$(1):
	$$(call flow_make,$(1)) do-route
finish-$(1):
	$$(call flow_make,$(1)) do-finish
	$$(call flow_make,$(1)) do-gds
timing-route-$(1):
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/final_timing.tcl \
	  RUN_LOG_NAME_STEM=6_final_timing_func SF_REPORT_MODE=func
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/final_timing.tcl \
	  RUN_LOG_NAME_STEM=6_final_timing_shift SF_REPORT_MODE=shift
signoff-route-$(1):
	$$(STAGE) signoff-$(1) $$(call after_final,$(1)) --input signoff/$(1).toml $$(BENCH_INPUTS) -- signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_RECORD) --out build/signoff/route_$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call route_level,$(level))))

# Timing and slew ECO on the routed database, as flow variants: the first round (eco) starts from
# the routed database, the second (eco2) from the first on its own extracted parasitics. Each round
# writes its variant's 6_1_fill.odb, and the flow's final report and GDS steps run on it.

# One ECO round FROM:TO of a partition as a step after the step that made FROM, keyed by the round's
# kind and settings (its note), which live in the level's scoped file flow/rounds/LEVEL.mk
round_from = $(word 1,$(subst :, ,$(1)))
round_to = $(word 2,$(subst :, ,$(1)))
eco_round_note = kind=$(or $(ECO_KIND_$(1)_$(2)),$(ECO_KIND_$(1)),route) settings=$(strip $(ECO_SETTINGS_$(1)) $(ECO_SETTINGS_$(1)_$(2)))
partition_round = $(STAGE) $(1)-$(call round_to,$(2)) --after $(call variant_step,$(1),$(call round_from,$(2))) \
  --note '$(call eco_round_note,$(1),$(call round_to,$(2)))' -- $(MAKE) --no-print-directory -C $(SF_ROOT) \
  eco-kind-round-$(1) ECO_FROM=$(call round_from,$(2)) ECO_VARIANT=$(call round_to,$(2))

define eco_level
.PHONY: eco-$(1) eco-kind-round-$(1) eco-round-$(1) eco-vt-round-$(1) eco-route-$(1) eco-dry-$(1) timing-eco-$(1)
eco-$(1):
	$$(foreach round,$$(ECO_ROUNDS_$(1)),$$(call partition_round,$(1),$$(round)) && ) true
eco-kind-round-$(1):
	$$(MAKE) --no-print-directory -C $(SF_ROOT) \
	  eco-$$(if $$(filter vt,$$(or $$(ECO_KIND_$(1)_$$(ECO_VARIANT)),$$(ECO_KIND_$(1)))),vt-)round-$(1) \
	  ECO_FROM=$$(ECO_FROM) ECO_VARIANT=$$(ECO_VARIANT)
eco-vt-round-$(1):
	mkdir -p $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$$(ECO_VARIANT)
	$$(call flow_make,$(1)) FLOW_VARIANT=$$(ECO_VARIANT) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_eco_vt SF_ECO_SOURCE=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/$$(ECO_FROM) $(ECO_SETTINGS_$(1)) \
	  $$(ECO_SETTINGS_$(1)_$$(ECO_VARIANT))
	$$(call flow_make,$(1)) FLOW_VARIANT=$$(ECO_VARIANT) do-6_report
	$$(call flow_make,$(1)) FLOW_VARIANT=$$(ECO_VARIANT) do-gds
eco-round-$(1):
	mkdir -p $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$$(ECO_VARIANT)
	$$(call flow_make,$(1)) FLOW_VARIANT=$$(ECO_VARIANT) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco SF_ECO_SOURCE=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/$$(ECO_FROM) $(ECO_SETTINGS_$(1)) \
	  $$(ECO_SETTINGS_$(1)_$$(ECO_VARIANT))
	$$(MAKE) --no-print-directory -C $(SF_ROOT) eco-route-$(1) ECO_FROM=$$(ECO_FROM) ECO_VARIANT=$$(ECO_VARIANT)
eco-route-$(1):
	$$(call flow_make,$(1)) FLOW_VARIANT=$$(ECO_VARIANT) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_route SF_ECO_SOURCE=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/$$(ECO_FROM) \
	  $(ECO_SETTINGS_$(1)) $$(ECO_SETTINGS_$(1)_$$(ECO_VARIANT))
	$$(call flow_make,$(1)) FLOW_VARIANT=$$(ECO_VARIANT) do-6_report
	$$(call flow_make,$(1)) FLOW_VARIANT=$$(ECO_VARIANT) do-gds
eco-dry-$(1):
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco_dry SF_ECO_DRY=1 SF_ECO_SOURCE=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
timing-eco-$(1):
	$$(call flow_make,$(1)) FLOW_VARIANT=$(FINAL_VARIANT_$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/final_timing.tcl \
	  RUN_LOG_NAME_STEM=6_final_timing_func SF_REPORT_MODE=func
	$$(call flow_make,$(1)) FLOW_VARIANT=$(FINAL_VARIANT_$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/final_timing.tcl \
	  RUN_LOG_NAME_STEM=6_final_timing_shift SF_REPORT_MODE=shift
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_level,$(level))))
