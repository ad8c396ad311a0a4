# libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# the platform sets this list later, so override it. DFFHQx4 has no scan
# twin, and resizing must not bring in cells the scan swap skipped
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*

# floorplan
export SKIP_REPAIR_TIE_FANOUT = 0
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export OR_SEED = 7
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repaired.tcl

# clock tree: timing repair waits for the hook, which reads the constraints
# again so that port delays follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNCTIONAL_SDC = $(abspath $(FLOW_DIR)/../constraints/$(DESIGN_NAME).func.sdc)
