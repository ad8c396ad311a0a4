EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 1200
EQUIV_LEVELS := rro_lane rro_top
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# last netlist of each level; the flow sets these as its stages reach further,
# and the netlist is written beside the database of the same stem
flow_netlist_rro_lane ?= build/rro_lane/placed.v
flow_netlist_rro_top ?= build/rro_top/placed.v

equiv_libs = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# lanes are compared at their pins. Their scan inputs are tied low in the RTL
# but stitched in the layout, so the netlist copy ties them low as well. The
# lane's own check shows that only scan_out depends on them while scan_en is low.
equiv_macro_libs_rro_top = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
equiv_ref_args_rro_top = --blackbox rro_lane
equiv_net_args_rro_top = --tie-box-pin rro_lane/scan_in

# a lane output buffer turned into an inverter; the first AND2 made an OR2 (equiv_fault_gate.sed)
# left the check undecided on the lane of run rro_lane_window_key
equiv_fault_script ?= tests/cases/equiv_fault_output.sed

define equiv_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@gatesyn --version >> $@.new
	@eqcheck --version >> $@.new
	@echo "threads $(EQUIV_THREADS) wall $(EQUIV_WALL_S) platform $(PLATFORM_DIR)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# reference, netlist copy, job and check, from level, folder and netlist.
# The checker refuses a path through the build link, so it runs from the real path.
define equiv_run
	rm -rf $(2)/in $(2)/result.txt $(2)/exit_code
	mkdir -p $(2)/in
	gatesyn ref --top $(1) $(foreach lib,$(equiv_libs) $(equiv_macro_libs_$(1)),--lib $(lib)) $(equiv_ref_args_$(1)) \
	  --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(call synth_files,$(1)) \
	  > $(2)/ref.log 2>&1 || (tail -n 20 $(2)/ref.log; exit 1)
	python3 tools/equiv.py --top $(1) --design $(call synth_design,$(1)) --netlist $(3) \
	  --folder $(2) --reference in/ref.v --findings in/findings.txt --out in/net.v --job job.yaml \
	  --hints $(realpath build/$(1)/synth/stages) $(foreach lib,$(equiv_libs) $(equiv_macro_libs_$(1)),--lib $(lib)) \
	  --constant scan_en=0 --remove-port scan_out $(equiv_net_args_$(1)) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	cd "$$(realpath $(2))" && { eqcheck --config job.yaml > check.log 2>&1; echo $$? > exit_code; }
endef

define equiv_level
build/$(1)/equiv/inputs.sha256: equiv-stamp-check | $$(flow_netlist_$(1)) build/$(1)/synth/$(1).v
	$$(call equiv_stamp,$$(flow_netlist_$(1)) tools/equiv.mk tools/equiv.py $$(call synth_design,$(1)) \
	  $$(call synth_files,$(1)) $$(equiv_libs) $$(equiv_macro_libs_$(1)))

build/$(1)/equiv/result.txt: build/$(1)/equiv/inputs.sha256
	$$(call equiv_run,$(1),build/$(1)/equiv,$$(flow_netlist_$(1)))
	@grep "Verdict" build/$(1)/equiv/check.log || tail -n 20 build/$(1)/equiv/check.log
	test "$$$$(cat build/$(1)/equiv/exit_code)" = 0
	grep "Verdict" build/$(1)/equiv/check.log > $$@

# one gate's function changed; the check must call that netlist different
build/$(1)/equiv/fault/inputs.sha256: equiv-stamp-check | $$(flow_netlist_$(1)) build/$(1)/synth/$(1).v
	$$(call equiv_stamp,$$(flow_netlist_$(1)) $(equiv_fault_script) tools/equiv.mk tools/equiv.py \
	  $$(call synth_design,$(1)) $$(call synth_files,$(1)) $$(equiv_libs) $$(equiv_macro_libs_$(1)))

build/$(1)/equiv/fault/result.txt: build/$(1)/equiv/fault/inputs.sha256
	mkdir -p build/$(1)/equiv/fault
	sed -f $(equiv_fault_script) $$(flow_netlist_$(1)) > build/$(1)/equiv/fault/faulty.v
	! cmp -s $$(flow_netlist_$(1)) build/$(1)/equiv/fault/faulty.v
	$$(call equiv_run,$(1),build/$(1)/equiv/fault,build/$(1)/equiv/fault/faulty.v)
	@grep "Verdict" build/$(1)/equiv/fault/check.log || tail -n 20 build/$(1)/equiv/fault/check.log
	test "$$$$(cat build/$(1)/equiv/fault/exit_code)" = 1
	grep "Verdict" build/$(1)/equiv/fault/check.log > $$@

$$(flow_netlist_$(1)): $$(flow_netlist_$(1):.v=.odb) ;

equiv-$(1): build/$(1)/equiv/result.txt
equiv-fault-$(1): build/$(1)/equiv/fault/result.txt
.PHONY: equiv-$(1) equiv-fault-$(1)
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

equiv: $(addprefix equiv-,$(EQUIV_LEVELS)) equiv-fault-rro_lane
equiv-stamp-check:
.PHONY: equiv equiv-stamp-check
