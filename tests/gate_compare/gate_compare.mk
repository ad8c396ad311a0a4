GATE_COMPARE_DIR ?= build/gate_compare
GATE_COMPARE_SEEDS ?= 1 2 3 4 5 6 7 8
GATE_COMPARE_CYCLES ?= 50000
GATE_COMPARE_SWEEP_SEED ?= 12
GATE_COMPARE_JOBS ?= 3
GATE_COMPARE_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_COMPARE_CELLS ?= $(GATE_COMPARE_CELL_DIR)/dff.v \
	-v $(GATE_COMPARE_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	-v $(GATE_COMPARE_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	-v $(GATE_COMPARE_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v

gate_compare_fixture := tests/fixtures/rtl_release_1_0
gate_compare_reference := $(addprefix $(gate_compare_fixture)/,$(shell grep -v '^\#' $(gate_compare_fixture)/files.txt))
gate_compare_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
gate_compare_bench := tb/fakeram_256x64.sv tests/gate_compare/gate_compare_tb.sv
gate_compare_patches := $(wildcard tests/cases/gate_compare_*.patch)

# both sides start from zero, so that registers without a reset agree
# $(1) build folder, $(2) the gated side's design files
gate_compare_verilate = verilator --binary --timing -j $(GATE_COMPARE_JOBS) -Wno-fatal -Wno-MODDUP -Wno-SPECIFYIGN \
	-Wno-TIMESCALEMOD --x-assign 0 --x-initial 0 --top-module gate_compare_tb --timescale 1ns/1ps \
	-Mdir $(1)/obj $(GATE_COMPARE_CELLS) tb/fakeram_256x64.sv $(2) $(gate_compare_reference) \
	tests/gate_compare/gate_compare_tb.sv > $(1)/build.log 2>&1

# $(1) binary, $(2) seed, $(3) log
gate_compare_run = $(1) +seed=$(2) +cycles=$(GATE_COMPARE_CYCLES) > $(3) 2>&1

$(GATE_COMPARE_DIR)/obj/Vgate_compare_tb: design.json $(gate_compare_rtl) $(gate_compare_reference) $(gate_compare_bench) \
  tests/gate_compare/gate_compare.mk
	mkdir -p $(GATE_COMPARE_DIR)
	$(call gate_compare_verilate,$(GATE_COMPARE_DIR),$(gate_compare_rtl)) || (tail -n 40 $(GATE_COMPARE_DIR)/build.log; exit 1)

# the committed reference must be what its generator makes of the release
gate-compare-fixture:
	rm -rf $(GATE_COMPARE_DIR)/fixture
	python3 tests/gate_compare/make_reference.py --out $(GATE_COMPARE_DIR)/fixture
	diff -r $(gate_compare_fixture) $(GATE_COMPARE_DIR)/fixture

gate-compare: gate-compare-fixture $(GATE_COMPARE_DIR)/obj/Vgate_compare_tb
	@failed=""; \
	for seed in $(GATE_COMPARE_SEEDS); do \
	  log=$(GATE_COMPARE_DIR)/seed_$$seed.log; \
	  $(call gate_compare_run,$(GATE_COMPARE_DIR)/obj/Vgate_compare_tb,$$seed,$$log); \
	  status=$$?; \
	  echo "seed $$seed: $$(grep -m 1 '^MISMATCH\|^COMPARE' $$log || echo 'no result line') (exit $$status)"; \
	  grep -h '^EVENT' $$log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^COMPARE PASS$$' $$log; then failed="$$failed $$seed"; fi; \
	done; \
	log=$(GATE_COMPARE_DIR)/sweep_pn.log; \
	$(GATE_COMPARE_DIR)/obj/Vgate_compare_tb +sweep=pn +seed=$(GATE_COMPARE_SWEEP_SEED) > $$log 2>&1; \
	status=$$?; \
	echo "PN sweep: $$(grep -m 1 '^MISMATCH\|^COMPARE' $$log || echo 'no result line') (exit $$status)"; \
	grep -h '^EVENT' $$log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] || ! grep -q '^COMPARE PASS$$' $$log; then failed="$$failed sweep"; fi; \
	if [ -n "$$failed" ]; then echo "gate comparison failing for:$$failed"; exit 1; fi

# each patch is applied to a copy of rtl/, and the comparison must stop on
# a mismatch line; a failed build or a run that ends otherwise is no catch
gate-compare-bad: gate-compare-fixture
	@if [ -z "$(gate_compare_patches)" ]; then echo "no tests/cases/gate_compare_*.patch to check"; exit 1; fi
	@for patch in $(gate_compare_patches); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(GATE_COMPARE_DIR)/bad/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  if ! patch -p1 -N -s --no-backup-if-mismatch -r - -d $$dir -i $$(realpath $$patch) < /dev/null; then \
	    echo "$$patch does not apply to rtl/"; exit 1; \
	  fi; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then echo "$$patch changes nothing in rtl/"; exit 1; fi; \
	  if ! $(call gate_compare_verilate,$$dir,$(addprefix $$dir/,$(gate_compare_rtl))); then \
	    tail -n 20 $$dir/build.log; echo "$$name: build failed, which is no catch"; exit 1; \
	  fi; \
	  caught=""; \
	  for seed in $(GATE_COMPARE_SEEDS); do \
	    log=$$dir/seed_$$seed.log; \
	    $(call gate_compare_run,$$dir/obj/Vgate_compare_tb,$$seed,$$log); \
	    if grep -q '^MISMATCH root cycle' $$log; then caught=$$seed; break; fi; \
	    if ! grep -q '^COMPARE PASS$$' $$log; then tail -n 20 $$log; echo "$$name: seed $$seed ended without a mismatch line"; exit 1; fi; \
	  done; \
	  if [ -z "$$caught" ]; then echo "$$name: every seed passed, the fault was not caught"; exit 1; fi; \
	  echo "$$name caught by seed $$caught: $$(grep -m 1 '^MISMATCH' $$dir/seed_$$caught.log)"; \
	done

.PHONY: gate-compare gate-compare-bad gate-compare-fixture
