# buffer and power reports of a routed level; REPORT_DB holds one folder a
# level with the stage databases and logs, REPORT_BENCH the activity runs
REPORT_DB ?= build
REPORT_BENCH ?= $(BENCH_DIR)
REPORT_OUT ?= build/reports
REPORT_TOOL ?= $(ROUTER) -exit -no_init -threads 2 -no_splash

report_stages_rro_lane := floorplan placed cts grt routed
report_stages_rro_top := floorplan placed cts grt routed eco
report_log_floorplan := floorplan.log
report_log_placed := place.log,placed.log
report_log_cts := cts.log
report_log_grt := grt.log
report_log_routed := route.log,routed.log
report_log_eco := eco.log
report_log_final := final.log

# cell names of every stage, then the final database's buffer nets
define buffer_report
	mkdir -p $(REPORT_OUT)/$(1)
	set -e; for stage in $(report_stages_$(1)); do \
	  ODB=$(REPORT_DB)/$(1)/$$stage.odb OUT=$(REPORT_OUT)/$(1)/cells_$$stage.txt \
	    $(REPORT_TOOL) scripts/buffer_cells.tcl > $(REPORT_OUT)/$(1)/cells_$$stage.log 2>&1 \
	    || (grep FAIL $(REPORT_OUT)/$(1)/cells_$$stage.log || tail -n 5 $(REPORT_OUT)/$(1)/cells_$$stage.log; exit 1); \
	done
	ODB=$(REPORT_DB)/$(1)/flow/results/asap7/$(1)/base/3_4_place_resized.odb OUT=$(REPORT_OUT)/$(1)/cells_resized.txt \
	  $(REPORT_TOOL) scripts/buffer_cells.tcl > $(REPORT_OUT)/$(1)/cells_resized.log 2>&1 \
	  || (grep FAIL $(REPORT_OUT)/$(1)/cells_resized.log || tail -n 5 $(REPORT_OUT)/$(1)/cells_resized.log; exit 1)
	DETAIL=1 ODB=$(REPORT_DB)/$(1)/final/$(1).odb OUT=$(REPORT_OUT)/$(1)/cells_final.txt \
	  $(REPORT_TOOL) scripts/buffer_cells.tcl > $(REPORT_OUT)/$(1)/cells_final.log 2>&1 \
	  || (grep FAIL $(REPORT_OUT)/$(1)/cells_final.log || tail -n 5 $(REPORT_OUT)/$(1)/cells_final.log; exit 1)
	python3 scripts/buffer_report.py --level $(1) --synthesis $(REPORT_DB)/$(1)/synth/$(1).v \
	  $(foreach stage,$(report_stages_$(1)) final,--stage $(stage) $(REPORT_OUT)/$(1)/cells_$(stage).txt \
	    $(subst $(comma),$(comma)$(REPORT_DB)/$(1)/,$(REPORT_DB)/$(1)/$(report_log_$(stage)))) \
	  --design-repair placed $(REPORT_OUT)/$(1)/cells_resized.txt --detail $(REPORT_OUT)/$(1)/cells_final.txt --png $(REPORT_OUT)/$(1)_buffers.png \
	  > $(REPORT_OUT)/$(1)_buffers.txt; \
	  status=$$?; cat $(REPORT_OUT)/$(1)_buffers.txt; exit $$status
endef
comma := ,

$(foreach level,rro_lane rro_top,$(eval buffer-report-$(level): ; $$(call buffer_report,$(level))))

.PHONY: buffer-report-rro_lane buffer-report-rro_top

