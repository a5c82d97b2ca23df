# Register census of the synthesized levels

CENSUS_OUT ?= build/census
CENSUS_LEVELS = sf_bank sf_frontend sf_slice
CENSUS_NETLIST_sf_bank ?= build/flow/sf_bank/results/asap7/sf_bank/base/1_2_yosys.v
CENSUS_NETLIST_sf_frontend ?= build/flow/sf_frontend/results/asap7/sf_frontend/base/1_2_yosys.v
CENSUS_NETLIST_sf_slice ?= build/flow_top/sf_slice/results/asap7/sf_slice/base/1_2_yosys.v
CENSUS_ARGS_sf_frontend = --lane u_ingress.bank_req_data:4 --lane u_ingress.bank_hint_data:4 \
  --lane u_ingress.bank_req_valid:4 --lane u_ingress.bank_hint_valid:4
CENSUS_ARGS_sf_slice = --blackbox sf_bank sf_frontend
CENSUS = python3 scripts/register_census.py
CENSUS_BAD = $(CENSUS_OUT)/bad

.PHONY: census census-bad
census_level = $(CENSUS) --level $(1) --netlist $(CENSUS_NETLIST_$(1)) $(CENSUS_ARGS_$(1)) $(CENSUS_SOURCE_$(1)) \
  --out $(CENSUS_OUT)/$(1)

# Run every level, then fail if any level failed
census:
	status=0; $(foreach level,$(CENSUS_LEVELS),$(call census_level,$(level)) || status=1;) exit $$status

census-%:
	$(call census_level,$*)

# Fail on four lanes merged into one, on a netlist synthesized here from the planted RTL
census-bad:
	mkdir -p $(CENSUS_BAD)
	yosys -q -l $(CENSUS_BAD)/synth.log -p "read_slang tests/cases/census_bad_lanes.sv; \
	  hierarchy -check -top census_bad_lanes; synth -flatten -top census_bad_lanes -noabc; rename -wire; \
	  opt -purge; write_verilog -noattr -noexpr $(CENSUS_BAD)/census_bad_lanes.v" > /dev/null
	! $(CENSUS) --level census_bad_lanes --rtl tests/cases/census_bad_lanes.sv --lane lane_data:4 \
	  --netlist $(CENSUS_BAD)/census_bad_lanes.v --out $(CENSUS_BAD)/lanes
	grep -q "^lanes: 8 sets of 4 bits in lane_data" $(CENSUS_BAD)/lanes/census.txt
	grep -q "^lane_status: \[1\]$$" $(CENSUS_BAD)/lanes/census.txt
	! $(CENSUS) --level census_bad_lanes --rtl tests/cases/census_bad_lanes.sv \
	  --netlist $(CENSUS_BAD)/missing.v --out $(CENSUS_BAD)/missing
	@echo "census-bad: the merged lanes and the missing netlist failed the census"
