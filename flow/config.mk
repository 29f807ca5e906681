# Layout settings for hagfish_chr

FLOW_TCL_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
MACRO_NAMES   = fakeregfile_128x64 fakeregfile_64x64

export DESIGN_NAME     = hagfish_chr
export DESIGN_NICKNAME = hagfish_chr
export PLATFORM        = asap7

# Libraries
# LVT comes first, so flops and clock buffers are LVT. RVT is read for the clock gate that the
# RTL instantiates, and SLVT is left to timing repair.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# Floorplan
# CORE_UTILIZATION only seeds the first outline. The floorplan script replaces it with the
# outline fixed at RTL freeze.
export CORE_UTILIZATION   = 47
export CORE_ASPECT_RATIO  = 0.5
export CORE_MARGIN        = 2.16
export FOOTPRINT_TCL      = $(FLOW_TCL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(FLOW_TCL_DIR)/pdn.tcl

# Placement
# Every port gets a buffer of its own beside its pin, between the pin and its register.
export DONT_BUFFER_PORTS      = 0
export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_TCL_DIR)/scan_stitch.tcl
export SCAN_CHAINS            = 16

# Clock tree
# The tree is built of large SLVT buffers with leaves of 32 registers at most. LVT buffers
# put the latest register at 405 ps, over the 350 ps limit. The router's own limits on skew
# and slew are added from the tool folder. The skew plan's offsets are made in the
# post-tree hook, where the macro clock gates are hung back.
export PRE_CTS_TCL            = $(FLOW_TCL_DIR)/pre_cts.tcl
export CTS_ARGS               = -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                                -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 32 $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_TCL_DIR)/post_cts.tcl
export FUNCTIONAL_SDC        ?= $(abspath $(FLOW_TCL_DIR)/../constraints/func.sdc)
export SHIFT_SDC             ?= $(abspath $(FLOW_TCL_DIR)/../constraints/shift.sdc)
export HOLD_SLACK_MARGIN      = 5

# Global route and repair
# Repair after global routing times the shift mode too.
export FASTROUTE_TCL         = $(FLOW_TCL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_TCL_DIR)/modes.tcl
# Repair leaves a fifth of the slew and capacitance limits for the step from global route
# estimates to extracted wires.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Routing
# The routed design is extracted and repaired once more in both modes.
export POST_DETAIL_ROUTE_TCL = $(FLOW_TCL_DIR)/route_repair.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7
