# targets that sign-off does not measure, on each level's final layout
TARGETS_STA ?= $(ROUTER) -exit -no_init -threads 2 -no_splash
TARGETS_OUT := build/targets
target_corners := ss tt ff

# every corner and mode of one layout: level, DEF, SPEF
define clock_targets
	mkdir -p $(TARGETS_OUT)
	status=0; for corner in $(target_corners); do \
	  for mode in func shift; do \
	    log=$(TARGETS_OUT)/$(1)_clock_$${corner}_$$mode.log; \
	    LEVEL=$(1) CORNER=$$corner MODE=$$mode DEF=$(2) SPEF=$(3) FLOW_HOME=$(FLOW_HOME) \
	      $(TARGETS_STA) scripts/clock_targets.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(pass|open|FAIL|note)" $$log; \
	  done; \
	done; exit $$status
endef

clock-targets-%:
	$(call clock_targets,$*,build/$*/final/$*.def,build/$*/final/$*.spef)

# The top's tree before routing, from the clock tree stage's database. The
# database is named in the recipe alone, because a prerequisite would start
# the flow's stages.
clock-targets-rro_top-cts:
	mkdir -p $(TARGETS_OUT)
	ODB=build/rro_top/cts.odb DEF=$(TARGETS_OUT)/rro_top_cts.def $(TARGETS_STA) scripts/write_def.tcl > $(TARGETS_OUT)/rro_top_cts_def.log 2>&1
	$(call clock_targets,rro_top,$(TARGETS_OUT)/rro_top_cts.def,none)

slvt-share-%:
	python3 scripts/slvt_share.py build/$*/final/$*.def

# activity of the testbench's workload and idle windows on the routed top's
# registers, input ports and memory outputs
POWER_OUT := build/power
power_netlists := build/rro_top/final/rro_top.v build/rro_lane/final/rro_lane.v

$(POWER_OUT)/%_activity.tcl: $(BENCH_DIR)/activity/%.saif $(power_netlists) scripts/saif_activity.py
	mkdir -p $(POWER_OUT)
	python3 scripts/saif_activity.py --saif $< --window $(BENCH_DIR)/activity/$*.log \
	  --netlist build/rro_top/final/rro_top.v --block rro_lane build/rro_lane/final/rro_lane.v \
	  --outputs fakeram_256x64 rd_out --clocks clk_root scan_clk --out $@

power_activity := $(POWER_OUT)/workload_activity.tcl $(POWER_OUT)/idle_activity.tcl

# the top's idle power at tt against the workload's, both simulated, and a
# vectorless pair beside them; the lane gives its clock tree's share alone
idle-power-rro_top: $(power_activity)
idle-power-%:
	mkdir -p $(TARGETS_OUT)
	LEVEL=$* FLOW_HOME=$(FLOW_HOME) $(TARGETS_STA) scripts/idle_power.tcl > $(TARGETS_OUT)/$*_idle_power.log 2>&1; \
	  status=$$?; grep -E "^(pass|open|FAIL|figure|full)" $(TARGETS_OUT)/$*_idle_power.log; exit $$status

flat-timing:
	mkdir -p $(TARGETS_OUT)
	status=0; for corner in ss ff; do \
	  CORNER=$$corner FLOW_HOME=$(FLOW_HOME) $(TARGETS_STA) scripts/flat_timing.tcl > $(TARGETS_OUT)/rro_top_flat_$$corner.log 2>&1 || status=1; \
	  grep -E "^(pass|open|FAIL)" $(TARGETS_OUT)/rro_top_flat_$$corner.log; \
	done; exit $$status

# the ten worst setup and hold paths of each level at SS and FF, for the run records
worst-paths:
	mkdir -p $(TARGETS_OUT)
	status=0; for level in rro_lane rro_top; do for corner in ss ff; do \
	  LEVEL=$$level CORNER=$$corner FLOW_HOME=$(FLOW_HOME) $(TARGETS_STA) scripts/worst_paths.tcl \
	    > $(TARGETS_OUT)/$${level}_$${corner}_worst.log 2>&1 || status=1; \
	  grep -E "^(FAIL|rro_)|^  " $(TARGETS_OUT)/$${level}_$${corner}_worst.log; \
	done; done; exit $$status

