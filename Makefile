# ============================================================================
# Makefile   Build, test and sign-off entry points of Shehnai-ROB
# ============================================================================
SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
export THREADS

.PHONY: all ci check-bench check-early check-floorplan clean

all: ci

# Everything that CI runs, in order
ci: check-bench flow check-early check-floorplan

# ----------------------------------------------------------------------------
# Area make fragments
# ----------------------------------------------------------------------------
-include tools/tools.mk
-include flow/flow.mk
-include flow/route.mk
-include scripts/checks.mk
-include tools/gate.mk
-include tools/eqcheck.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Testbench, mutants and locked limits at both levels
# ----------------------------------------------------------------------------
# The partition is tested where it stands by the top's bench, so the top's
# mutant run covers its RTL too.
check-bench:
	signoff run signoff/rob_upper.toml --only lock,design,bench --out $(BUILD)/signoff/bench-rob_upper
	signoff run signoff/shehnai_rob.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/bench-shehnai_rob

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
	python3 scripts/check_floorplan.py shehnai_rob $(PLACED_shehnai_rob) --lef $(BUILD)/flow/rob_upper/views/rob_upper.lef

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
