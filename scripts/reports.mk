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

reports-bad: buffer-report-bad power-report-bad

.PHONY: buffer-report-bad power-report-bad reports-bad report-activity power-report-rro_lane power-report-rro_top
