MODEL_BUILD ?= build/model
MODEL_SECONDS ?= 600
RUMUR_FLAGS = --threads 2 --deadlock-detection off --value-type int16_t

# variant, source, switches to invert (joined by commas) and the error that
# the variant must report, or pass for a variant that must pass
MODEL_VARIANTS = \
  messages_residual:messages:FORGE_SN:pass \
  messages_no_release_check:messages:FORGE_SN,RELEASE_CHECK:PN+delivered+twice \
  messages_forged_copy_first:messages:FORGE_SN,EXCUSE_AT_RELEASE:genuine+record+dropped+at+release+with+no+higher+PN+before+it \
  messages_forged_floor:messages:FORGE_SN,EXCUSE_AT_ACCEPT:new+PN+dropped+as+replay+behind+a+forged+copy \
  messages_no_walk_guard:messages:WALK_GUARD:read+of+an+empty+slot \
  messages_no_walk_lap:messages:WALK_LAP:record+leaves+with+another+descriptor \
  messages_no_scan_guard:messages:SCAN_GUARD:lane+steps+do+not+settle \
  messages_no_own_bit:messages:OWN_BIT:replayed+PN+accepted \
  messages_no_move_first:messages:MOVE_FIRST:liveness+property \
  messages_pn_below_set:messages:PN_BELOW_KEEP:new+PN+dropped+as+replay \
  pipeline_no_skid:pipeline:SKID:record+offered+while+the+lane+cannot+take+it \
  pipeline_no_walk_guard:pipeline:WALK_GUARD:read+of+an+empty+slot \
  pipeline_no_walk_lap:pipeline:WALK_LAP:read+of+an+empty+slot \
  pipeline_no_scan_guard:pipeline:SCAN_GUARD:read+of+an+empty+slot \
  pipeline_no_own_bit:pipeline:OWN_BIT:new+record+dropped+as+duplicate \
  pipeline_no_move_first:pipeline:MOVE_FIRST:liveness+property

.PHONY: model
.SECONDARY: $(MODEL_BUILD)/messages.c $(MODEL_BUILD)/pipeline.c

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# the two models must pass, and each variant must pass or fail with its own
# error; a failing variant leaves its trace as model_<variant>.txt
model: $(MODEL_BUILD)/messages.bin $(MODEL_BUILD)/pipeline.bin
	for name in messages pipeline; do \
	  echo "model $$name"; \
	  /usr/bin/time -f "%e s" timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1 \
	    || { tail -40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "$$name: no result"; exit 1; }; \
	  grep -h "states, " $(MODEL_BUILD)/$$name.log; tail -1 $(MODEL_BUILD)/$$name.log; \
	done
	for entry in $(MODEL_VARIANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; source=$${rest%%:*}; rest=$${rest#*:}; \
	  switches=$${rest%%:*}; expected=$$(echo $${rest#*:} | tr + ' '); \
	  echo "variant $$name"; \
	  cp model/$$source.m $(MODEL_BUILD)/$$name.m; \
	  for switch in $${switches//,/ }; do \
	    grep -q "^  $$switch : \(true\|false\);" model/$$source.m || { echo "$$name: no switch $$switch"; exit 1; }; \
	    sed -i -e "s/^  $$switch : true;/  $$switch : TOGGLED;/" -e "s/^  $$switch : false;/  $$switch : true;/" \
	      -e "s/^  $$switch : TOGGLED;/  $$switch : false;/" $(MODEL_BUILD)/$$name.m; \
	  done; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  gcc -O2 -mcx16 -o $(MODEL_BUILD)/$$name.bin $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  if [ "$$expected" = pass ]; then \
	    /usr/bin/time -f "%e s" timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1 \
	      || { tail -40 $(MODEL_BUILD)/$$name.log; echo "$$name failed but must pass"; exit 1; }; \
	    grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "$$name: no result"; exit 1; }; \
	    grep -h "states, " $(MODEL_BUILD)/$$name.log; tail -1 $(MODEL_BUILD)/$$name.log; \
	    continue; \
	  fi; \
	  if timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "$$name passed but must fail"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(MODEL_BUILD)/$$name.log || { echo "$$name did not report: $$expected"; exit 1; }; \
	  grep -h "states, " $(MODEL_BUILD)/$$name.log; \
	  { echo "Counterexample of model/$$source.m with $$(echo $$switches | sed 's/,/ and /') inverted," \
	      "written by the model target of model/model.mk ($$(rumur --version | head -1 | sed 's/^Rumur version/rumur/'))."; \
	    echo; \
	    sed -n '/^The following is the error trace\|property ".*" violated/,$$p' $(MODEL_BUILD)/$$name.log \
	      | grep -v "^[[:space:]]*thread [0-9]*: \|further liveness constraints"; \
	  } > $(MODEL_BUILD)/model_$$name.txt; \
	done
