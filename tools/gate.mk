# ============================================================================
# gate.mk   Four-state, netlist, scan and BIST simulations with Poppy
# ============================================================================

GATE_SIM           ?= poppy
GATE_SEED          ?= 1
GATE_THREADS       ?= 2
GATE_DIR           ?= $(BUILD)/gate
GATE_TOP_NETLIST   ?= $(BUILD)/flow/shehnai_rob/finish/shehnai_rob.v
GATE_UPPER_NETLIST ?= $(BUILD)/flow/rob_upper/finish/rob_upper.v
GATE_KIT_CELLS     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

GATE_RUN      = $(GATE_SIM) sim -nospecify --seed $(GATE_SEED) --threads $(GATE_THREADS)
GATE_STATE    = python3 tb/gate/design_state.py
GATE_VERDICT  = python3 tb/gate/verdict.py
GATE_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATE_MODELS   = tb/shehnai_rob_tb_faults_pkg.sv $(wildcard rtl/models/*.v)

# $(call gate_sim,LOG,ARGUMENTS): one run, its exit status at the log's end
gate_sim = mkdir -p $(dir $(1)) && { $(GATE_RUN) $(2) > $(1) 2>&1; echo "simulation exit $$?" >> $(1); }

.PHONY: check-gate gate-rtl gate-netlist gate-xprop-rtl gate-xprop-netlist gate-reset-rtl \
        gate-reset-netlist gate-mbist-rtl gate-mbist-netlist gate-scan-netlist gate-bad-inputs

check-gate: gate-rtl gate-netlist gate-bad-inputs

gate-rtl: gate-xprop-rtl gate-reset-rtl gate-mbist-rtl

gate-netlist: gate-xprop-netlist gate-reset-netlist gate-mbist-netlist gate-scan-netlist

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's models name the RVT cells only. The LVT and SLVT cells have the
# same function, so renamed copies serve them at run time.
$(GATE_DIR)/cells/done:
	mkdir -p $(@D)
	for vt in R L SL; do \
	  for file in $(GATE_KIT_CELLS)/asap7sc7p5t_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file .v)_$$vt.v; \
	  done; \
	done
	touch $@

GATE_CELLS = $(foreach file,$(wildcard $(GATE_DIR)/cells/*.v),-v $(file))

# ----------------------------------------------------------------------------
# State lists
# ----------------------------------------------------------------------------
$(GATE_DIR)/rtl/state.svh: tb/gate/design_state.py design.json $(wildcard rtl/*.sv) $(GATE_MODELS)
	$(GATE_STATE) rtl --out $(@D) --root shehnai_rob_tb.dut

$(GATE_DIR)/netlist/state.svh: tb/gate/design_state.py $(GATE_TOP_NETLIST) $(GATE_UPPER_NETLIST)
	$(GATE_STATE) netlist --out $(@D) --root shehnai_rob_tb.dut \
	  --top $(GATE_TOP_NETLIST) --upper $(GATE_UPPER_NETLIST)

$(GATE_DIR)/mbist-rtl/state.svh: tb/gate/design_state.py design.json $(wildcard rtl/*.sv) $(GATE_MODELS)
	$(GATE_STATE) rtl --out $(@D) --root gate_mbist_tb.dut

$(GATE_DIR)/mbist-netlist/state.svh: tb/gate/design_state.py $(GATE_TOP_NETLIST) $(GATE_UPPER_NETLIST)
	$(GATE_STATE) netlist --out $(@D) --root gate_mbist_tb.dut \
	  --top $(GATE_TOP_NETLIST) --upper $(GATE_UPPER_NETLIST)

$(GATE_DIR)/scan-shehnai_rob/chains.svh: tb/gate/design_state.py $(GATE_TOP_NETLIST) $(GATE_UPPER_NETLIST)
	$(GATE_STATE) chains --out $(@D) --root gate_scan_tb.dut \
	  --netlist $(GATE_TOP_NETLIST) --upper $(GATE_UPPER_NETLIST)

$(GATE_DIR)/scan-rob_upper/chains.svh: tb/gate/design_state.py $(GATE_UPPER_NETLIST)
	$(GATE_STATE) chains --out $(@D) --root gate_scan_tb.dut --netlist $(GATE_UPPER_NETLIST)

# ----------------------------------------------------------------------------
# Sources of each configuration
# ----------------------------------------------------------------------------
GATE_RTL_SOURCES     = +incdir+rtl $(GATE_MODELS) $(GATE_RTL)
GATE_NETLIST_SOURCES = $(GATE_MODELS) $(GATE_UPPER_NETLIST) $(GATE_TOP_NETLIST)
GATE_BENCH_SOURCES   = +incdir+tb tb/shehnai_rob_tb.sv +seed=$(GATE_SEED)

# ----------------------------------------------------------------------------
# 1. VDD_SW off: partition outputs X, always-on state and outputs known
# ----------------------------------------------------------------------------
# The bench's power run turns the partition off and on five times in
# traffic, its BIST run twice and its reset run once, with a core reset while
# VDD_SW is off. The simulator starts the kit's flops from random values and
# the monitor fills the rest, so every X comes from the partition.
GATE_XPROP_TESTS = power mbist resets
GATE_XPROP       = --top shehnai_rob_tb --top power_off_monitor -initreg random:$(GATE_SEED)

gate-xprop-rtl: $(GATE_DIR)/cells/done $(GATE_DIR)/rtl/state.svh
	for test in $(GATE_XPROP_TESTS); do \
	  $(call gate_sim,$(GATE_DIR)/rtl/xprop_$$test.log,$(GATE_CELLS) $(GATE_RTL_SOURCES) \
	    $(GATE_BENCH_SOURCES) +incdir+$(GATE_DIR)/rtl tb/gate/power_off_monitor.sv $(GATE_XPROP) +test=$$test); \
	done
	status=0; for test in $(GATE_XPROP_TESTS); do \
	  $(GATE_VERDICT) $(GATE_DIR)/rtl/xprop_$$test.log --pass BENCH --pass XPROP || status=1; \
	done; exit $$status

gate-xprop-netlist: $(GATE_DIR)/cells/done $(GATE_DIR)/netlist/state.svh
	for test in $(GATE_XPROP_TESTS); do \
	  $(call gate_sim,$(GATE_DIR)/netlist/xprop_$$test.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) \
	    $(GATE_BENCH_SOURCES) +incdir+$(GATE_DIR)/netlist tb/gate/power_off_monitor.sv $(GATE_XPROP) +test=$$test); \
	done
	status=0; for test in $(GATE_XPROP_TESTS); do \
	  $(GATE_VERDICT) $(GATE_DIR)/netlist/xprop_$$test.log --pass BENCH --pass XPROP || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# 2. Control outputs known after reset, from an all-X start
# ----------------------------------------------------------------------------
GATE_RESET_TESTS = resets power
GATE_RESET       = --top shehnai_rob_tb --top reset_monitor

gate-reset-rtl: $(GATE_DIR)/cells/done $(GATE_DIR)/rtl/state.svh
	for test in $(GATE_RESET_TESTS); do \
	  $(call gate_sim,$(GATE_DIR)/rtl/reset_$$test.log,$(GATE_CELLS) $(GATE_RTL_SOURCES) \
	    $(GATE_BENCH_SOURCES) +incdir+$(GATE_DIR)/rtl tb/gate/reset_monitor.sv $(GATE_RESET) +test=$$test); \
	done
	status=0; for test in $(GATE_RESET_TESTS); do \
	  $(GATE_VERDICT) $(GATE_DIR)/rtl/reset_$$test.log --pass BENCH --pass RESETX || status=1; \
	done; exit $$status

gate-reset-netlist: $(GATE_DIR)/cells/done $(GATE_DIR)/netlist/state.svh
	for test in $(GATE_RESET_TESTS); do \
	  $(call gate_sim,$(GATE_DIR)/netlist/reset_$$test.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) \
	    $(GATE_BENCH_SOURCES) +incdir+$(GATE_DIR)/netlist tb/gate/reset_monitor.sv $(GATE_RESET) +test=$$test); \
	done
	status=0; for test in $(GATE_RESET_TESTS); do \
	  $(GATE_VERDICT) $(GATE_DIR)/netlist/reset_$$test.log --pass BENCH --pass RESETX || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# 3. Memory BIST of all 24 register files
# ----------------------------------------------------------------------------
gate-mbist-rtl: $(GATE_DIR)/cells/done $(GATE_DIR)/mbist-rtl/state.svh
	$(call gate_sim,$(GATE_DIR)/mbist-rtl/mbist.log,$(GATE_CELLS) $(GATE_RTL_SOURCES) \
	  +incdir+$(GATE_DIR)/mbist-rtl tb/gate/mbist_tb.sv --top gate_mbist_tb)
	$(GATE_VERDICT) $(GATE_DIR)/mbist-rtl/mbist.log --pass MBIST

gate-mbist-netlist: $(GATE_DIR)/cells/done $(GATE_DIR)/mbist-netlist/state.svh
	$(call gate_sim,$(GATE_DIR)/mbist-netlist/mbist.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) \
	  +incdir+$(GATE_DIR)/mbist-netlist tb/gate/mbist_tb.sv --top gate_mbist_tb)
	$(GATE_VERDICT) $(GATE_DIR)/mbist-netlist/mbist.log --pass MBIST

# ----------------------------------------------------------------------------
# 4. Scan shift through every chain of both levels
# ----------------------------------------------------------------------------
gate-scan-netlist: $(GATE_DIR)/cells/done $(GATE_DIR)/scan-shehnai_rob/chains.svh \
                   $(GATE_DIR)/scan-rob_upper/chains.svh
	$(call gate_sim,$(GATE_DIR)/scan-rob_upper/scan.log,$(GATE_CELLS) $(GATE_MODELS) \
	  $(GATE_UPPER_NETLIST) +incdir+$(GATE_DIR)/scan-rob_upper +define+GATE_SCAN_UPPER \
	  tb/gate/scan_tb.sv --top gate_scan_tb +seed=$(GATE_SEED))
	$(call gate_sim,$(GATE_DIR)/scan-shehnai_rob/scan.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) \
	  +incdir+$(GATE_DIR)/scan-shehnai_rob tb/gate/scan_tb.sv --top gate_scan_tb +seed=$(GATE_SEED))
	status=0; for level in rob_upper shehnai_rob; do \
	  $(GATE_VERDICT) $(GATE_DIR)/scan-$$level/scan.log --pass SCAN || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
GATE_BAD = $(GATE_DIR)/bad

gate-bad-inputs: $(GATE_DIR)/cells/done $(GATE_DIR)/rtl/state.svh $(GATE_DIR)/netlist/state.svh \
                 $(GATE_DIR)/mbist-netlist/state.svh $(GATE_DIR)/scan-shehnai_rob/chains.svh \
                 $(GATE_DIR)/scan-rob_upper/chains.svh
	$(call gate_sim,$(GATE_BAD)/clamp_rtl.log,$(GATE_CELLS) $(GATE_RTL_SOURCES) $(GATE_BENCH_SOURCES) \
	  +incdir+$(GATE_DIR)/rtl tb/gate/power_off_monitor.sv tests/cases/gate/clamp_forced_open.sv \
	  $(GATE_XPROP) +test=power --top bad_input)
	$(call gate_sim,$(GATE_BAD)/scan_clamp_rtl.log,$(GATE_CELLS) $(GATE_RTL_SOURCES) $(GATE_BENCH_SOURCES) \
	  +incdir+$(GATE_DIR)/rtl tb/gate/power_off_monitor.sv tests/cases/gate/scan_clamp_open.sv \
	  $(GATE_XPROP) +test=power --top bad_input)
	$(call gate_sim,$(GATE_BAD)/clamp_netlist.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) $(GATE_BENCH_SOURCES) \
	  +incdir+$(GATE_DIR)/netlist tb/gate/power_off_monitor.sv tests/cases/gate/clamp_forced_open.sv \
	  $(GATE_XPROP) +test=power --top bad_input)
	$(call gate_sim,$(GATE_BAD)/unclamped_netlist.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) $(GATE_BENCH_SOURCES) \
	  +incdir+$(GATE_DIR)/netlist tb/gate/power_off_monitor.sv tests/cases/gate/flop_fed_from_partition.sv \
	  $(GATE_XPROP) +test=power --top bad_input)
	$(call gate_sim,$(GATE_BAD)/reset_rtl.log,$(GATE_CELLS) $(GATE_RTL_SOURCES) $(GATE_BENCH_SOURCES) \
	  +incdir+$(GATE_DIR)/rtl tb/gate/reset_monitor.sv tests/cases/gate/reset_flop_unknown_rtl.sv \
	  $(GATE_RESET) --top bad_input +test=resets)
	$(call gate_sim,$(GATE_BAD)/reset_netlist.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) $(GATE_BENCH_SOURCES) \
	  +incdir+$(GATE_DIR)/netlist tb/gate/reset_monitor.sv tests/cases/gate/reset_flop_unknown_netlist.sv \
	  $(GATE_RESET) --top bad_input +test=resets)
	$(call gate_sim,$(GATE_BAD)/records_netlist.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) $(GATE_BENCH_SOURCES) \
	  +incdir+$(GATE_DIR)/netlist tb/gate/reset_monitor.sv tests/cases/gate/fault_log_not_cleared.sv \
	  $(GATE_RESET) --top bad_input +test=resets)
	$(call gate_sim,$(GATE_BAD)/mbist_netlist.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) \
	  +incdir+$(GATE_DIR)/mbist-netlist tb/gate/mbist_tb.sv tests/cases/gate/macro_faulty.sv \
	  --top gate_mbist_tb --top bad_input)
	$(call gate_sim,$(GATE_BAD)/scan_rob_upper.log,$(GATE_CELLS) $(GATE_MODELS) $(GATE_UPPER_NETLIST) \
	  +incdir+$(GATE_DIR)/scan-rob_upper +define+GATE_SCAN_UPPER tb/gate/scan_tb.sv \
	  tests/cases/gate/scan_bit_flipped.sv --top gate_scan_tb --top bad_input)
	$(call gate_sim,$(GATE_BAD)/scan_shehnai_rob.log,$(GATE_CELLS) $(GATE_NETLIST_SOURCES) \
	  +incdir+$(GATE_DIR)/scan-shehnai_rob tb/gate/scan_tb.sv tests/cases/gate/scan_bit_flipped.sv \
	  --top gate_scan_tb --top bad_input)
	status=0; \
	$(GATE_VERDICT) $(GATE_BAD)/clamp_rtl.log --fail XPROP --reason "closed clamp passes" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/scan_clamp_rtl.log --fail XPROP --reason "while VDD_SW may be off and test_mode is low" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/clamp_netlist.log --fail XPROP --reason "closed clamp passes" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/unclamped_netlist.log --fail XPROP --reason "always-on state items unknown" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/reset_rtl.log --fail RESETX --reason "unknown control output: pwr_sw_ack" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/reset_netlist.log --fail RESETX --reason "unknown control output: pwr_sw_ack" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/records_netlist.log --fail RESETX --reason "fault record words unknown" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/mbist_netlist.log --fail MBIST --reason "BIST_FAIL 00080000, expected 000000" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/scan_rob_upper.log --fail SCAN --reason "bits wrong" || status=1; \
	$(GATE_VERDICT) $(GATE_BAD)/scan_shehnai_rob.log --fail SCAN --reason "bits wrong" || status=1; \
	exit $$status