# Activity of the testbench's runs on each level's final netlist: the top
# with its lanes, and each lane alone from its own instance in the bench.
REPORT_POWER := $(REPORT_OUT)/power
report_lanes := 0 1 2 3 4 5 6 7
report_netlists = --netlist $(REPORT_DB)/rro_top/final/rro_top.v --block rro_lane $(REPORT_DB)/rro_lane/final/rro_lane.v
report_power_env = FLOW_HOME=$(FLOW_HOME) NETLIST=$(REPORT_DB)/$(1)/final/$(1).v SPEF=$(REPORT_DB)/$(1)/final/$(1).spef \
  LANE_NETLIST=$(REPORT_DB)/rro_lane/final/rro_lane.v LANE_SPEF=$(REPORT_DB)/rro_lane/final/rro_lane.spef \
  LANE_ACTIVITY_GLOB='$(REPORT_POWER)/lane_*_workload_activity.tcl' LANE_POWER=$(REPORT_POWER)/rro_lane_lanes.txt \
  WORKLOAD_ACTIVITY=$(REPORT_POWER)/workload_activity.tcl IDLE_ACTIVITY=$(REPORT_POWER)/idle_activity.tcl

report-activity:
	mkdir -p $(REPORT_POWER)
	set -e; for window in workload idle; do \
	  python3 scripts/saif_activity.py --saif $(REPORT_BENCH)/activity/$$window.saif --window $(REPORT_BENCH)/activity/$$window.log \
	    $(report_netlists) --outputs fakeram_256x64 rd_out --clocks clk_root scan_clk --out $(REPORT_POWER)/$${window}_activity.tcl; \
	done
	set -e; for lane in $(report_lanes); do \
	  python3 scripts/saif_activity.py --saif $(REPORT_BENCH)/activity/workload.saif --window $(REPORT_BENCH)/activity/workload.log \
	    --scope rro_activity_tb/u_tb/dut/u_lane_$$lane --netlist $(REPORT_DB)/rro_lane/final/rro_lane.v --clocks clk \
	    --out $(REPORT_POWER)/lane_$${lane}_workload_activity.tcl; \
	done

define power_report
	mkdir -p $(REPORT_OUT)
	LEVEL=$(1) $(call report_power_env,$(1)) $(REPORT_TOOL) scripts/power_report.tcl > $(REPORT_OUT)/$(1)_power.log 2>&1; \
	  status=$$?; grep -E "^(pass|open|FAIL|figure|clock activity|  |rro_|$$)" $(REPORT_OUT)/$(1)_power.log \
	  | grep -v "^  *$$" > $(REPORT_OUT)/$(1)_power.txt; cat $(REPORT_OUT)/$(1)_power.txt; exit $$status
endef

power-report-rro_lane: report-activity
	$(call power_report,rro_lane)

# the top counts each lane from the lane's own run
power-report-rro_top: power-report-rro_lane
	$(call power_report,rro_top)

# a final database's dump with one pin line cut short
buffer-report-bad: buffer-report-rro_lane
	sed -f tests/cases/buffer_report_cut_pin.sed $(REPORT_OUT)/rro_lane/cells_final.txt > $(REPORT_OUT)/bad_cells_final.txt
	$(call expect_failure,python3 scripts/buffer_report.py --level rro_lane --synthesis $(REPORT_DB)/rro_lane/synth/rro_lane.v \
	  $(foreach stage,$(report_stages_rro_lane),--stage $(stage) $(REPORT_OUT)/rro_lane/cells_$(stage).txt $(REPORT_DB)/rro_lane/$(firstword $(subst $(comma), ,$(report_log_$(stage))))) \
	  --stage final $(REPORT_OUT)/bad_cells_final.txt $(REPORT_DB)/rro_lane/final.log \
	  --detail $(REPORT_OUT)/bad_cells_final.txt,$(REPORT_OUT)/bad_buffers.log,buffer_report.py,FAIL  buffer_report: .* can't parse 'pin )
	grep "^FAIL" $(REPORT_OUT)/bad_buffers.log

