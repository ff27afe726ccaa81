# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and settings
# ----------------------------------------------------------------------------

MODEL_DIR      ?= model
MODEL_BUILD    ?= build/model
RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_THREADS  ?= 4
MODEL_TIMEOUT  ?= 300

RUMUR_FLAGS    := --threads $(MODEL_THREADS) --pack-state off --set-capacity 268435456
MODEL_CFLAGS   := -O2 -mcx16

MODELS         := vhe_msg vhe_pipe
MODEL_BINS     := $(addprefix $(MODEL_BUILD)/,$(MODELS))
MODEL_RUNS     := $(addprefix model-run-,$(MODELS))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the run as an error does
$(MODEL_RUNS): model-run-%: $(MODEL_BUILD)/%
	@echo "model $*: running, limit $(MODEL_TIMEOUT) s"
	@if ! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -v "thread [0-9]*:" $(MODEL_BUILD)/$*.log | tail -60; \
	  echo "model $*: FAILED (see $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@if ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAILED, no result in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
	@grep "rules fired in" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"
