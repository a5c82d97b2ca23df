# Placement gate: unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies

GATE_LEVELS = sf_bank sf_frontend

define gate_level
.PHONY: gate-$(1) gate-$(1)-bad
gate-$(1):
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/gate_placed.tcl \
	  RUN_LOG_NAME_STEM=3_gate \
	  SF_GATE_ODB=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb \
	  SF_GATE_SDC=$(SF_ROOT)/constraints/$(1)_func.sdc
gate-$(1)-bad:
	! $$(call flow_make,$(1)) run RUN_SCRIPT=$(SF_ROOT)/flow/scripts/gate_placed.tcl \
	  RUN_LOG_NAME_STEM=3_gate_bad \
	  SF_GATE_ODB=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb \
	  SF_GATE_SDC="$(SF_ROOT)/constraints/$(1)_func.sdc $(SF_ROOT)/tests/cases/gate_bad.sdc" \
	  SF_GATE_EDIT=$(SF_ROOT)/tests/cases/gate_bad.tcl
endef

$(foreach level,$(GATE_LEVELS),$(eval $(call gate_level,$(level))))
