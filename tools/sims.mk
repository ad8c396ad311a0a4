SIMS_DIR ?= build/sims
SIMS_THREADS ?= 2
SIMS_SEED ?= 1
SIMS_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIMS_SRAM ?= tb/fakeram_256x64.sv
SCAN_CHAINS ?= build/LEVEL/scan_chains.txt
SCAN_LEVELS := rro_lane rro_top

sims_run = poppy sim --threads $(SIMS_THREADS) --seed $(SIMS_SEED) --timescale 1ns/1ps -nospecify
sims_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sims_kit_cells = $(addprefix $(SIMS_CELL_DIR)/asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v \
  AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
scan_netlist = $(flow_netlist_$(1))
scan_chains = $(subst LEVEL,$(1),$(SCAN_CHAINS))

# four-state reset on the RTL, and once on a copy without the out_valid reset
$(SIMS_DIR)/reset_x/rtl.f: design.json $(sims_rtl) $(SIMS_SRAM) tests/reset_x/rro_reset_x_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(sims_rtl) $(SIMS_SRAM) tests/reset_x/rro_reset_x_tb.sv $(addprefix -v ,$(sims_kit_cells)) > $@

reset-x: $(SIMS_DIR)/reset_x/rtl.f
	$(sims_run) -f $< --top rro_reset_x_tb > $(SIMS_DIR)/reset_x/rtl.log 2>&1 \
	  || (tail -n 40 $(SIMS_DIR)/reset_x/rtl.log; exit 1)
	grep -q "^RESET X PASS" $(SIMS_DIR)/reset_x/rtl.log
	grep "^control outputs\|^RESET X" $(SIMS_DIR)/reset_x/rtl.log

reset-x-bad: $(SIMS_DIR)/reset_x/rtl.f tests/cases/reset_x_out_valid.patch
	rm -rf $(SIMS_DIR)/reset_x/bad
	mkdir -p $(SIMS_DIR)/reset_x/bad
	cp -r rtl $(SIMS_DIR)/reset_x/bad/
	patch -s -p1 -d $(SIMS_DIR)/reset_x/bad < tests/cases/reset_x_out_valid.patch
	sed 's#^rtl/#$(SIMS_DIR)/reset_x/bad/rtl/#' $< > $(SIMS_DIR)/reset_x/bad.f
	if $(sims_run) -f $(SIMS_DIR)/reset_x/bad.f --top rro_reset_x_tb > $(SIMS_DIR)/reset_x/bad.log 2>&1; then \
	  echo "reset check passed an out_valid without reset"; exit 1; \
	fi
	grep -q "^RESET X FAIL" $(SIMS_DIR)/reset_x/bad.log
	grep -q "unknown out_valid" $(SIMS_DIR)/reset_x/bad.log
	grep "^RESET X" $(SIMS_DIR)/reset_x/bad.log

# the kit's models cover RVT cells only, so the LVT and SLVT cells get
# renamed copies of them, which have the same function
$(SIMS_DIR)/cells.f: $(sims_kit_cells)
	mkdir -p $(SIMS_DIR)/cells
	rm -f $@.new
	for file in $(sims_kit_cells); do \
	  echo "-v $$file" >> $@.new; \
	  for vt in L SL; do \
	    copy=$(SIMS_DIR)/cells/$$(basename $$file .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy || exit 1; \
	    echo "-v $$copy" >> $@.new; \
	  done; \
	done
	echo "-v $(SIMS_CELL_DIR)/empty.v" >> $@.new
	mv $@.new $@

# four-state reset on the routed netlists of both levels, clock gates included
$(SIMS_DIR)/reset_x/netlist.f: $(SIMS_DIR)/cells.f $(flow_netlist_rro_top) $(flow_netlist_rro_lane) $(SIMS_SRAM) tests/reset_x/rro_reset_x_tb.sv
	mkdir -p $(SIMS_DIR)/reset_x
	cat $(SIMS_DIR)/cells.f > $@
	printf '%s\n' $(flow_netlist_rro_top) $(flow_netlist_rro_lane) $(SIMS_SRAM) tests/reset_x/rro_reset_x_tb.sv >> $@

reset-x-netlist: $(SIMS_DIR)/reset_x/netlist.f
	$(sims_run) -f $< --top rro_reset_x_tb > $(SIMS_DIR)/reset_x/netlist.log 2>&1 \
	  || (tail -n 40 $(SIMS_DIR)/reset_x/netlist.log; exit 1)
	grep -q "^RESET X PASS" $(SIMS_DIR)/reset_x/netlist.log
	grep "^control outputs\|^RESET X" $(SIMS_DIR)/reset_x/netlist.log

# scan shift through the last netlist of each level, which the flow names
# in flow_netlist_LEVEL; the top runs with the lane's netlist of the same stage
flow_netlist_rro_lane ?= build/rro_lane/placed.v
flow_netlist_rro_top ?= build/rro_top/placed.v

build/rro_lane/scan_chains.txt: build/rro_lane/placed.odb ;
build/rro_top/scan_chains.txt: build/rro_top/placed.odb ;

scan_blocks_rro_top = --block rro_lane $(call scan_chains,rro_lane)
scan_sources_rro_top = $(call scan_netlist,rro_lane) $(call scan_chains,rro_lane) $(SIMS_SRAM)
scan_define_rro_top = +define+SCAN_TOP

# bad netlists: one scan input cut in the lane, two swapped at the top
scan_break_rro_lane = cut
scan_break_rro_top = swap

define scan_level
$(SIMS_DIR)/$(1)/expect.txt: $(call scan_netlist,$(1)) $(call scan_chains,$(1)) $$(scan_sources_$(1)) tests/scan_shift/scan_expect.py
	mkdir -p $$(@D)
	python3 tests/scan_shift/scan_expect.py --netlist $(call scan_netlist,$(1)) --module $(1) \
	  --chains $(call scan_chains,$(1)) $$(scan_blocks_$(1)) --out $$@.new > $(SIMS_DIR)/$(1)/expect.log \
	  || (cat $(SIMS_DIR)/$(1)/expect.log; exit 1)
	mv $$@.new $$@

$(SIMS_DIR)/$(1)/scan.f: $(SIMS_DIR)/cells.f $$(scan_sources_$(1)) $(call scan_netlist,$(1))
	mkdir -p $$(@D)
	printf '%s\n' $$(scan_define_$(1)) tests/scan_shift/rro_scan_tb.sv $(call scan_netlist,$(1)) \
	  $$(filter %.v %.sv,$$(scan_sources_$(1))) > $$@
	cat $(SIMS_DIR)/cells.f >> $$@

scan-shift-$(1): $(SIMS_DIR)/$(1)/scan.f $(SIMS_DIR)/$(1)/expect.txt tests/scan_shift/rro_scan_tb.sv
	$$(sims_run) -f $(SIMS_DIR)/$(1)/scan.f --top rro_scan_tb +expect=$(SIMS_DIR)/$(1)/expect.txt \
	  > $(SIMS_DIR)/$(1)/scan.log 2>&1 || (grep -v "Time:" $(SIMS_DIR)/$(1)/scan.log | tail -n 40; exit 1)
	grep -q "^SCAN PASS" $(SIMS_DIR)/$(1)/scan.log
	grep "^SCAN PASS" $(SIMS_DIR)/$(1)/scan.log

# the bad netlist is checked against the chains of the good one
scan-shift-$(1)-bad: $(SIMS_DIR)/$(1)/scan.f $(SIMS_DIR)/$(1)/expect.txt tests/scan_shift/rro_scan_tb.sv tests/cases/scan_break.py
	python3 tests/cases/scan_break.py $(scan_break_$(1)) $(call scan_netlist,$(1)) $(SIMS_DIR)/$(1)/bad.v
	sed 's#^$(call scan_netlist,$(1))$$$$#$(SIMS_DIR)/$(1)/bad.v#' $(SIMS_DIR)/$(1)/scan.f > $(SIMS_DIR)/$(1)/bad.f
	grep -qx "$(SIMS_DIR)/$(1)/bad.v" $(SIMS_DIR)/$(1)/bad.f
	if $$(sims_run) -f $(SIMS_DIR)/$(1)/bad.f --top rro_scan_tb +expect=$(SIMS_DIR)/$(1)/expect.txt \
	  > $(SIMS_DIR)/$(1)/bad.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; \
	fi
	grep -q "^SCAN FAIL" $(SIMS_DIR)/$(1)/bad.log
	grep "^chain .*follows\|^SCAN FAIL" $(SIMS_DIR)/$(1)/bad.log

.PHONY: scan-shift-$(1) scan-shift-$(1)-bad
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

sims: reset-x reset-x-bad reset-x-netlist $(foreach level,$(SCAN_LEVELS),scan-shift-$(level) scan-shift-$(level)-bad)

.PHONY: reset-x reset-x-bad reset-x-netlist sims
