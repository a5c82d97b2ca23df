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
