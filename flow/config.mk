# Layout settings

# design
export DESIGN_NAME = tex_l15
export DESIGN_NICKNAME = tex_l15
export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/tex_l15_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# cell flavours, with RVT first for flops, clock buffers, taps and ties
export ASAP7_USE_VT = RVT LVT SLVT

# Flops without a scan twin and falling-edge flops are barred, so every
# register can become an SDFH scan flop after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICGx*DC*

# macros
export MACRO_NAMES = fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# The SRAMs have one typical view, so both corners read it.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The core was sized at 46% utilization when the RTL froze (release 1.0), and
# its outline is kept since, as the die area goal requires. The floorplan step
# stops when the netlist fills the frozen core to over two points from 46%.
export CORE_TARGET_UTILIZATION = 46
export CORE_TARGET_ASPECT = 0.5
export CORE_FROZEN_UM = 407.808 204.120
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_ROOT)/pin_order.cfg
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scan_swap.tcl

# Keep each cell's flavour and logic in the floorplan's repair, which sees no wires yet.
export SKIP_VT_SWAP = 1
export SKIP_PIN_SWAP = 1

# macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/macro_place.tcl
export MACRO_HALO_UM = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(FLOW_ROOT)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
# The cells after the tree take 0.31 of the room that the macros leave
# (17,000 of 55,900 um2). The density target spreads them over half as much
# again, which leaves each bin room for the tree, the hold buffers and the
# router's repairs.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1

# Keep none of the buffers that timing-driven placement inserts
# Its repair runs while cells still move, and kept about 31,000 buffers and
# inverters for a slack that the later repairs reach with 8,000 fewer cells.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/detail_place_post.tcl

# spare cells
# Clusters stand on a 40 um grid over the core off the macros, and on a
# 20 um grid where at least 8 cells of the register block or of a bank's
# compare stage lie within 10 um of a point. More are added at the farthest
# logic cell until none is over 28.5 um from a cluster. The coarse grid's
# half diagonal is 28.3 um, and the rest of the 30 um goal is left for
# legalization and repair. The record is the base's, which every revision
# is checked against.
export SPARE_GRID_UM = 40
export SPARE_DENSE_GRID_UM = 20
export SPARE_DENSE_CELLS = 8
export SPARE_REACH_UM = 28.5
export SPARE_RECORD = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/spares.txt

# scan chains on clk_core, beside the one hclk chain
export SCAN_CHAINS_CORE = 15

# clock tree, routing and finishing
include $(FLOW_ROOT)/route.mk
