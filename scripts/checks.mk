# ============================================================================
# checks.mk   Own checks of both levels and their planted faults
# ============================================================================
# Included by the Makefile after flow/flow.mk and flow/route.mk, whose
# library lists and build folders it reads.

CHECKS_BUILD  ?= $(BUILD)/checks
CHECK_THREADS ?= 2
LEVELS        := rob_upper shehnai_rob

.PHONY: checks check-clamps check-slvt check-ir-sum check-ir-estimate check-ir-sum-estimate check-utilization \
        check-flat-timing check-layout check-outline check-handoff check-selftest report-cells

checks: check-clamps check-slvt check-ir-sum check-ir-estimate check-ir-sum-estimate check-utilization check-flat-timing \
        check-layout check-outline check-handoff

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Final netlists and the last routed stage of each level, the partition's
# hand-off LEF, and the sign-off reports whose drops are added.
synth_netlist   = $(FLOW_BUILD)/$(1)/synth/$(1).v
placed_def      = $(FLOW_BUILD)/$(1)/place/$(1).def
final_netlist   = $(FLOW_BUILD)/$(1)/finish/$(1).v
final_def       = $(FLOW_BUILD)/$(1)/finish/$(1).def
power_netlist   = $(FLOW_BUILD)/$(1)/finish/$(1)_power.v
routed_stage    = $(FLOW_BUILD)/$(1)/$(or $(LAST_ECO_$(1)),eco)
routed_spef     = $(call routed_stage,$(1))/$(1).spef

PARTITION_LEF   ?= $(FLOW_BUILD)/rob_upper/handoff/rob_upper.lef
PLACED_VIEW_LEF ?= $(FLOW_BUILD)/rob_upper/views/rob_upper.lef
IR_REPORT_rob_upper   ?= $(BUILD)/signoff/rob_upper/report.json
IR_REPORT_shehnai_rob ?= $(BUILD)/signoff/shehnai_rob/report.json

# ----------------------------------------------------------------------------
# Netlist and area checks
# ----------------------------------------------------------------------------
check-clamps:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_clamps.py $(call power_netlist,shehnai_rob) $(call final_netlist,rob_upper) \
	  $(addprefix --lib ,$(SLOW_LIBS)) --upf upf/shehnai_rob.upf | tee $(CHECKS_BUILD)/clamps.txt; exit $${PIPESTATUS[0]}

check-slvt:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/slvt_share.py $(foreach level,$(LEVELS),$(level)=$(call final_netlist,$(level))) \
	  --lef $(PARTITION_LEF) | tee $(CHECKS_BUILD)/slvt.txt; exit $${PIPESTATUS[0]}

check-ir-sum:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/ir_sum.py --top $(IR_REPORT_shehnai_rob) --partition $(IR_REPORT_rob_upper) \
	  | tee $(CHECKS_BUILD)/ir_sum.txt; exit $${PIPESTATUS[0]}

# Drop of each level's own grid with the register files at the
# specification's power, where sign-off adds the kit's clock-pin energy to it
estimate_args_rob_upper   = $(FLOW_BUILD)/rob_upper/finish/rob_upper.def $(FLOW_BUILD)/rob_upper/pdn/bumps.csv \
                            --feed pins
estimate_args_shehnai_rob = $(FLOW_BUILD)/shehnai_rob/finish/shehnai_rob.def \
                            $(FLOW_BUILD)/shehnai_rob/pdn/bumps.csv --lef $(PARTITION_LEF) --feed bumps

check-ir-estimate:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	rm -f $(CHECKS_BUILD)/ir_estimate_*.json; \
	python3 scripts/drop_limit.py rob_upper --report $(IR_REPORT_rob_upper) \
	  --limits signoff/rob_upper.limits.toml --write $(CHECKS_BUILD)/ir_estimate_rob_upper.json \
	  -- $(estimate_args_rob_upper) || status=1; \
	python3 scripts/drop_limit.py shehnai_rob --report $(IR_REPORT_shehnai_rob) \
	  --limits signoff/shehnai_rob.limits.toml --partition-report $(IR_REPORT_rob_upper) \
	  --partition-macros 8 --write $(CHECKS_BUILD)/ir_estimate_shehnai_rob.json \
	  -- $(estimate_args_shehnai_rob) || status=1; \
	exit $$status

# The summed drop of both levels at 1.25 times the workload, with each
# level's estimate at the specification's power in place of sign-off's
# figures, which count the register files at the kit Liberty's power too
check-ir-sum-estimate: check-ir-estimate
	python3 scripts/ir_sum.py --estimate --top $(CHECKS_BUILD)/ir_estimate_shehnai_rob.json \
	  --partition $(CHECKS_BUILD)/ir_estimate_rob_upper.json \
	  | tee $(CHECKS_BUILD)/ir_sum_estimate.txt; exit $${PIPESTATUS[0]}

