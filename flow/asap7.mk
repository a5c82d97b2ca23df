# Partition settings shared by every level

export PLATFORM = asap7
export SF_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SF_SCRIPTS = $(SF_ROOT)/flow/scripts

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Macro views, typical only
export SF_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                       $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SF_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                       $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SF_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SF_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Constraints, with shift and functional paths timed together
export SF_SCAN_FREE = 1

# Floorplan
export PDN_TCL = $(SF_SCRIPTS)/pdn.tcl
export FOOTPRINT_TCL = $(SF_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(SF_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_TCL = $(SF_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SF_SCRIPTS)/place_repair.tcl
export SF_SCAN_CHAINS = 2

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SF_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(SF_SCRIPTS)/post_cts.tcl
export SF_CLOCK_LAYER = M5
# Clock the macros this far ahead of the mean register arrival at SS
export SF_MACRO_CLOCK_LEAD = 50
export SF_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SF_SCRIPTS)/route_layers.tcl
export SF_MIN_CLOCK_LAYER = M4
export SF_ROUTE_ADJUSTMENT = 0.25
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL = $(SF_SCRIPTS)/route_fill.tcl
