# Slice top level

export DESIGN_NAME = sf_slice
export DESIGN_NICKNAME = sf_slice
include $(dir $(DESIGN_CONFIG))../asap7.mk

# Sources; the partitions are black boxes, read as port-only stubs and timed by their models
export SF_STUBS_DIR ?= $(SF_ROOT)/build/flow_top/stubs
export VERILOG_FILES ?= $(SF_ROOT)/rtl/sf_pkg.sv \
                        $(filter-out %/sf_pkg.sv %/sf_bank.sv %/sf_frontend.sv,$(wildcard $(SF_ROOT)/rtl/*.sv)) \
                        $(SF_STUBS_DIR)/sf_bank.sv $(SF_STUBS_DIR)/sf_frontend.sv
export SDC_FILE = $(SF_ROOT)/constraints/sf_slice_func.sdc
export SF_SDC = $(SDC_FILE)

# Partition views
export SF_VIEWS_DIR ?= $(SF_ROOT)/build/flow_top/views
export SF_PARTITIONS = sf_bank sf_frontend
export ADDITIONAL_LEFS = $(SF_MACRO_LEFS) $(foreach level,$(SF_PARTITIONS),$(SF_VIEWS_DIR)/$(level).lef)
export ADDITIONAL_LIBS = $(SF_MACRO_LIBS) $(foreach level,$(SF_PARTITIONS),$(SF_VIEWS_DIR)/$(level)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SF_MACRO_LIBS) \
                        $(foreach level,$(SF_PARTITIONS),$(SF_VIEWS_DIR)/$(level)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SF_MACRO_LIBS) \
                        $(foreach level,$(SF_PARTITIONS),$(SF_VIEWS_DIR)/$(level)_fast.lib)

# Outline: banks in a row under the north strip, the front end at the south edge under banks 1 and 2
export DIE_AREA = 0 0 400.464 214.11
export CORE_AREA = 0.54 0.54 399.924 213.57
export SF_NORTH_STRIP = 36.18
export SF_CHANNEL = 8.208
export SF_SOUTH_BAND = 8.1
export SF_PIN_PLAN = $(SF_ROOT)/flow/sf_slice/pins.tcl
export FOOTPRINT_TCL = $(SF_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(SF_SCRIPTS)/top_scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(SF_SCRIPTS)/top_regions.tcl
export SF_PT_DISTANCE = 120
export SF_PT_WIDTH = 24
export PDN_TCL = $(SF_SCRIPTS)/top_pdn.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_TCL = $(SF_SCRIPTS)/top_scan_stitch.tcl
export SF_SCAN_CHAIN_OF_CLOCK = clk 10 clk_csr 11
export PLACE_DENSITY = 0.60

# Clock tree: a trunk with a tap for each register group, local trees from the builder, and the
# partitions' pins on feeds of their own, each early by the partition's insertion delay
export SF_CTS_DETACH_MACROS = 1
export SF_CLOCK_TRUNK_SCRIPT = top_clock_trunk.tcl
export SF_MACRO_CLOCK_SCRIPT = top_clock_balance.tcl
# Stitch the top's chains again by clock leaf once the tree is balanced, so that neighbours
# share a leaf and stay close
export SF_SCAN_RESTITCH_CTS = 1
export SF_SCAN_RESTITCH_CHAINS = 10 11
# The front end's own tree is about 63 ps shorter than a bank's at SS, and its pin gets the
# difference from a chain of delay cells beside it. In LVT a BUFx4 stage scales 1.72 times from FF to
# SS, against 1.6 for the banks' trees, whose delay is partly wire: with LVT cells the front end sat
# 18.4 ps after the top's registers at SS and 17.1 ps before them at FF (run 041), which no trim of one
# corner mends. The SLVT BUFx4 scales 1.56 times (20.5 ps a stage at SS, 13.2 at FF, run 042).
export SF_PARTITION_DELAY_CELL = BUFx4_ASAP7_75t_SL

# Finishing: the partitions' layouts go into the top's GDS
export ADDITIONAL_GDS = $(SF_PARTITION_GDS)
# The top's clock nets share 8 um channels with the lanes and the scan and reset nets. With
# the builder's double-spacing rule and clocks kept to M4 and above, global routing still had
# overflow after 60 extra iterations, so the top's clocks take plain rules on M2 to M7.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export SF_MIN_CLOCK_LAYER = M2
# About 1,300 hold buffers after the tree, most of them on scan inputs and the register-port
# crossing, left global routing with overflow in the north strip. Hold is repaired on the
# routed database instead, where the wires are known.
export SF_DEFER_HOLD = 1
export SKIP_INCREMENTAL_REPAIR = 1
