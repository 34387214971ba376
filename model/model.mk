# ============================================================================
# model.mk : Murphi checks of the ordering protocol
# ============================================================================

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# The pipeline model also runs with one way and a park queue of two, the
# smallest size at which a request parks behind another.
MODEL_CHECKS  := pos_messages pos_pipeline pos_pipeline_park
MODEL_PARK_SIZES := LINES=2 WAYS=1 PARK=2

# The pipeline model has a cycle rule that is always enabled, so only a
# cycle that changes nothing counts as a deadlock there.
MODEL_DEADLOCK_pos_messages      := stuck
MODEL_DEADLOCK_pos_pipeline      := stuttering
MODEL_DEADLOCK_pos_pipeline_park := stuttering

.PHONY: model model_tool
.SECONDARY:

model_tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pos_pipeline_park.m: $(MODEL_SOURCE)/pos_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach size,$(MODEL_PARK_SIZES),-e 's/^  $(firstword $(subst =, ,$(size))) *:.*/  $(firstword $(subst =, ,$(size))) : $(lastword $(subst =, ,$(size)));/') $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model_tool
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) \
	  --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each check must finish within the limit with no error and every cover hit
model: model_tool $(foreach check,$(MODEL_CHECKS),$(MODEL_BUILD)/$(check).bin)
	@for check in $(MODEL_CHECKS); do \
	  echo "model: $$check"; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$check.bin > $(MODEL_BUILD)/$$check.log 2>&1 || status=$$?; \
	  grep -E "states, |error\(s\) found|No error found|not hit" $(MODEL_BUILD)/$$check.log || true; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$check ran past $(MODEL_LIMIT) s" >&2; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$check.log; then \
	    echo "model: $$check failed, trace in $(MODEL_BUILD)/$$check.log" >&2; exit 1; \
	  fi; \
	done
