# Flat timing and clock arrival across the levels

OWN_STA_DIR ?= build/own_sta
FLAT_TOP ?= sf_slice
FLAT_MODES ?= func shift
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# Final netlist and parasitics of each level, the partitions' after their ECO
FINAL_NETLIST_sf_slice ?= build/flow_top/sf_slice/results/asap7/sf_slice/$(FINAL_VARIANT_sf_slice)/6_final.v
FINAL_SPEF_sf_slice ?= build/flow_top/sf_slice/results/asap7/sf_slice/$(FINAL_VARIANT_sf_slice)/6_final.spef
FINAL_NETLIST_sf_bank ?= build/flow/sf_bank/results/asap7/sf_bank/$(FINAL_VARIANT_sf_bank)/6_final.v
FINAL_SPEF_sf_bank ?= build/flow/sf_bank/results/asap7/sf_bank/$(FINAL_VARIANT_sf_bank)/6_final.spef
FINAL_NETLIST_sf_frontend ?= build/flow/sf_frontend/results/asap7/sf_frontend/eco/6_final.v
FINAL_SPEF_sf_frontend ?= build/flow/sf_frontend/results/asap7/sf_frontend/eco/6_final.spef

# Partition instances of each top, as INSTANCE:LEVEL
FLAT_PARTITIONS_sf_slice = u_bank0:sf_bank u_bank1:sf_bank u_bank2:sf_bank u_bank3:sf_bank u_frontend:sf_frontend

# The bank inside a one-instance top, which reads its parasitics by instance path
FINAL_NETLIST_sf_bank_wrap = $(OWN_STA_DIR)/wrap/sf_bank_wrap.v
FINAL_SPEF_sf_bank_wrap = $(OWN_STA_DIR)/wrap/sf_bank_wrap.spef
FLAT_PARTITIONS_sf_bank_wrap = u_bank0:sf_bank
FLAT_CONSTRAINTS_sf_bank_wrap = sf_bank

flat_split = $(subst :, ,$(1))
flat_partitions = $(FLAT_PARTITIONS_$(FLAT_TOP))
flat_levels = $(FLAT_TOP) $(sort $(foreach entry,$(flat_partitions),$(word 2,$(call flat_split,$(entry)))))
flat_constraints = $(or $(FLAT_CONSTRAINTS_$(FLAT_TOP)),$(FLAT_TOP))
flat_command = python3 scripts/flat_timing.py --top $(FLAT_TOP) \
  $(foreach level,$(flat_levels),--netlist $(FINAL_NETLIST_$(level))) \
  --spef $(FINAL_SPEF_$(FLAT_TOP)) \
  $(foreach entry,$(flat_partitions),--partition $(word 1,$(call flat_split,$(entry))) \
    $(FINAL_SPEF_$(word 2,$(call flat_split,$(entry))))) \
  $(foreach mode,$(FLAT_MODES),--sdc $(mode) "constraints/$(flat_constraints)_$(mode).sdc $(FLAT_EXTRA_SDC)") \
  --macro-liberty $(FLAT_MACRO_LIBS) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad flat-timing-wrapped

flat-timing:
	$(flat_command) --check timing --out $(OWN_STA_DIR)/$(FLAT_TOP)

clock-report:
	$(flat_command) --check clock --out $(OWN_STA_DIR)/$(FLAT_TOP)

# Expect a setup failure from a clock period cut short
flat-timing-bad: FLAT_EXTRA_SDC = tests/cases/flat_timing_bad.sdc
flat-timing-bad:
	mkdir -p $(OWN_STA_DIR)/$(FLAT_TOP)_bad_period
	$(flat_command) --check timing --corners SS --out $(OWN_STA_DIR)/$(FLAT_TOP)_bad_period \
	  | tee $(OWN_STA_DIR)/$(FLAT_TOP)_bad_period/run.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "^FAIL setup" $(OWN_STA_DIR)/$(FLAT_TOP)_bad_period/run.log
	@echo "flat-timing-bad: the check failed on the short period, as it must"

# Expect registers without a clock arrival once a tree buffer stops passing the clock
clock-report-bad: FLAT_EXTRA_SDC = tests/cases/clock_report_bad.sdc
clock-report-bad: FLAT_MODES = func
clock-report-bad:
	mkdir -p $(OWN_STA_DIR)/$(FLAT_TOP)_bad_clock
	$(flat_command) --check clock --corners SS --out $(OWN_STA_DIR)/$(FLAT_TOP)_bad_clock \
	  | tee $(OWN_STA_DIR)/$(FLAT_TOP)_bad_clock/run.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "^FAIL clock .* without a clock arrival" $(OWN_STA_DIR)/$(FLAT_TOP)_bad_clock/run.log
	@echo "clock-report-bad: the check failed on the cut clock, as it must"

# Time the bank inside a one-instance top, which must give the bank's own figures
flat-timing-wrapped:
	python3 tests/cases/flat_timing_wrap.py --netlist $(FINAL_NETLIST_sf_bank) --out $(OWN_STA_DIR)/wrap
	$(MAKE) --no-print-directory -k flat-timing clock-report FLAT_TOP=sf_bank_wrap
