FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
ROUTER ?= /usr/local/bin/laypnr
FLOW_LEVELS := rro_lane rro_top

flow_work = $(CURDIR)/build/$(1)/flow
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_reports = $(call flow_work,$(1))/reports/asap7/$(1)/base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call flow_work,$(1)) \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) \
  LANE_LEF=$(CURDIR)/build/rro_lane/rro_lane.lef LANE_LIB=$(CURDIR)/build/rro_lane/rro_lane_ss.lib \
  LANE_LIB_FAST=$(CURDIR)/build/rro_lane/rro_lane_ff.lib LANE_GDS=$(CURDIR)/build/rro_lane/final/rro_lane_merge.gds \
  ROUTER_SETTINGS=$(CURDIR)/tools/router_settings.tcl ROUTER_HOLD=$(CURDIR)/tools/router_hold.tcl

# the top is placed, clocked and routed against the lane's frozen plan views, and its skew stage,
# ECO and final stage time it against the lane's own views
lane_plan_rro_top = LANE_LIB=$(CURDIR)/flow/rro_top/lane_ss.lib LANE_LIB_FAST=$(CURDIR)/flow/rro_top/lane_ff.lib
plan_make = $(call flow_make,$(1)) $(lane_plan_$(1))

# inputs of each stage, hashed into a stamp that changes only with their content
flow_common = flow/common.mk flow/$(1)/config.mk tools/flow.mk
floorplan_inputs_rro_lane = build/rro_lane/synth/rro_lane.v constraints/rro_lane.func.sdc \
  flow/rro_lane/floorplan.tcl flow/rro_lane/pdn.tcl flow/rro_lane/pins.tcl flow/rro_lane/pin_positions.tcl \
  flow/scan_swap.tcl
place_inputs_rro_lane = build/rro_lane/floorplan.odb flow/scan_stitch.tcl flow/placed.tcl \
  flow/place_repair.tcl flow/place_repaired.tcl
floorplan_inputs_rro_top = build/rro_top/synth/rro_top.v constraints/rro_top.func.sdc \
  build/rro_lane/rro_lane.lef flow/rro_top/lane_ss.lib flow/rro_top/sizes.tcl \
  flow/rro_top/floorplan.tcl flow/rro_top/macros.tcl flow/rro_top/pins.tcl flow/rro_top/pdn.tcl \
  flow/scan_swap.tcl
place_inputs_rro_top = build/rro_top/floorplan.odb flow/rro_top/clock_root.tcl flow/rro_top/decision.tcl \
  flow/place_repair.tcl flow/place_repaired.tcl flow/rro_top/lane_ss.lib \
  flow/scan_stitch.tcl flow/placed.tcl
floorplan_order_rro_top = build/rro_lane/rro_lane.lef
cts_inputs = build/$(1)/placed.odb constraints/$(1).func.sdc flow/pre_cts.tcl flow/post_cts.tcl tools/router_hold.tcl $(cts_inputs_$(1))
grt_inputs = build/$(1)/cts.odb $(wildcard flow/$(1)/global_route.tcl) $(grt_inputs_$(1))
route_inputs = build/$(1)/grt.odb
final_db = $(or $(final_db_$(1)),build/$(1)/routed.odb)
final_inputs = $(call final_db,$(1)) flow/routed.tcl $(final_inputs_$(1))
cts_inputs_rro_lane = flow/rro_lane/post_cts.tcl flow/scan_restitch.tcl
cts_inputs_rro_top = flow/rro_top/pre_cts.tcl flow/rro_top/post_cts.tcl flow/rro_top/hold_classes.tcl flow/scan_restitch.tcl \
  flow/rro_top/lane_ss.lib flow/rro_top/lane_ff.lib
grt_inputs_rro_top = tools/router_settings.tcl tools/router_hold.tcl flow/rro_top/post_global_route.tcl flow/rro_top/hold_classes.tcl \
  flow/rro_top/lane_ss.lib flow/rro_top/lane_ff.lib
final_inputs_rro_top = flow/rro_top/final_report.tcl build/rro_lane/final/rro_lane_merge.gds flow/rro_top/lane_gds.py \
  build/rro_lane/rro_lane_ss.lib build/rro_lane/rro_lane_ff.lib
final_db_rro_top = build/rro_top/eco.odb
final_db_rro_lane = build/rro_lane/eco.odb
views_inputs = build/rro_lane/final/rro_lane.odb constraints/rro_lane.func.sdc flow/views.tcl

define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@$(ROUTER) -version >> $@.new
	@echo "threads $(FLOW_THREADS) flow $(FLOW_HOME)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_level