# a simulation in which one clock gate's output is lost
power-report-bad: power-report-rro_lane
	sed -f tests/cases/power_report_lost_gate.sed $(REPORT_BENCH)/activity/workload.saif > $(REPORT_POWER)/bad_workload.saif
	python3 scripts/saif_activity.py --saif $(REPORT_POWER)/bad_workload.saif --window $(REPORT_BENCH)/activity/workload.log \
	  $(report_netlists) --outputs fakeram_256x64 rd_out --clocks clk_root scan_clk --out $(REPORT_POWER)/bad_workload_activity.tcl
	$(call expect_failure,LEVEL=rro_top $(call report_power_env,rro_top) WORKLOAD_ACTIVITY=$(REPORT_POWER)/bad_workload_activity.tcl \
	  $(REPORT_TOOL) scripts/power_report.tcl,$(REPORT_OUT)/bad_power.log,power_report.tcl,FAIL  rro_top_power_report_workload_clock_gates: clock gate u_clocks.u_half_gate.u_cell has no simulated output)
	grep "^FAIL" $(REPORT_OUT)/bad_power.log

# area of the lane's clock gates and of the cells that serve only their
# enables, by class of gate, on the floorplan's netlist
gate-area-rro_lane: build/rro_lane/floorplan.odb
	mkdir -p $(REPORT_OUT)
	ODB=$< $(REPORT_TOOL) scripts/gate_area.tcl > $(REPORT_OUT)/rro_lane_gate_area.log 2>&1 \
	  || (grep FAIL $(REPORT_OUT)/rro_lane_gate_area.log || tail -n 5 $(REPORT_OUT)/rro_lane_gate_area.log; exit 1)
	sed -n '/^class/,/^total/p' $(REPORT_OUT)/rro_lane_gate_area.log | tee $(REPORT_OUT)/rro_lane_gate_area.txt

# the top's floorplan, whose gates fall in no class of the lane's
gate-area-bad: build/rro_top/floorplan.odb
	mkdir -p $(REPORT_OUT)
	$(call expect_failure,ODB=$< $(REPORT_TOOL) scripts/gate_area.tcl,$(REPORT_OUT)/bad_gate_area.log,gate_area.tcl,FAIL  gate_area: .* of no class)
	grep "^FAIL" $(REPORT_OUT)/bad_gate_area.log

reports-bad: buffer-report-bad power-report-bad hold-compare-bad gate-area-bad

.PHONY: buffer-report-bad power-report-bad reports-bad gate-area-rro_lane gate-area-bad report-activity power-report-rro_lane power-report-rro_top

# Hold slack at FF of each endpoint class, in the flow's views against the
# sign-off's. The sign-off judges the level's files under build/, so the
# comparison fails unless REPORT_DB holds the same DEF and lane view. Each step is kept
# until its inputs change, because the sign-off's run takes up to 20
# minutes at the top, and each level's run has a folder of its own, because
# a run empties it first. The layout is named through its DEF, which no
# flow rule makes, so that no flow stage starts.
HOLD_SIGNOFF_FLAGS ?= -j 4
hold_work = $(abspath $(REPORT_OUT))/hold/$(1)
hold_results = $(call hold_work,$(1))/flow/results/asap7/$(1)/base
hold_db = $(abspath $(REPORT_DB))

define hold_compare_level
$(call hold_work,$(1))/flow_slack.txt: $(wildcard $(REPORT_DB)/$(1)/final/$(1).def) scripts/hold_flow_slack.tcl \
  flow/rro_top/hold_classes.tcl constraints/$(1).func.sdc
	mkdir -p $(call hold_results,$(1))
	ln -sf $(hold_db)/$(1)/final/$(1).odb $(call hold_results,$(1))/6_final.odb
	ln -sf $(hold_db)/$(1)/final/$(1).sdc $(call hold_results,$(1))/6_final.sdc
	OUT=$$@ $(call flow_make,$(1)) WORK_HOME=$(call hold_work,$(1))/flow \
	  LANE_LEF=$(hold_db)/rro_lane/rro_lane.lef LANE_LIB=$(hold_db)/rro_lane/rro_lane_ss.lib \
	  LANE_LIB_FAST=$(hold_db)/rro_lane/rro_lane_ff.lib LANE_GDS=$(hold_db)/rro_lane/final/rro_lane_merge.gds \
	  run RUN_SCRIPT=$(CURDIR)/scripts/hold_flow_slack.tcl > $(call hold_work,$(1))/flow_slack.log 2>&1 \
	  || (grep FAIL $(call hold_work,$(1))/flow_slack.log || tail -n 20 $(call hold_work,$(1))/flow_slack.log; exit 1)