check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	python3 scripts/region_utilization.py rob_upper $(call placed_def,rob_upper) || status=1; \
	python3 scripts/region_utilization.py shehnai_rob $(call placed_def,shehnai_rob) \
	  --lef $(PLACED_VIEW_LEF) || status=1; \
	exit $$status

# The outline at the starting utilization, from the synthesized netlists
check-outline:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/outline.py $(call synth_netlist,shehnai_rob) $(call synth_netlist,rob_upper) \
	  | tee $(CHECKS_BUILD)/outline.txt; exit $${PIPESTATUS[0]}

# Placed cells of each routed level by kind, for the integration notes
report-cells:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/cell_kinds.py $(foreach level,$(LEVELS),$(level)=$(call final_def,$(level))) \
	  | tee $(CHECKS_BUILD)/cell_kinds.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner, the partition's netlist and SPEF
# read under its instance in the top.
FLAT_MODES   := full_window half_window scan_shift
FLAT_CORNERS := SS FF
FLAT_BUILD   := $(CHECKS_BUILD)/flat

flat_env = FLAT_TOP=shehnai_rob FLAT_OUT=$(FLAT_BUILD) \
           FLAT_NETLISTS="$(call final_netlist,shehnai_rob) $(call final_netlist,rob_upper)" \
           FLAT_SPEF=$(call routed_spef,shehnai_rob) \
           FLAT_BLOCK_SPEF="u_upper $(call routed_spef,rob_upper)"

check-flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  libs="$(SLOW_LIBS)"; \
	  if [ $$corner = FF ]; then libs="$(FAST_LIBS)"; fi; \
	  for mode in $(FLAT_MODES); do \
	    rm -f $(FLAT_BUILD)/$${mode}_$$corner.txt; \
	    $(flat_env) FLAT_LIBS="$$libs" FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_SDC=constraints/shehnai_rob_$$mode.sdc FLAT_PENDING=signoff/pending \
	      $(TIMER_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $(FLAT_BUILD)/$${mode}_$$corner.txt 2>/dev/null || \
	      { echo "$$mode $$corner: no result, see $(FLAT_BUILD)/$${mode}_$$corner.log"; \
	        tail -3 $(FLAT_BUILD)/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------
# The LEF, every Liberty file and both netlists of a level name the same
# pins. Its Liberty at SS and FF, under the level's own SDC of each mode,
# must give each port group's worst slack within HANDOFF_BOUND ps of the
# routed netlist and SPEF: setup and late clock to output at SS, hold and
# early clock to output at FF. The top is timed over the partition's views.
HANDOFF_BOUND := 5
HANDOFF_CHECK := $(CHECKS_BUILD)/handoff
HANDOFF_GROUPS_rob_upper   := alloc_ bist_ head_ pl_ scan_ set_
HANDOFF_GROUPS_shehnai_rob := disp_ cmt_ wb_ ld_ st_ axi_ scan_

handoff_args = --netlist $(PACKAGE)/$(1)/$(1).v --power-netlist $(PACKAGE)/$(1)/$(1)_power.v \
  --spef $(PACKAGE)/$(1)/$(1).spef --sdc 'constraints/$(1)_{mode}.sdc' --modes $(2) \
  --libs 'SS=$(SLOW_LIBS)' --libs 'FF=$(FAST_LIBS)' --judge SS=max --judge FF=min \
  --bound $(HANDOFF_BOUND) --groups $(HANDOFF_GROUPS_$(1)) --timer '$(TIMER_RUN)' --jobs 2 \
  $(if $(filter shehnai_rob,$(1)),--partition-lib '$(PACKAGE)/rob_upper/rob_upper_{mode}_{corner}.lib' \
    $(foreach mode,$(PACKAGE_MODES_shehnai_rob),--partition-mode $(mode)=$(PARTITION_MODE_$(mode))))

check-handoff:
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for level in $(LEVELS); do \
	  case $$level in \
	    rob_upper)   args="$(call handoff_args,rob_upper,$(PACKAGE_MODES_rob_upper))" ;; \
	    shehnai_rob) args="$(call handoff_args,shehnai_rob,$(PACKAGE_MODES_shehnai_rob))" ;; \
	  esac; \
	  eval python3 scripts/check_handoff.py $$level --dir $(PACKAGE)/$$level --work $(HANDOFF_CHECK)/$$level \
	    "$$args" > $(HANDOFF_CHECK)/$$level.txt 2>&1 || status=1; \
	  cat $(HANDOFF_CHECK)/$$level.txt; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout gate of the routed levels
