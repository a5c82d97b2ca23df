# Bank partition

export DESIGN_NAME = sf_bank
export DESIGN_NICKNAME = sf_bank
include $(dir $(DESIGN_CONFIG))../asap7.mk

# Sources
export VERILOG_FILES ?= $(SF_ROOT)/rtl/sf_pkg.sv \
                        $(filter-out %/sf_pkg.sv,$(wildcard $(SF_ROOT)/rtl/*.sv))
export SDC_FILE = $(SF_ROOT)/constraints/sf_bank_func.sdc
export SF_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SF_MACRO_LEFS)
export ADDITIONAL_LIBS = $(SF_MACRO_LIBS)

# Outline
# The width holds four macros and two 10 um pin channels, and the height the macro column
# (84 um, 1.08 um, 42 um) under the north edge. About 2,800 um2 of placed cells then fill 49%.
export DIE_AREA = 0 0 92.016 129.33
export CORE_AREA = 0.54 0.54 91.476 128.79
export SF_PIN_PLAN = $(SF_ROOT)/flow/sf_bank/pins.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(SF_SCRIPTS)/bank_macros.tcl
export SF_PIN_CHANNEL = 10.0
export MACRO_PLACE_HALO = 2 2

# Placement
export PLACE_DENSITY = 0.62

# Clock tree. The S2 and write clock gates each clock registers over the whole bank, and the routed
# nets of their trees that cross the macro column came out far longer than the builder's estimate:
# the bank's registers spread over 69 ps at SS and 74 ps at FF on the routed bank of run 041. Each
# gate whose registers span more than 60 um is cloned before the tree, one copy for about 130
# registers (clock_gate_clones.tcl); the builder buffers the tree's wires every 25 um; and after the
# global route each gate's registers, and each leaf of registers outside the gates, are delayed onto
# the latest group on global-route parasitics (clock_balance_grt.tcl). On this RTL's placed bank,
# global-route parasitics read the registers' spread at SS as 83.2 ps with the copies and the
# buffered wires, and 35.5 ps after the balance (run 042).
export SF_CLOCK_TRUNK_SCRIPT = ../sf_bank/clock_gate_clones.tcl
export CTS_BUF_DISTANCE = 25
export POST_GLOBAL_ROUTE_TCL = $(SF_ROOT)/flow/sf_bank/clock_balance_grt.tcl
