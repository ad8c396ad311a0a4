# The lane's plan for the top, frozen from a routed lane: its signal pins, which the lane's
# floorplan places, and its slow and fast views, against which the top is placed, clocked
# and routed. LANE_PLAN_RUN names the run whose lane build/ holds
LANE_PLAN_RUN ?=
lane_plan_outputs = flow/rro_lane/pin_positions.tcl flow/rro_top/lane_ss.lib flow/rro_top/lane_ff.lib

lane-plan: build/rro_lane/final/rro_lane.odb build/rro_lane/rro_lane_ss.lib
	@if [ -z "$(LANE_PLAN_RUN)" ]; then echo "LANE_PLAN_RUN must name the run of the lane in build/"; exit 1; fi
	python3 scripts/lane_plan.py $(LANE_PLAN_RUN) build/rro_lane/final/rro_lane.def \
	  build/rro_lane/rro_lane_ss.lib build/rro_lane/rro_lane_ff.lib $(lane_plan_outputs)

# the plan must refuse a lane whose pin has no location
lane-plan-bad: build/rro_lane/final/rro_lane.odb build/rro_lane/rro_lane_ss.lib
	mkdir -p build/lane_plan_bad
	sed -f tests/cases/lane_plan_unplaced_pin.sed build/rro_lane/final/rro_lane.def > build/lane_plan_bad/rro_lane.def
	if python3 scripts/lane_plan.py bad build/lane_plan_bad/rro_lane.def build/rro_lane/rro_lane_ss.lib \
	  build/rro_lane/rro_lane_ff.lib $(addprefix build/lane_plan_bad/,pins.tcl ss.lib ff.lib) > build/lane_plan_bad/plan.log 2>&1; then \
	  echo "the lane plan took a pin without a location"; exit 1; \
	fi
	grep -q "cfg_data\[0\] has no single shape and location" build/lane_plan_bad/plan.log

.PHONY: lane-plan lane-plan-bad
