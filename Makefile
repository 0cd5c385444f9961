# ============================================================================
# Makefile   Build, test and sign-off entry points of Shehnai-ROB
# ============================================================================
SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
export THREADS

.PHONY: all ci check-bench check-early check-floorplan check-routed-all signoff clean

all: ci

# Everything that CI runs: the bench, coverage and mutants beside the
# layout of both levels, which then goes on in order through detailed
# routing, the layout gates, equivalence, the hand-off folders, the own
# checks and the early sign-off checks of the placed levels. The bench runs
# on cores that the layout's eight threads leave free, and the inner make
# is serial, so the layout runs as it does alone.
CI_LAYOUT := flow flow-routed-ci check-routed-all eq check-gate handoff-all check-selftest \
             check-early check-floorplan

.PHONY: ci-bench ci-layout
ci:
	$(MAKE) --no-print-directory -j2 ci-bench ci-layout

ci-bench: check-bench

ci-layout:
	$(MAKE) --no-print-directory -j1 $(CI_LAYOUT)

# ----------------------------------------------------------------------------
# Area make fragments
# ----------------------------------------------------------------------------
-include tools/tools.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include tools/gate.mk
-include tools/equivalence.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Testbench, mutants and locked limits at both levels
# ----------------------------------------------------------------------------
check-bench:
	signoff run signoff/rob_upper.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench-rob_upper
	signoff run signoff/shehnai_rob.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench-shehnai_rob

# ----------------------------------------------------------------------------
# Constraints and taps of the placed levels
# ----------------------------------------------------------------------------
PLACED_rob_upper   := $(BUILD)/flow/rob_upper/place/rob_upper.def
PLACED_shehnai_rob := $(BUILD)/flow/shehnai_rob/place/shehnai_rob.def

check-early:
	signoff run signoff/rob_upper.toml --early $(PLACED_rob_upper) --out $(BUILD)/signoff/early-rob_upper
	signoff run signoff/shehnai_rob.toml --early $(PLACED_shehnai_rob) --out $(BUILD)/signoff/early-shehnai_rob

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------
check-floorplan:
	python3 scripts/check_floorplan.py rob_upper $(PLACED_rob_upper)
	python3 scripts/check_floorplan.py shehnai_rob $(PLACED_shehnai_rob) --lef $(BUILD)/flow/rob_upper/views/rob_upper.lef \
	  --synth $(BUILD)/flow/shehnai_rob/synth/shehnai_rob.v $(BUILD)/flow/rob_upper/synth/rob_upper.v

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------
# Final netlists of both levels, then the layout gate and the netlist checks
check-routed-all: flow-rob_upper-finish flow-shehnai_rob-finish
	$(MAKE) check-layout check-clamps check-slvt check-utilization check-flat-timing check-outline

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS with their views and hand-off folders, the full
# sign-off of each level, partition first, then every own check. Every step
# runs; the target fails if any of them failed.
SIGNOFF_JOBS   ?= 4
SIGNOFF_RECORD ?= --record

signoff: flow-routed flow-handoff handoff-all
	@status=0; \
	signoff run signoff/rob_upper.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/rob_upper || status=1; \
	signoff run signoff/shehnai_rob.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/shehnai_rob || status=1; \
	$(MAKE) -k checks check-routed-rob_upper check-routed-shehnai_rob check-selftest check-gate eq \
	  check-floorplan check-early || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/handoff
