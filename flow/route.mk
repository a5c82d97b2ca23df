# Partition routing, finishing and sign-off targets

SIGNOFF_JOBS ?= 4
# --record where the build records its figures in runs/signoff.csv (make signoff)
SIGNOFF_RECORD ?=

define route_level
.PHONY: route-$(1) finish-$(1) final-$(1) base-$(1) timing-route-$(1) signoff-route-$(1)
# The level built from synthesis to its routed GDS (base-), and then its ECO rounds (final-)
base-$(1):
	$$(STAGE) base-$(1) -- env $$(call flow_make,$(1)) finish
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
	$$(STAGE) signoff-$(1) -- signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_RECORD) --out build/signoff/route_$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call route_level,$(level))))

# Timing and slew ECO on the routed database, as flow variants: the first round (eco) starts from
# the routed database, the second (eco2) from the first on its own extracted parasitics. Each round
# writes its variant's 6_1_fill.odb, and the flow's final report and GDS steps run on it.
# The front end's second round is not taken yet: its incremental route of 15,719 nets had not
# converged when the first round's sign-off was run (run 020)
# The bank's third round swaps flavours alone: rebuilt on this flow, its second round read +25.3 ps
# and its routed database -78.2 ps (run 030), with no room left for another rerouted round.
# A fourth, rerouted round mends what the second left: a delay cell (HB1xp67) that its repair took as
# a slew buffer drives 18 fF of routed wire at 330 ps, which costs the s1_bypass_q paths about 100 ps
# (-7.1 ps at sign-off, run 030). It applies the flow's dont-use list, with margins that cover only
# that net and the paths near zero, since the bank's hold stood at +17.0 ps.
ECO_ROUNDS_sf_bank = base:eco eco:eco2 eco2:eco3 eco3:eco4
ECO_KIND_sf_bank_eco3 = vt
ECO_SETTINGS_sf_bank_eco4 = SF_ECO_DONT_USE=1 SF_ECO_SLEW_MARGIN=0 SF_ECO_CAP_MARGIN=0 SF_ECO_SETUP_MARGIN=5 \
  SF_ECO_HOLD_MARGIN=5
ECO_ROUNDS_sf_frontend = base:eco
# The front end's extraction equals sign-off's, and its routed hold was +7.3 ps. With the bank's
# margins (hold 20 ps, slew 25%) its ECO added 661 hold buffers and rerouted 21,318 nets, so it
# repairs with small margins that cover only the rerouted wires.
ECO_SETTINGS_sf_frontend = SF_ECO_HOLD_MARGIN=3 SF_ECO_SLEW_MARGIN=10 SF_ECO_SETUP_MARGIN=10
# Its incremental routes of 1,295 nets then stopped on pins without access (DRT-1231) in three
# rounds, so its ECO swaps threshold-voltage flavours alone, which changes no wire.
ECO_KIND_sf_frontend = vt
FINAL_VARIANT_sf_bank = eco4
FINAL_VARIANT_sf_frontend = eco

define eco_level
.PHONY: eco-$(1) eco-kind-round-$(1) eco-round-$(1) eco-vt-round-$(1) eco-route-$(1) eco-dry-$(1) timing-eco-$(1)
eco-$(1):
	for round in $(ECO_ROUNDS_$(1)); do \
	  $$(STAGE) $(1)-$$$${round#*:} -- $$(MAKE) --no-print-directory -C $(SF_ROOT) eco-kind-round-$(1) \
	    ECO_FROM=$$$${round%:*} ECO_VARIANT=$$$${round#*:} || exit 1; \
	done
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
