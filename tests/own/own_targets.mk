# Target checks outside sign-off

TARGETS_OUT ?= build/own_targets
TARGETS_BANK_RESULTS ?= build/flow/sf_bank/results/asap7/sf_bank/base
TARGETS_FRONTEND_RESULTS ?= build/flow/sf_frontend/results/asap7/sf_frontend/base

# Databases
TARGETS_BANK_PLACE_ODB ?= $(TARGETS_BANK_RESULTS)/3_place.odb
TARGETS_BANK_CTS_ODB ?= $(TARGETS_BANK_RESULTS)/4_cts.odb
TARGETS_BANK_FINAL_ODB ?= build/flow/sf_bank/results/asap7/sf_bank/$(FINAL_VARIANT_sf_bank)/6_final.odb
TARGETS_FRONTEND_PLACE_ODB ?= $(TARGETS_FRONTEND_RESULTS)/3_place.odb
TARGETS_FRONTEND_CTS_ODB ?= $(TARGETS_FRONTEND_RESULTS)/4_cts.odb
TARGETS_FRONTEND_FINAL_ODB ?= build/flow/sf_frontend/results/asap7/sf_frontend/eco/6_final.odb
TARGETS_TOP_ODB ?= build/flow_top/sf_slice/results/asap7/sf_slice/$(FINAL_VARIANT_sf_slice)/6_final.odb

# Sign-off reports and limits
TARGETS_BANK_REPORT ?= build/signoff/route_sf_bank/report.json
TARGETS_FRONTEND_REPORT ?= build/signoff/route_sf_frontend/report.json
TARGETS_TOP_REPORT ?= build/signoff/route_sf_slice/report.json
TARGETS_BANK_LIMITS ?= signoff/sf_bank.limits.toml
TARGETS_FRONTEND_LIMITS ?= signoff/sf_frontend.limits.toml
TARGETS_TOP_LIMITS ?= signoff/sf_slice.limits.toml

TARGETS_ARGS = \
  --bank-place $(TARGETS_BANK_PLACE_ODB) \
  --bank-cts $(TARGETS_BANK_CTS_ODB) \
  --bank-final $(TARGETS_BANK_FINAL_ODB) \
  --frontend-place $(TARGETS_FRONTEND_PLACE_ODB) \
  --frontend-cts $(TARGETS_FRONTEND_CTS_ODB) \
  --frontend-final $(TARGETS_FRONTEND_FINAL_ODB) \
  --top $(TARGETS_TOP_ODB) \
  --bank-report $(TARGETS_BANK_REPORT) \
  --frontend-report $(TARGETS_FRONTEND_REPORT) \
  --top-report $(TARGETS_TOP_REPORT) \
  --bank-limits $(TARGETS_BANK_LIMITS) \
  --frontend-limits $(TARGETS_FRONTEND_LIMITS) \
  --top-limits $(TARGETS_TOP_LIMITS)
TARGETS_CHECK = python3 scripts/check_targets.py $(TARGETS_ARGS) $(TARGETS_EXTRA)
TARGETS_BAD = $(TARGETS_OUT)/bad

.PHONY: targets targets-bad
targets:
	$(TARGETS_CHECK) --out $(TARGETS_OUT)

# Fail each check on its planted faults
targets-bad:
	! $(TARGETS_CHECK) --only utilization --out $(TARGETS_BAD)/utilization \
	  --edit bank-place=tests/cases/check_targets_bad_utilization.tcl
	grep -q "^utilization  sf_bank place .*FAIL$$" $(TARGETS_BAD)/utilization/targets.txt
	! $(TARGETS_CHECK) --only channels --out $(TARGETS_BAD)/channels \
	  --edit top=tests/cases/check_targets_bad_channel.tcl
	grep -q "^channels .*u_frontend to south edge .*12.320 um .*FAIL$$" $(TARGETS_BAD)/channels/targets.txt
	! $(TARGETS_CHECK) --only slvt --out $(TARGETS_BAD)/slvt \
	  --edit frontend-place=tests/cases/check_targets_bad_slvt.tcl
	grep -q "^slvt .*sf_frontend place .*FAIL$$" $(TARGETS_BAD)/slvt/targets.txt
	! $(TARGETS_CHECK) --only ir --out $(TARGETS_BAD)/ir \
	  --frontend-report tests/cases/check_targets_bad_ir_frontend.json \
	  --top-report tests/cases/check_targets_bad_ir_top.json \
	  --top-limits tests/cases/check_targets_bad_ir_limits.toml
	grep -q "^ir .*sf_bank + sf_slice VDD .*FAIL$$" $(TARGETS_BAD)/ir/targets.txt
	grep -q "^ir .*sf_frontend drop .*no drop figure for VSS FAIL$$" $(TARGETS_BAD)/ir/targets.txt
	grep -q "^ir .*sf_slice share .*limit 2% .*FAIL$$" $(TARGETS_BAD)/ir/targets.txt
	@echo "targets-bad: every planted fault failed its check"
