export DESIGN_NAME = rro_top
export DESIGN_NICKNAME = rro_top
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
include $(FLOW_DIR)/common.mk

# hardened lane and memories
export ADDITIONAL_LEFS += $(LANE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS += $(LANE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_GDS += $(LANE_GDS)

# the lane's chain lengths for the scan stitch, from its report beside its abstract
export BLOCK_SCAN_CHAINS = $(dir $(LANE_LEF))scan_chains.txt

# the kit ships no layout for the memory, so it stays an empty cell in the GDS
export GDS_ALLOW_EMPTY = fakeram_256x64

# corners: repair at SS for setup and at FF for hold, each with the lane's own view.
# The memory has a typical view alone, which both corners take with its derate
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan: the die follows from the lane's abstract and the netlist
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/rro_top/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/rro_top/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rro_top/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/rro_top/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/rro_top/clock_root.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rro_top/decision.tcl
# The top's cells fill 35% of the room between the macros and lanes. At a
# target density of 0.62 the placer spread them along the band, and the slew
# repair after placement then took 13,000 buffers on the long nets
export PLACE_DENSITY = 0.75

# Timing-driven placement keeps the buffers of its repair passes by default.
# At the top they were inserted at an overflow of 0.3, before the cells had
# settled, and 33,800 of them stayed (21% of the cell area). With none kept,
# the repairs after placement buffer the settled wires alone
export GPL_KEEP_OVERFLOW = 0

# clock tree: the top's hooks wrap the shared ones
export PRE_CTS_TCL = $(FLOW_DIR)/rro_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/rro_top/post_cts.tcl
export CTS_ARGS = -max_skew 110

# Repair margins. Hold is repaired to 5 ps on register data pins, clock gate
# enables and output ports, and the clock tree and global route hooks take
# memory and scan inputs on to 12 ps, lane inputs to 15 ps and data pins
# behind input ports to 20 ps (hold_classes.tcl). Each covers the flow's
# largest optimism against the sign-off's hold at FF in its class on the
# gated build (make hold-compare-rro_top): +3.0 ps on data pins, +10.2 ps on
# memory inputs and +8.4 ps on scan inputs. Data pins behind input ports
# keep 20 ps for the shift mode, which times the inputs from the mean
# arrival of scan_clk at every register
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Slew is repaired to the limits after placement, and with a tenth of each
# limit in hand at global route, where the reset tree had ended 5 ps over
# the 320 ps limit at SS on extracted wires
export SLEW_MARGIN = 0

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rro_top/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rro_top/post_global_route.tcl

# The hook repairs in place of the stage, which sets its cell list again
# before its repair and so bars the delay cells
export SKIP_INCREMENTAL_REPAIR = 1

# final report: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rro_top/final_report.tcl
