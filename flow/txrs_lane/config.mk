LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(LANE_FLOW)/../common)

export PLATFORM = asap7
export DESIGN_NAME = txrs_lane
export DESIGN_NICKNAME = txrs_lane

# synthesis runs ahead of the flow, at the slow corner
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth.v
export SDC_FILE = $(TXRS_CONSTRAINTS)/txrs_lane/flow.sdc
export TXRS_FLOW_SDC = $(SDC_FILE)

# cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# floorplan
include $(WORK_HOME)/size.mk
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl

# scan: every lane flop is on one of the chains, and the lane has no synchronizer
# whose first stage could end one
export TXRS_SCAN_CHAINS = 8
export TXRS_SCAN_ENABLE_FANOUT = 64

# clock tree and later repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export OR_SEED = 1