# every exception of both levels and modes, with its clocks and reason
exceptions:
	mkdir -p build/handoff
	python3 scripts/exceptions.py --out build/handoff/timing_exceptions.rst constraints/*.sdc | grep -E "^(pass|FAIL|wrote)"

targets: clock-targets-rro_lane clock-targets-rro_top slvt-share-rro_lane slvt-share-rro_top idle-power-rro_top flat-timing exceptions

# each script must fail on a bad copy of its input
define expect_failure
	if $(1) > $(2) 2>&1; then echo "$(3) passed a bad input"; exit 1; fi
	grep -q "$(4)" $(2) || (tail -n 20 $(2); exit 1)
endef

# an exception without a reason, two between functional clocks and a line cut short
exceptions-bad:
	mkdir -p $(TARGETS_OUT)/bad_exceptions
	sed -f tests/cases/exceptions_bad.sed constraints/rro_top.func.sdc > $(TARGETS_OUT)/bad_exceptions/rro_top.func.sdc
	$(call expect_failure,python3 scripts/exceptions.py --out $(TARGETS_OUT)/bad_exceptions/timing_exceptions.rst $(TARGETS_OUT)/bad_exceptions/rro_top.func.sdc,$(TARGETS_OUT)/bad_exceptions.log,exceptions.py,has no reason in the comment above it)
	grep -q "set_multicycle_path -setup lies between functional clocks (clk_core to clk_qtr)" $(TARGETS_OUT)/bad_exceptions.log
	grep -q "can't parse (option -through has no value)" $(TARGETS_OUT)/bad_exceptions.log
	grep "^FAIL" $(TARGETS_OUT)/bad_exceptions.log

# every register reads each reset from a synchronizer flop of its own
# clock, on the elaborated RTL
reset_assert_libs := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,SEQ_RVT_TT_nldm_220123.lib \
  INVBUF_RVT_TT_nldm_220122.lib.gz AO_RVT_TT_nldm_211120.lib.gz)
reset_assert = python3 scripts/reset_assert.py $(addprefix --liberty ,$(reset_assert_libs)) --blackbox tb/fakeram_256x64.sv

reset-assert:
	$(reset_assert) --work $(TARGETS_OUT)/reset_assert

# the asynchronously asserted synchronizer, restored in a copy of rtl/
reset-assert-bad:
	rm -rf $(TARGETS_OUT)/reset_assert_bad
	mkdir -p $(TARGETS_OUT)/reset_assert_bad
	cp -r rtl $(TARGETS_OUT)/reset_assert_bad/
	patch -p1 -N -s --no-backup-if-mismatch -r - -d $(TARGETS_OUT)/reset_assert_bad \
	  -i $(realpath tests/cases/reset_assert_async.patch) < /dev/null
	if diff -rq rtl $(TARGETS_OUT)/reset_assert_bad/rtl > /dev/null; then echo "reset_assert_async.patch changes nothing"; exit 1; fi
	$(call expect_failure,$(reset_assert) --rtl $(TARGETS_OUT)/reset_assert_bad/rtl --work $(TARGETS_OUT)/reset_assert_bad,$(TARGETS_OUT)/reset_assert_bad.log,reset_assert.py,has asynchronous pins)
	grep -q "core_rst_n reaches .* without a synchronizer" $(TARGETS_OUT)/reset_assert_bad.log
	grep "^RESET ASSERT" $(TARGETS_OUT)/reset_assert_bad.log

targets-bad: exceptions-bad skew-bad-rro_top $(power_activity)
	mkdir -p $(TARGETS_OUT)
	sed -f tests/cases/clock_targets_bad_lane.sed constraints/rro_lane.func.sdc > $(TARGETS_OUT)/bad_lane.func.sdc
	$(call expect_failure,LEVEL=rro_lane CORNER=ss SDC=$(TARGETS_OUT)/bad_lane.func.sdc FLOW_HOME=$(FLOW_HOME) $(TARGETS_STA) scripts/clock_targets.tcl,$(TARGETS_OUT)/bad_clock.log,clock_targets.tcl,FAIL  rro_lane_ss_func_insertion_clk_core)
	grep -q "FAIL  rro_lane_ss_func_clock_slew_clk_core" $(TARGETS_OUT)/bad_clock.log
	sed -f tests/cases/slvt_share_bad.sed build/rro_lane/final/rro_lane.def > $(TARGETS_OUT)/bad_slvt.def
	$(call expect_failure,python3 scripts/slvt_share.py $(TARGETS_OUT)/bad_slvt.def,$(TARGETS_OUT)/bad_slvt.log,slvt_share.py,FAIL  rro_lane_slvt_share)
	sed -f tests/cases/flat_timing_fast_clock.sed constraints/rro_top.func.sdc > $(TARGETS_OUT)/bad_flat.func.sdc
	$(call expect_failure,CORNER=ss SDC=$(TARGETS_OUT)/bad_flat.func.sdc FLOW_HOME=$(FLOW_HOME) $(TARGETS_STA) scripts/flat_timing.tcl,$(TARGETS_OUT)/bad_flat.log,flat_timing.tcl,FAIL  rro_top_flat_ss_setup)
	$(call expect_failure,CORNER=ss HELD_PINS="u_lane_0/cfg_valid u_lane_0/scan_in*" FLOW_HOME=$(FLOW_HOME) $(TARGETS_STA) scripts/flat_timing.tcl,$(TARGETS_OUT)/bad_held.log,flat_timing.tcl,FAIL  rro_top_flat_ss_held_scan_inputs)
	sed -f tests/cases/idle_power_wrong_gate.sed constraints/rro_top.func.sdc > $(TARGETS_OUT)/bad_idle.func.sdc
	$(call expect_failure,SDC=$(TARGETS_OUT)/bad_idle.func.sdc FLOW_HOME=$(FLOW_HOME) $(TARGETS_STA) scripts/idle_power.tcl,$(TARGETS_OUT)/bad_idle.log,idle_power.tcl,FAIL  rro_top_idle_power_vectorless:)
	sed -f tests/cases/idle_power_renamed_lanes.sed $(BENCH_DIR)/activity/idle.saif > $(TARGETS_OUT)/bad_idle.saif
	python3 scripts/saif_activity.py --saif $(TARGETS_OUT)/bad_idle.saif --window $(BENCH_DIR)/activity/idle.log \
	  --netlist build/rro_top/final/rro_top.v --block rro_lane build/rro_lane/final/rro_lane.v \
	  --outputs fakeram_256x64 rd_out --clocks clk_root scan_clk --out $(TARGETS_OUT)/bad_idle_activity.tcl
	$(call expect_failure,IDLE_ACTIVITY=$(TARGETS_OUT)/bad_idle_activity.tcl FLOW_HOME=$(FLOW_HOME) $(TARGETS_STA) scripts/idle_power.tcl,$(TARGETS_OUT)/bad_idle_coverage.log,idle_power.tcl,FAIL  rro_top_idle_power_idle_coverage:)

.PHONY: clock-targets-rro_top-cts targets targets-bad flat-timing exceptions exceptions-bad worst-paths reset-assert reset-assert-bad
