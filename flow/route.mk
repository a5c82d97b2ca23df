# Partition routing, finishing and sign-off targets

SIGNOFF_JOBS ?= 4

define route_level
.PHONY: route-$(1) finish-$(1) timing-route-$(1) signoff-route-$(1)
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
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out build/signoff/route_$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call route_level,$(level))))
