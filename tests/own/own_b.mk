# Revision B's own checks: revision A's checks, on revision B's databases
#
# B's top is A's top finished on B's bank views, and its front end is A's, so each check reads A's
# front-end files and B's bank and top. The bank's register census reads the RTLIL that B's synthesis
# wrote from the patched RTL (A's RTL has no parking buffer). The four-state reset runs on the RTL with B's patch, and the
# targets hold B's bank to its own utilization window (scripts/check_targets.py --revision b).

OWN_B_BANK = $(SF_ROOT)/build/flow_b/sf_bank_b/results/asap7/sf_bank_b
OWN_B_TOP = $(SF_ROOT)/build/flow_top_b/sf_slice_b/results/asap7/sf_slice_b
OWN_B_BANK_FINAL = $(OWN_B_BANK)/$(FINAL_VARIANT_sf_bank_b)
OWN_B_TOP_FINAL = $(OWN_B_TOP)/$(FINAL_VARIANT_sf_slice_b)
OWN_B_VARS = \
  FINAL_NETLIST_sf_bank=$(OWN_B_BANK_FINAL)/6_final.v FINAL_SPEF_sf_bank=$(OWN_B_BANK_FINAL)/6_final.spef \
  FINAL_NETLIST_sf_slice=$(OWN_B_TOP_FINAL)/6_final.v FINAL_SPEF_sf_slice=$(OWN_B_TOP_FINAL)/6_final.spef \
  SCAN_NETLIST_sf_bank=$(OWN_B_BANK_FINAL)/6_final.v SCAN_NETLIST_sf_slice=$(OWN_B_TOP_FINAL)/6_final.v \
  GATED_NETLIST_sf_bank=$(OWN_B_BANK)/base/1_2_yosys.v GATED_NETLIST_sf_slice=$(OWN_B_TOP)/base/1_2_yosys.v \
  CENSUS_NETLIST_sf_bank=$(OWN_B_BANK)/base/1_2_yosys.v CENSUS_NETLIST_sf_slice=$(OWN_B_TOP)/base/1_2_yosys.v \
  CENSUS_SOURCE_sf_bank="--rtlil $(OWN_B_BANK)/base/1_1_yosys_canonicalize.rtlil" CENSUS_OUT=build/census_b OWN_STA_DIR=build/own_sta_b OWN_SIM_BUILD=build/own_sim_b \
  TARGETS_BANK_RESULTS=$(OWN_B_BANK)/base TARGETS_BANK_FINAL_ODB=$(OWN_B_BANK_FINAL)/6_final.odb \
  TARGETS_TOP_ODB=$(OWN_B_TOP_FINAL)/6_final.odb \
  TARGETS_BANK_REPORT=build/signoff/route_sf_bank_b/report.json TARGETS_TOP_REPORT=build/signoff/route_sf_slice_b/report.json \
  TARGETS_BANK_LIMITS=signoff/sf_bank_b.limits.toml TARGETS_TOP_LIMITS=signoff/sf_slice_b.limits.toml \
  TARGETS_OUT=build/own_targets_b TARGETS_EXTRA="--revision b"

.PHONY: own-checks-b-run targets-b-run fourstate-b
own-checks-b-run:
	$(MAKE) -j 1 -k --no-print-directory $(OWN_B_VARS) census gated-resets scan-shift flat-timing clock-report fourstate-b

targets-b-run:
	$(MAKE) --no-print-directory $(OWN_B_VARS) targets

fourstate-b:
	python3 scripts/fourstate.py --patch eco/rev_b_rtl.patch --build build/own_sim_b/fourstate