build/$(1)/floorplan.inputs: flow-stamp-check | build/$(1)/synth/$(1).v $$(floorplan_order_$(1))
	$$(call flow_stamp,$$(floorplan_inputs_$(1)) $$(call flow_common,$(1)))

build/$(1)/place.inputs: flow-stamp-check | build/$(1)/floorplan.odb
	$$(call flow_stamp,$$(place_inputs_$(1)) $$(call flow_common,$(1)))

# the netlist and constraints stand in for the open synthesis steps of the flow
build/$(1)/floorplan.odb: build/$(1)/floorplan.inputs
	rm -rf $$(call flow_work,$(1))
	mkdir -p $$(call flow_results,$(1))
	cp build/$(1)/synth/$(1).v $$(call flow_results,$(1))/1_2_yosys.v
	cp constraints/$(1).func.sdc $$(call flow_results,$(1))/1_2_yosys.sdc
	$$(call plan_make,$(1)) do-1_synth do-floorplan > build/$(1)/floorplan.log 2>&1 \
	  || (tail -n 40 build/$(1)/floorplan.log; exit 1)
	cp $$(call flow_results,$(1))/2_floorplan.odb $$(call flow_results,$(1))/2_floorplan.sdc build/$(1)/
	mv build/$(1)/2_floorplan.odb $$@
	mv build/$(1)/2_floorplan.sdc build/$(1)/floorplan.sdc

