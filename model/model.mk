# ============================================================================
# model.mk   Model checking of the LSQ and the reference model
# ============================================================================

MODEL_BUILD   := build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PYTHON3       ?= python3

MODEL_RUNS := lsq_messages lsq_messages_live lsq_pipeline lsq_pipeline_live

.PHONY: model model-seeded model-test

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@grep -H "states, " $^

# Model variants
# The liveness search does not fit the time limit with four live entries,
# so each full model runs without it and a window of three checks it.
$(MODEL_BUILD)/lsq_messages.m: model/murphi/lsq_messages.m
	mkdir -p $(MODEL_BUILD)
	sed '/^liveness/,+1d' $< > $@

$(MODEL_BUILD)/lsq_messages_live.m: model/murphi/lsq_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  OPS: 4;/  OPS: 3;/' $< > $@

$(MODEL_BUILD)/lsq_pipeline.m: model/murphi/lsq_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed '/^liveness/,+1d' $< > $@

$(MODEL_BUILD)/lsq_pipeline_live.m: model/murphi/lsq_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  OPS: 4;/  OPS: 3;/' $< > $@

# Verifier build and run
# A verifier that reports an error, crashes or runs out of time fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.run 2>&1 || { grep -v "explored in\|further liveness" $@.run | tail -60; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

# Seeded bugs
# Each copy carries one deliberate fault and must be refuted.
model-seeded:
	$(PYTHON3) model/seed_bugs.py --build $(MODEL_BUILD)/seeded --threads $(MODEL_THREADS) --timeout $(MODEL_TIMEOUT)

# Reference model self-test
model-test:
	$(PYTHON3) -m unittest model.test_model
