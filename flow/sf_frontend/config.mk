# Front-end partition

export DESIGN_NAME = sf_frontend
export DESIGN_NICKNAME = sf_frontend
include $(dir $(DESIGN_CONFIG))../asap7.mk

# Sources
export VERILOG_FILES ?= $(SF_ROOT)/rtl/sf_pkg.sv \
                        $(filter-out %/sf_pkg.sv,$(wildcard $(SF_ROOT)/rtl/*.sv))
export SDC_FILE = $(SF_ROOT)/constraints/sf_frontend_func.sdc
export SF_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SF_MACRO_LEFS)
export ADDITIONAL_LIBS = $(SF_MACRO_LIBS)

# Outline
# About 3,640 um2 of placed cells at 56%, in a strip of 130 rows under the banks
export DIE_AREA = 0 0 186.3 36.18
export CORE_AREA = 0.54 0.54 185.76 35.64
export SF_PIN_PLAN = $(SF_ROOT)/flow/sf_frontend/pins.tcl

# Placement
export PLACE_DENSITY = 0.66

# Clock tree: stitch the chains again after the tree, so that neighbours share a leaf. Stitched
# by place before the tree, 71% of the links crossed clock gates, and hold repair put 5,229 cells
# on scan inputs (4,348 in run 020's final database).
export SF_SCAN_RESTITCH_CTS = 1