build/$(1)/placed.odb: build/$(1)/place.inputs
	mkdir -p $$(call flow_results,$(1))
	cp build/$(1)/floorplan.odb $$(call flow_results,$(1))/2_floorplan.odb
	cp build/$(1)/floorplan.sdc $$(call flow_results,$(1))/2_floorplan.sdc
	$$(call plan_make,$(1)) do-place do-3_6_place_repair_timing > build/$(1)/place.log 2>&1 \
	  || (tail -n 40 build/$(1)/place.log; exit 1)
	cp $$(call flow_results,$(1))/3_place.sdc build/$(1)/placed.sdc
	cp $$(call flow_reports,$(1))/scan_chains.txt build/$(1)/scan_chains.txt
	OUT=build/$(1) LEVEL=$(1) $$(call plan_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl > build/$(1)/placed.log 2>&1 \
	  || (tail -n 40 build/$(1)/placed.log; exit 1)
	cp $$(call flow_results,$(1))/3_6_place_repair_timing.odb $$@

floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/placed.odb
.PHONY: floorplan-$(1) place-$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# stages after placement; each starts from the database that the stage before saved
define flow_route_level
build/$(1)/cts.inputs: flow-stamp-check | build/$(1)/placed.odb
	$$(call flow_stamp,$$(call cts_inputs,$(1)) $$(call flow_common,$(1)))

build/$(1)/grt.inputs: flow-stamp-check | build/$(1)/cts.odb
	$$(call flow_stamp,$$(call grt_inputs,$(1)) $$(call flow_common,$(1)))

build/$(1)/route.inputs: flow-stamp-check | build/$(1)/grt.odb
	$$(call flow_stamp,$$(call route_inputs,$(1)) $$(call flow_common,$(1)))

build/$(1)/final.inputs: flow-stamp-check | $$(call final_db,$(1))
	$$(call flow_stamp,$$(call final_inputs,$(1)) $$(call flow_common,$(1)))

build/$(1)/cts.odb: build/$(1)/cts.inputs
	mkdir -p $$(call flow_results,$(1))
	cp build/$(1)/placed.odb $$(call flow_results,$(1))/3_place.odb
	cp build/$(1)/placed.sdc $$(call flow_results,$(1))/3_place.sdc
	$$(call plan_make,$(1)) do-cts > build/$(1)/cts.log 2>&1 \
	  || (tail -n 40 build/$(1)/cts.log; exit 1)
	cp $$(call flow_results,$(1))/4_cts.sdc build/$(1)/cts.sdc
	cp $$(call flow_reports,$(1))/scan_chains.txt build/$(1)/scan_chains.txt
	cp $$(call flow_results,$(1))/4_cts.odb $$@

# the router reports edges over their reserved capacity as GRT-9010 and goes
# on; the stage fails on that message unless every such edge still has free
# tracks, which is a crowded reserve and no overflow
build/$(1)/grt.odb: build/$(1)/grt.inputs
	mkdir -p $$(call flow_results,$(1))
	cp build/$(1)/cts.odb $$(call flow_results,$(1))/4_cts.odb
	cp build/$(1)/cts.sdc $$(call flow_results,$(1))/4_cts.sdc
	$$(call plan_make,$(1)) do-5_1_grt > build/$(1)/grt.log 2>&1 \
	  || (tail -n 40 build/$(1)/grt.log; exit 1)
	! grep "GRT-9010" build/$(1)/grt.log | grep -v "all have free tracks"
	cp $$(call flow_results,$(1))/5_1_grt.sdc build/$(1)/grt.sdc
	cp $$(call flow_results,$(1))/route.guide build/$(1)/grt.guide
	cp $$(call flow_results,$(1))/5_1_grt.odb $$@

build/$(1)/routed.odb: build/$(1)/route.inputs
	mkdir -p $$(call flow_results,$(1))
	cp build/$(1)/grt.odb $$(call flow_results,$(1))/5_1_grt.odb
	cp build/$(1)/grt.sdc $$(call flow_results,$(1))/5_1_grt.sdc
	cp build/$(1)/grt.guide $$(call flow_results,$(1))/route.guide
	$$(call plan_make,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > build/$(1)/route.log 2>&1 \
	  || (tail -n 40 build/$(1)/route.log; exit 1)
	cp $$(call flow_reports,$(1))/5_route_drc.rpt build/$(1)/route_drc.rpt
	cp $$(call flow_results,$(1))/5_route.sdc build/$(1)/routed.sdc
	cp $$(call flow_results,$(1))/5_route.odb $$@

# final database, DEF, GDS, netlist and parasitics for sign-off
build/$(1)/final/$(1).odb: build/$(1)/final.inputs
	mkdir -p $$(call flow_results,$(1)) build/$(1)/final
	cp $$(call final_db,$(1)) $$(call flow_results,$(1))/5_route.odb
	cp build/$(1)/routed.sdc $$(call flow_results,$(1))/5_route.sdc
	$$(call flow_make,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > build/$(1)/final.log 2>&1 \
	  || (tail -n 40 build/$(1)/final.log; exit 1)
	for ext in def gds v sdc spef; do cp $$(call flow_results,$(1))/6_final.$$$$ext build/$(1)/final/$(1).$$$$ext || exit 1; done
	OUT=build/$(1) LEVEL=$(1) $$(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/routed.tcl > build/$(1)/routed.log 2>&1 \
	  || (tail -n 40 build/$(1)/routed.log; exit 1)
	cp $$(call flow_results,$(1))/6_final.odb $$@

cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/routed.odb
final-$(1): build/$(1)/final/$(1).odb
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
endef
$(eval $(call flow_route_level,rro_lane))
$(eval $(call flow_route_level,rro_top))

# the top's skew within clk_core, mended on the routed database by flavor
# swaps in a session with the slow corner alone
build/rro_top/skew.inputs: flow-stamp-check | build/rro_top/routed.odb
	$(call flow_stamp,build/rro_top/routed.odb flow/rro_top/clock_skew.tcl scripts/tree_path.tcl build/rro_lane/rro_lane_ss.lib $(call flow_common,rro_top))

build/rro_top/skew.odb: build/rro_top/skew.inputs
	mkdir -p $(call flow_results,rro_top)
	cp build/rro_top/routed.odb $(call flow_results,rro_top)/5_route.odb
	cp build/rro_top/routed.sdc $(call flow_results,rro_top)/5_route.sdc
	OUT=build/rro_top $(call flow_make,rro_top) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/rro_top/clock_skew.tcl > build/rro_top/skew.log 2>&1 \
	  || (grep FAIL build/rro_top/skew.log || tail -n 40 build/rro_top/skew.log; exit 1)
	cp $(call flow_results,rro_top)/5_route_skew.odb $@

skew-rro_top: build/rro_top/skew.odb

# the stage must fail where the swaps can't reach its limit
skew-bad-rro_top: build/rro_top/skew.odb
	mkdir -p build/rro_top/skew_bad
	cp build/rro_top/routed.odb $(call flow_results,rro_top)/5_route.odb
	cp build/rro_top/routed.sdc $(call flow_results,rro_top)/5_route.sdc
	if OUT=build/rro_top/skew_bad SKEW_BAD_LIMIT=60 $(call flow_make,rro_top) CORNERS=slow run \
	  RUN_SCRIPT=$(CURDIR)/flow/rro_top/clock_skew.tcl > build/rro_top/skew_bad.log 2>&1; then \
	  echo "the skew stage passed an unreachable limit"; exit 1; fi
	grep -q "FAIL  clock_skew: clk_core" build/rro_top/skew_bad.log || (tail -n 20 build/rro_top/skew_bad.log; exit 1)
.PHONY: skew-rro_top skew-bad-rro_top

# the top's last timing misses, repaired on the routed database by the
# router's own ECO round before the final stage
build/rro_top/eco.inputs: flow-stamp-check | build/rro_top/skew.odb
	$(call flow_stamp,build/rro_top/skew.odb tools/eco.tcl build/rro_lane/rro_lane_ss.lib build/rro_lane/rro_lane_ff.lib $(call flow_common,rro_top))

build/rro_top/eco.odb: build/rro_top/eco.inputs
	mkdir -p $(call flow_results,rro_top)
	cp build/rro_top/skew.odb $(call flow_results,rro_top)/5_route.odb
	cp build/rro_top/routed.sdc $(call flow_results,rro_top)/5_route.sdc
	OUT=build/rro_top $(call flow_make,rro_top) run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl > build/rro_top/eco.log 2>&1 \
	  || (tail -n 40 build/rro_top/eco.log; exit 1)
	cp $(call flow_results,rro_top)/5_route_eco.odb $@

eco-rro_top: build/rro_top/eco.odb
.PHONY: eco-rro_top

# the lane's slew on the extracted wires, mended by flavor swaps alone
build/rro_lane/eco.inputs: flow-stamp-check | build/rro_lane/routed.odb
	$(call flow_stamp,build/rro_lane/routed.odb flow/rro_lane/eco.tcl $(call flow_common,rro_lane))

build/rro_lane/eco.odb: build/rro_lane/eco.inputs
	mkdir -p $(call flow_results,rro_lane)
	cp build/rro_lane/routed.odb $(call flow_results,rro_lane)/5_route.odb
	cp build/rro_lane/routed.sdc $(call flow_results,rro_lane)/5_route.sdc
	OUT=build/rro_lane $(call flow_make,rro_lane) run RUN_SCRIPT=$(CURDIR)/flow/rro_lane/eco.tcl > build/rro_lane/eco.log 2>&1 \
	  || (grep FAIL build/rro_lane/eco.log || tail -n 40 build/rro_lane/eco.log; exit 1)
	cp $(call flow_results,rro_lane)/5_route_eco.odb $@

eco-rro_lane: build/rro_lane/eco.odb
.PHONY: eco-rro_lane

# the lane's abstract and one timing view a corner for the top, each
# corner in a session of its own, from constraints without the driving
# cell, which the views would otherwise count into every arc
lane_views = build/rro_lane/rro_lane.lef build/rro_lane/rro_lane_ss.lib build/rro_lane/rro_lane_tt.lib build/rro_lane/rro_lane_ff.lib

build/rro_lane/views.inputs: flow-stamp-check | build/rro_lane/final/rro_lane.odb
	$(call flow_stamp,$(views_inputs) $(call flow_common,rro_lane))

$(lane_views) &: build/rro_lane/views.inputs
	grep -v set_driving_cell constraints/rro_lane.func.sdc > $(call flow_results,rro_lane)/6_views.sdc
	cp build/rro_lane/final/rro_lane.odb $(call flow_results,rro_lane)/6_final.odb
	cp build/rro_lane/final/rro_lane.spef $(call flow_results,rro_lane)/6_final.spef
	rm -f build/rro_lane/views.log
	for view in slow:ss typ:tt fast:ff; do \
	  OUT=build/rro_lane VIEW=$${view#*:} $(call flow_make,rro_lane) CORNERS=$${view%:*} run RUN_SCRIPT=$(CURDIR)/flow/views.tcl >> build/rro_lane/views.log 2>&1 \
	    || (tail -n 40 build/rro_lane/views.log; exit 1) || exit 1; \
	done

views-rro_lane: $(lane_views)
.PHONY: views-rro_lane

flow-stamp-check:
.PHONY: flow-stamp-check

# layout picture of the final top for the documents
platform_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

doc/rro_top_layout.png: build/rro_top/final/rro_top.odb flow/picture.tcl
	DEF=build/rro_top/final/rro_top.def PICTURE=$@ LEFS="$(platform_lefs) build/rro_lane/rro_lane.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 -no_splash flow/picture.tcl > build/rro_top/picture.log 2>&1 \
	  || (tail -n 20 build/rro_top/picture.log; exit 1)

picture-rro_top: doc/rro_top_layout.png

# and of the final lane
doc/rro_lane_layout.png: build/rro_lane/final/rro_lane.odb flow/picture.tcl
	DEF=build/rro_lane/final/rro_lane.def PICTURE=$@ LEFS="$(platform_lefs)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 -no_splash flow/picture.tcl > build/rro_lane/picture.log 2>&1 \
	  || (tail -n 20 build/rro_lane/picture.log; exit 1)

picture-rro_lane: doc/rro_lane_layout.png
.PHONY: picture-rro_top picture-rro_lane

# the lane's GDS for the top's merge, with the lane's own via cell names
build/rro_top/final.inputs: | build/rro_lane/final/rro_lane_merge.gds
build/rro_lane/final/rro_lane_merge.gds: build/rro_lane/final/rro_lane.gds flow/rro_top/lane_gds.py
	python3 flow/rro_top/lane_gds.py $< $@
