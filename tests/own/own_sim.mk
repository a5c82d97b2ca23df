# Four-state reset and scan shift simulations

OWN_SIM_LEVELS := sf_bank sf_frontend sf_slice
OWN_SIM_BUILD := build/own_sim
OWN_SIM_RESULTS := build/flow/%/results/asap7/%/base

# Netlists for the scan shift; an .odb is written out as Verilog first
SCAN_NETLIST_sf_bank ?= build/flow/sf_bank/results/asap7/sf_bank/$(FINAL_VARIANT_sf_bank)/6_final.v
SCAN_NETLIST_sf_frontend ?= build/flow/sf_frontend/results/asap7/sf_frontend/eco/6_final.v
SCAN_NETLIST_sf_slice ?= build/flow_top/sf_slice/results/asap7/sf_slice/$(FINAL_VARIANT_sf_slice)/6_final.v
SCAN_JOBS ?= 2

.PHONY: fourstate fourstate-bad fourstate-gates scan-shift $(OWN_SIM_LEVELS:%=scan-shift-%) scan-shift-bad gated-resets gated-resets-bad

fourstate:
	python3 scripts/fourstate.py --build $(OWN_SIM_BUILD)/fourstate

# Expect exit 1, a failed check, and not 2, a run that never reached its checks
fourstate-bad:
	python3 scripts/fourstate.py --patch tests/cases/fourstate_bad.patch --build $(OWN_SIM_BUILD)/fourstate_bad; \
	  status=$$?; test $$status -eq 1 || { echo "fourstate-bad: expected exit 1, got $$status"; exit 1; }
	@echo "fourstate-bad: the lost reset was found"

# Expect exit 1 with every clock gate's forced enable during reset removed
fourstate-gates:
	python3 scripts/fourstate.py --patch tests/cases/no_forced_gate_enables.patch --build $(OWN_SIM_BUILD)/fourstate_gates; \
	  status=$$?; test $$status -eq 1 || { echo "fourstate-gates: expected exit 1, got $$status"; exit 1; }
	@echo "fourstate-gates: the counters behind closed clock gates were found"

scan-shift: $(OWN_SIM_LEVELS:%=scan-shift-%)

# Each revision's checks work in their own folder (OWN_SIM_BUILD), so that make signoff can run both side by side
scan-shift-sf_bank scan-shift-sf_frontend: scan-shift-%:
	python3 scripts/scan_shift.py --level $* --netlist $(SCAN_NETLIST_$*) --build $(OWN_SIM_BUILD)/scan_$* --jobs $(SCAN_JOBS)

scan-shift-sf_slice:
	python3 scripts/scan_shift.py --level sf_slice --netlist $(SCAN_NETLIST_sf_slice) \
	  --partition sf_bank=$(SCAN_NETLIST_sf_bank) --partition sf_frontend=$(SCAN_NETLIST_sf_frontend) \
	  --chain-clock 11=clk_csr --build $(OWN_SIM_BUILD)/scan_sf_slice --jobs $(SCAN_JOBS)

# Plant each fault in a copy of the bank netlist and expect exit 1 from the check
scan-shift-bad:
	mkdir -p $(OWN_SIM_BUILD)
	for fault in si gate; do \
	  python3 tests/cases/scan_shift_bad.py --fault $$fault $(SCAN_NETLIST_sf_bank) $(OWN_SIM_BUILD)/scan_bad_$$fault.v || exit 1; \
	  python3 scripts/scan_shift.py --level sf_bank --netlist $(OWN_SIM_BUILD)/scan_bad_$$fault.v \
	    --build $(OWN_SIM_BUILD)/scan_bad_$$fault --jobs $(SCAN_JOBS); \
	  status=$$?; test $$status -eq 1 || { echo "scan-shift-bad: $$fault expected exit 1, got $$status"; exit 1; }; \
	done
	@echo "scan-shift-bad: both planted faults were found"

# Reset flops behind clock gates in each synthesized netlist
GATED_NETLIST_sf_bank ?= build/flow/sf_bank/results/asap7/sf_bank/base/1_2_yosys.v
GATED_NETLIST_sf_frontend ?= build/flow/sf_frontend/results/asap7/sf_frontend/base/1_2_yosys.v
GATED_NETLIST_sf_slice ?= build/flow_top/sf_slice/results/asap7/sf_slice/base/1_2_yosys.v

gated-resets:
	python3 scripts/gated_resets.py --netlist $(GATED_NETLIST_sf_bank) --reset rst_n
	python3 scripts/gated_resets.py --netlist $(GATED_NETLIST_sf_frontend) --reset rst_n
	python3 scripts/gated_resets.py --netlist $(GATED_NETLIST_sf_slice) --reset rst_n --reset rst_csr_n

# Expect exit 1 on a reset flop whose clock gate the reset leaves closed
gated-resets-bad:
	python3 scripts/gated_resets.py --netlist tests/cases/gated_resets_bad.v --reset rst_n; \
	  status=$$?; test $$status -eq 1 || { echo "gated-resets-bad: expected exit 1, got $$status"; exit 1; }
	@echo "gated-resets-bad: the closed clock gate was found"
