TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(TOP_FLOW)/../common)

export PLATFORM = asap7
export DESIGN_NAME = txrs_top
export DESIGN_NICKNAME = txrs_top

# synthesis runs ahead of the flow, at the slow corner, with the lanes and the
# FIFO macros as black boxes
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth.v
export SDC_FILE = $(TXRS_CONSTRAINTS)/txrs_top/$(TOP_FLOW_MODE).sdc
export TXRS_FLOW_SDC = $(SDC_FILE)

# cells, blocks and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
FIFO_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FIFO_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/txrs_lane.lef $(FIFO_MACRO_LEF)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/txrs_lane_ss.lib $(FIFO_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/txrs_lane_ff.lib $(FIFO_MACRO_LIB)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# The lanes' layout is merged from their own routed GDS. The FIFO macros have an abstract but no layout, so
# their cells stay empty in the merged GDS.
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# The floorplan script sizes the die from the lane's LEF and initializes it again,
# so the outline given here only lets the flow start.
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
# The FIFO macros' pin channels are 6.48 um wide and hold the bank read registers. The lanes get no halo
# (macros.tcl), since the strip below them holds the DAC port buffers.
export MACRO_PLACE_HALO = 1 1
# With the platform's 2 um the strip below the lanes keeps no row at all, and each pin channel loses
# 4 of its 6.48 um. One row is cut below a lane, so its rails do not touch the lane's own.
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.27
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repairs keep 10% of each slew limit in hand. With none, the wire buffer that repair put at the DAC output
# pins of the lanes left the lanes' drivers at 328.7 ps after routing against their 320 ps limit (run top_17).
export SLEW_MARGIN = 10

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl

# Scan: the glitch-free mux's flops and the reset synchronizers have asynchronous
# resets and stay off the chains. No chain may end on a synchronizer's first stage.
export TXRS_SCAN_CHAINS = 8
export TXRS_SCAN_KEEP = DFFASRHQN*
export TXRS_SCAN_NO_END = *stage1*
# the scan ports are on the west edge, so the chains run out and back along rows
export TXRS_SCAN_PORT_EDGE = west
export TXRS_SCAN_ENABLE_FANOUT = 64

# clock tree and routing, in a file of their own so that a change there redoes no placement
include $(TOP_FLOW)/cts.mk

export OR_SEED = 1
