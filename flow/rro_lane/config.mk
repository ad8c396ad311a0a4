export DESIGN_NAME = rro_lane
export DESIGN_NICKNAME = rro_lane
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
include $(FLOW_DIR)/common.mk

# corners: repair at SS for setup and at FF for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan: the hook keeps the released outline and reports the starting utilization
export CORE_UTILIZATION = 68
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/rro_lane/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/rro_lane/pins.tcl
export PDN_TCL = $(FLOW_DIR)/rro_lane/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rro_lane/global_route.tcl

# placement
export PLACE_DENSITY = 0.78

# none of the timing-driven placer's repair buffers are kept, as at the top:
# they are inserted before the cells settle, and the repairs after placement
# buffer the settled wires
export GPL_KEEP_OVERFLOW = 0

# clock tree: the lane's hook stitches the chains again before the shared one
export POST_CTS_TCL = $(FLOW_DIR)/rro_lane/post_cts.tcl

# clock tree and repair margins
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15