# a failed slack check still leaves the slack to compare
$(call hold_work,$(1))/signoff/report.json: $(wildcard build/$(1)/final/$(1).def)
	mkdir -p $(call hold_work,$(1))
	signoff run signoff/$(1).toml --only slack $(HOLD_SIGNOFF_FLAGS) --out $(call hold_work,$(1))/signoff \
	  > $(call hold_work,$(1))/signoff.log 2>&1 || tail -n 5 $(call hold_work,$(1))/signoff.log

$(call hold_work,$(1))/signoff_slack.txt: $(call hold_work,$(1))/signoff/report.json $(wildcard $(REPORT_DB)/$(1)/final/$(1).v) \
  scripts/hold_signoff_slack.tcl
	LEVEL=$(1) SIGNOFF=$(call hold_work,$(1))/signoff NETLIST=$(REPORT_DB)/$(1)/final/$(1).v \
	  LANE_LIB_FAST=$(REPORT_DB)/rro_lane/rro_lane_ff.lib OUT=$$@ FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads 4 -exit scripts/hold_signoff_slack.tcl > $(call hold_work,$(1))/signoff_slack.log 2>&1 \
	  || (grep FAIL $(call hold_work,$(1))/signoff_slack.log || tail -n 5 $(call hold_work,$(1))/signoff_slack.log; exit 1)

hold-compare-$(1): $(call hold_work,$(1))/flow_slack.txt $(call hold_work,$(1))/signoff_slack.txt
	python3 scripts/hold_compare.py --level $(1) --flow $(call hold_work,$(1))/flow_slack.txt \
	  --signoff $(call hold_work,$(1))/signoff_slack.txt --report $(call hold_work,$(1))/signoff/report.json \
	  --db $(REPORT_DB) > $(REPORT_OUT)/$(1)_hold_compare.txt; \
	  status=$$$$?; cat $(REPORT_OUT)/$(1)_hold_compare.txt; exit $$$$status
endef
$(foreach level,rro_lane rro_top,$(eval $(call hold_compare_level,$(level))))

# sign-off slack lists with one line cut short and with one endpoint lost
hold_compare_bad = python3 scripts/hold_compare.py --level rro_lane --flow $(call hold_work,rro_lane)/flow_slack.txt \
  --signoff $(REPORT_OUT)/bad_signoff_$(1).txt --report $(call hold_work,rro_lane)/signoff/report.json \
  --db $(REPORT_DB)

hold-compare-bad: hold-compare-rro_lane
	sed -f tests/cases/hold_compare_cut_slack.sed $(call hold_work,rro_lane)/signoff_slack.txt > $(REPORT_OUT)/bad_signoff_cut.txt
	$(call expect_failure,$(call hold_compare_bad,cut),$(REPORT_OUT)/bad_hold_compare_cut.log,hold_compare.py,FAIL  hold_compare: .* can't parse 'slack signoff )
	grep "^FAIL" $(REPORT_OUT)/bad_hold_compare_cut.log
	sed -f tests/cases/hold_compare_lost_endpoint.sed $(call hold_work,rro_lane)/signoff_slack.txt > $(REPORT_OUT)/bad_signoff_lost.txt
	$(call expect_failure,$(call hold_compare_bad,lost),$(REPORT_OUT)/bad_hold_compare_lost.log,hold_compare.py,FAIL  hold_compare: .* none from the sign-off)
	grep "^FAIL" $(REPORT_OUT)/bad_hold_compare_lost.log

.PHONY: hold-compare-rro_lane hold-compare-rro_top hold-compare-bad
