BENCH_BAD_DIR ?= $(BENCH_DIR)/bad
BENCH_BAD_CPU ?= 300
bench_bad_patches := $(wildcard tests/cases/bench_*.patch)

# Each patch is applied to a copy of rtl/ and the bench is built against the
# copy. The run named after the patch, as in bench_RUN_what.patch, must end
# without BENCH PASS. The copies are built without optimization, since each
# runs once and its build would otherwise take longer than its run.
bench-bad: $(BENCH_SOURCES) tb/bench.mk tests/bench_bad.mk
	@if [ -z "$(bench_bad_patches)" ]; then echo "no tests/cases/bench_*.patch to check"; exit 1; fi
	@for patch in $(bench_bad_patches); do \
	  name=$$(basename $$patch .patch); \
	  run=$$(echo $$name | cut -d_ -f2); \
	  dir=$(BENCH_BAD_DIR)/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  if ! patch -p1 -N -s --no-backup-if-mismatch -r - -d $$dir -i $$(realpath $$patch) < /dev/null; then \
	    echo "$$patch does not apply to rtl/"; exit 1; \
	  fi; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then echo "$$patch changes nothing in rtl/"; exit 1; fi; \
	  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-MODDUP -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module rro_tb --timescale 1ns/1ps -Mdir $$dir/obj $(BENCH_CELLS) \
	    $$dir/rtl/rro_pkg.sv tb/rro_ref_model.sv tb/fakeram_256x64.sv $(addprefix $$dir/,$(BENCH_RTL)) tb/rro_tb.sv \
	    > $$dir/build.log 2>&1; then \
	    tail -n 20 $$dir/build.log; echo "$$name: build failed, which is no catch"; exit 1; \
	  fi; \
	  log=$$dir/$$run.log; \
	  (ulimit -t $(BENCH_BAD_CPU); $$dir/obj/Vrro_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "$$name: test=$$run passed, the fault was not caught"; exit 1; fi; \
	  echo "$$name caught by test=$$run: $$(grep -m 1 '^ERROR\|BENCH FAIL' $$log || echo "$$last")"; \
	done

.PHONY: bench-bad
