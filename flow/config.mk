# Crimson-PDCT layout settings for OpenROAD-flow-scripts (asap7, one flat level)

export PLATFORM        = asap7
export DESIGN_NAME     = pdct
export DESIGN_NICKNAME = pdct

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(error SYNTH_NETLIST_FILES must name the synthesized netlist)
export SDC_FILE            ?= $(dir $(DESIGN_CONFIG))../constraints/pdct_func.sdc
export CORNER               = WC
export ASAP7_USE_VT        ?= RVT LVT

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
# The kit ships the fakerams as abstracts without layout.
export GDS_ALLOW_EMPTY = fakeram.*

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
-include $(dir $(DESIGN_CONFIG))outline.mk
export FOOTPRINT_TCL       = $(dir $(DESIGN_CONFIG))pins.tcl
export POST_FLOORPLAN_TCL  = $(dir $(DESIGN_CONFIG))scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(dir $(DESIGN_CONFIG))pdn.tcl

# Routing layers
# Signals stay on M1 to M7. The router starts at M2 because M1 holds the cells' pins and rails.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))scan_chains.tcl
export POST_DETAIL_PLACE_TCL         = $(dir $(DESIGN_CONFIG))place_repair.tcl
export PLACE_DENSITY      = 0.60
# The margin is in the libraries' time unit, ps here.
export HOLD_SLACK_MARGIN  = 5

# Clock tree
# SDC_FILE is unset by the time the post-tree hook reads the constraints again, so they get a name of
# their own. Without -max_skew the builder spends skew on timing, and the port registers must stay
# within 30 ps of the mean arrival.
export PRE_CTS_TCL            = $(dir $(DESIGN_CONFIG))cts.tcl
export POST_CTS_TCL           = $(dir $(DESIGN_CONFIG))post_cts.tcl
export CTS_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 20 \
                  -sink_clustering_max_diameter 40 -max_slew 50 -max_skew 20

# Routing
export PRE_DETAIL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))route_gate.tcl

# Reports
export PRE_FINAL_REPORT_TCL  = $(dir $(DESIGN_CONFIG))layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))final_timing.tcl
