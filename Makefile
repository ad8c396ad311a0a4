SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
export TMPDIR ?= /tmp

# last netlist of each level's flow, for equivalence and the scan-shift run
flow_netlist_rro_lane := build/rro_lane/final/rro_lane.v
flow_netlist_rro_top := build/rro_top/final/rro_top.v

-include tools/synth.mk
include tools/flow.mk
include tools/equiv.mk
include tools/sims.mk
-include model/model.mk
-include tb/bench.mk
include tests/bench_bad.mk
include tests/gate_compare/gate_compare.mk
include scripts/targets.mk
include scripts/reports.mk
include scripts/lane_plan.mk
include tools/handoff.mk

LEVELS := rro_lane rro_top

floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# floorplan and scan targets of the placed levels; the check must also
# reject a top with one lane moved and turned, chains stitched for lane
# chains of other lengths, and facing memories that are not one store pair
check-floorplan: place
	for level in $(LEVELS); do \
	  LEVEL=$$level openroad -exit -no_init -threads 1 -no_splash scripts/check_floorplan.tcl || exit 1; \
	done
	sed -f tests/cases/check_floorplan_bad_lane.sed build/rro_top/placed.def > build/rro_top/bad_lane.def
	if LEVEL=rro_top DEF=build/rro_top/bad_lane.def openroad -exit -no_init -threads 1 -no_splash \
	  scripts/check_floorplan.tcl > build/rro_top/bad_lane.log 2>&1; then \
	  echo "floorplan check passed a moved lane"; exit 1; \
	fi
	grep -q "FAIL  rro_top_lane_orientation" build/rro_top/bad_lane.log
	sed -f tests/cases/check_floorplan_uneven_chains.sed build/rro_lane/scan_chains.txt > build/rro_top/uneven_chains.txt
	if LEVEL=rro_top LANE_CHAINS=build/rro_top/uneven_chains.txt openroad -exit -no_init -threads 1 -no_splash \
	  scripts/check_floorplan.tcl > build/rro_top/uneven_chains.log 2>&1; then \
	  echo "floorplan check passed unbalanced chains"; exit 1; \
	fi
	grep -q "FAIL  rro_top_chain_balance" build/rro_top/uneven_chains.log
	sed -f tests/cases/check_floorplan_split_pair.sed build/rro_top/placed.def > build/rro_top/split_pair.def
	if LEVEL=rro_top DEF=build/rro_top/split_pair.def openroad -exit -no_init -threads 1 -no_splash \
	  scripts/check_floorplan.tcl > build/rro_top/split_pair.log 2>&1; then \
	  echo "floorplan check passed a split memory pair"; exit 1; \
	fi
	grep -q "FAIL  rro_top_store_pairs" build/rro_top/split_pair.log

# The locked bench build (tb/bench.mk, make bench) optimizes the whole
# testbench. Its program, the first file of the root module, is one coroutine
# of about 23 MB of C++, which the compiler had not finished after 100 minutes
# at -Os. make test builds the same sources and runs the same runs with its
# own options: that file without optimization, the design's files at -O1 on
# eight jobs (about two minutes), as the sign-off's bench check also does.
TEST_DIR ?= build/test
TEST_JOBS ?= 8
TEST_BIN := $(TEST_DIR)/obj/Vrro_tb

$(TEST_BIN): $(BENCH_SOURCES) tb/bench.mk Makefile
	rm -rf $(TEST_DIR)/obj
	mkdir -p $(TEST_DIR)
	verilator --cc --exe --main --timing -j 4 -Wno-fatal -Wno-MODDUP -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module rro_tb --timescale 1ns/1ps \
		-Mdir $(TEST_DIR)/obj $(BENCH_CELLS) $(BENCH_SOURCES) > $(TEST_DIR)/build.log 2>&1 \
		|| (tail -40 $(TEST_DIR)/build.log; exit 1)
	test "$$(grep -cx '  Vrro_tb___024root__0 \\' $(TEST_DIR)/obj/Vrro_tb_classes.mk)" = 1
	sed -i '/^  Vrro_tb___024root__0 \\$$/d' $(TEST_DIR)/obj/Vrro_tb_classes.mk
	echo 'VM_CLASSES_SLOW += Vrro_tb___024root__0' >> $(TEST_DIR)/obj/Vrro_tb_classes.mk
	$(MAKE) -s -C $(TEST_DIR)/obj -f Vrro_tb.mk -j $(TEST_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 Vrro_tb >> $(TEST_DIR)/build.log 2>&1 \
		|| (tail -40 $(TEST_DIR)/build.log; exit 1)

# each run must end with BENCH PASS, as in make bench
bench_runs = @failed=""; \
	for run in $(1); do \
		$(TEST_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(TEST_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(TEST_DIR)/$$run.log | tail -n 1); \
		echo "$$run: $$last"; \
		grep -h '^FIGURE' $(TEST_DIR)/$$run.log || true; \
		case "$$last" in "BENCH PASS") ;; *) failed="$$failed $$run" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2):$$failed"; exit 1; fi

test: $(TEST_BIN)
	$(call bench_runs,$(BENCH_RUNS),bench runs failing)

# runs outside the locked twelve: the move rates past long runs of lost SNs
BENCH_EXTRA ?= lostruns

bench-extra: $(TEST_BIN)
	$(call bench_runs,$(BENCH_EXTRA),extra bench runs failing)

# runs that fail on the present design, listed as misses and kept out of make ci
BENCH_MISSES ?= lostfalls

bench-misses: $(TEST_BIN)
	$(call bench_runs,$(BENCH_MISSES),listed miss runs failing)

# the store's spread of SNs over banks and pairs, and the bank of SN[2:0] alone,
# which must fail on distances that are multiples of 16
store-spread:
	python3 scripts/store_spread.py
	if python3 scripts/store_spread.py 0 0 0 0 > build/store_spread_bad.log; then \
	  echo "store spread check passed the bank of SN[2:0] alone"; exit 1; \
	fi
	grep -q "FAIL  store_spread" build/store_spread_bad.log

# CI's checks in two chains that share no files and run side by side: the
# testbench's build and runs, and the planted faults of the testbench, both levels' layouts
# and the checks of their netlists; each chain keeps its own order, and its
# output comes whole when it ends
CI_BENCH := test bench-extra store-spread reset-assert reset-assert-bad reset-x reset-x-bad
CI_LAYOUT := bench-bad place final-rro_lane final-rro_top check-floorplan lane-plan-bad equiv reset-x-netlist \
  scan-shift-rro_lane scan-shift-rro_lane-bad scan-shift-rro_top scan-shift-rro_top-bad

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-bench ci-layout

ci-bench:
	$(MAKE) --no-print-directory -j 1 $(CI_BENCH)

ci-layout:
	$(MAKE) --no-print-directory -j 1 $(CI_LAYOUT)

# every level from its netlist to GDS and views, the sign-off command at
# each level, lane first, and the project's own checks
# SIGNOFF_FLAGS passes options to both runs, such as --record or -j N; a
# release is a second pass with --release, since a run can't record and
# apply the release bars at once
SIGNOFF_FLAGS ?=

signoff: handoff
	signoff run signoff/rro_lane.toml $(SIGNOFF_FLAGS)
	signoff run signoff/rro_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) targets targets-bad equiv reset-x reset-x-bad reset-x-netlist scan-shift-rro_lane scan-shift-rro_lane-bad scan-shift-rro_top scan-shift-rro_top-bad

.PHONY: floorplan place check-floorplan test bench-extra bench-misses store-spread ci ci-bench ci-layout signoff