# ----------------------------------------------------------------------------
check-layout:
	@status=0; \
	python3 scripts/check_layout.py rob_upper --stage $(call routed_stage,rob_upper) \
	  --power-netlist $(call power_netlist,rob_upper) || status=1; \
	python3 scripts/check_layout.py shehnai_rob --stage $(call routed_stage,shehnai_rob) \
	  --power-netlist $(call power_netlist,shehnai_rob) --lef $(PARTITION_LEF) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each check runs on copies of its real inputs with one fault planted at a
# time, and this target fails if any fault goes unnoticed.
SELFTEST := $(CHECKS_BUILD)/selftest
FAULTS   := python3 tests/cases/checks/faults.py

check-selftest:
	@mkdir -p $(SELFTEST)/flat
	@status=0; \
	$(FAULTS) clamps --work $(SELFTEST) --top-netlist $(call power_netlist,shehnai_rob) \
	  --partition-netlist $(call final_netlist,rob_upper) $(addprefix --lib ,$(SLOW_LIBS)) --upf upf/shehnai_rob.upf || status=1; \
	$(FAULTS) slvt --work $(SELFTEST) --level rob_upper --netlist $(call final_netlist,rob_upper) || status=1; \
	$(FAULTS) ir --work $(SELFTEST) || status=1; \
	$(FAULTS) utilization --work $(SELFTEST) --level shehnai_rob --placed-def $(call placed_def,shehnai_rob) \
	  --lef $(PLACED_VIEW_LEF) || status=1; \
	$(FAULTS) layout --work $(SELFTEST) --level rob_upper --stage $(call routed_stage,rob_upper) \
	  --power-netlist $(call power_netlist,rob_upper) || status=1; \
	$(FAULTS) estimate --work $(SELFTEST) --level rob_upper --report tests/cases/checks/estimate_report.json \
	  --limits signoff/rob_upper.limits.toml --estimate-args "$(estimate_args_rob_upper)" || status=1; \
	$(FAULTS) join --work $(SELFTEST) --level shehnai_rob --limits signoff/shehnai_rob.limits.toml \
	  --partition tests/cases/checks/estimate_report.json --estimate-args "$(estimate_args_shehnai_rob)" || status=1; \
	$(FAULTS) outline --work $(SELFTEST) --top $(call synth_netlist,shehnai_rob) \
	  --partition $(call synth_netlist,rob_upper) || status=1; \
	$(FAULTS) handoff --work $(SELFTEST) --level rob_upper --handoff $(PACKAGE)/rob_upper \
	  --check-args "$(call handoff_args,rob_upper,full_window)" || status=1; \
	python3 tests/cases/floorplan_faults.py rob_upper $(call placed_def,rob_upper) || status=1; \
	python3 tests/cases/floorplan_faults.py shehnai_rob $(call placed_def,shehnai_rob) --lef $(PLACED_VIEW_LEF) \
	  --synth $(call synth_netlist,shehnai_rob) $(call synth_netlist,rob_upper) || status=1; \
	echo "Planted faults of the flat timing"; \
	if $(flat_env) FLAT_OUT=$(SELFTEST)/flat FLAT_LIBS="$(SLOW_LIBS)" FLAT_MODE=full_window FLAT_CORNER=SS \
	     FLAT_SDC=tests/cases/checks/flat_tight.sdc FLAT_PENDING=/dev/null \
	     $(TIMER_RUN) scripts/flat_timing.tcl > $(SELFTEST)/flat/tight.log 2>&1; then \
	  echo "MISSED  setup uncertainty no path meets: the run passed"; status=1; \
	elif grep -q "not in the pending list" $(SELFTEST)/flat/full_window_SS.txt 2>/dev/null; then \
	  echo "caught  setup uncertainty no path meets: $$(head -1 $(SELFTEST)/flat/full_window_SS.txt)"; \
	else \
	  echo "MISSED  setup uncertainty no path meets: failed for another cause"; tail -3 $(SELFTEST)/flat/tight.log; \
	  status=1; \
	fi; \
	if $(flat_env) FLAT_OUT=$(SELFTEST)/flat FLAT_LIBS="$(SLOW_LIBS)" FLAT_MODE=full_window FLAT_CORNER=SS \
	     FLAT_BLOCK_SPEF="u_upper $(SELFTEST)/no_such.spef" FLAT_SDC=constraints/shehnai_rob_full_window.sdc \
	     FLAT_PENDING=signoff/pending $(TIMER_RUN) scripts/flat_timing.tcl > $(SELFTEST)/flat/missing.log 2>&1; then \
	  echo "MISSED  partition SPEF missing: the run passed"; status=1; \
	else \
	  echo "caught  partition SPEF missing: $$(grep -m1 -i error $(SELFTEST)/flat/missing.log)"; \
	fi; \
	exit $$status
