# ============================================================================
# equivalence.mk   Equivalence of each level's netlists against the RTL
# ============================================================================
# Every reference here is expanded when a recipe runs, so the file may be
# included before or after flow/flow.mk, whose sources and libraries it uses.

EQ_BUILD     ?= $(BUILD)/eq
EQ_THREADS   ?= 2
EQ_WALL      ?= 1800
EQ_PROVE     := tools/eqcheck/prove.sh
EQ_MUTATE    := tools/eqcheck/mutate.py

.PHONY: eq eq-mutant

# ----------------------------------------------------------------------------
# Settings by level
# ----------------------------------------------------------------------------
EQ_CLOCKS_rob_upper         := clk
EQ_CLOCKS_shehnai_rob       := core_clk ctl_clk

# The two clocks are edge-aligned and synchronous, so the glitch and crossing
# guard is turned off and the clock crossings are left to sign-off.
EQ_KEYS_rob_upper           :=
EQ_KEYS_shehnai_rob         := control_rule=off

# Each netlist is proved in mode replace, from any power-up, and in mode
# reset, from each level's reset.
EQ_MODES                    := replace reset
EQ_RESET_rob_upper          := rst=1
EQ_RESET_CYCLES_rob_upper   := 2
EQ_RESET_shehnai_rob        := core_rst_n=0 ctl_rst_n=0
EQ_RESET_CYCLES_shehnai_rob := 4

# The top's RTL reads past the end of small arrays (store data read_data,
# fault log read_state, read_count and aged), where simulation gives x and
# synthesis any value. The job lets such an x take any value, as the
# reference's findings name them. A sixth open value fails the check until
# it has been read and allowed here.
EQ_GOLDEN_X_rob_upper       := free
EQ_GOLDEN_X_shehnai_rob     := dont_care
EQ_OPEN_ALLOWED_rob_upper   := 0
EQ_OPEN_ALLOWED_shehnai_rob := 5

# Scan flops and chains come in at placement. The routed netlists are proved
# with scan_en held low and without the scan outputs, which the RTL ties low.
EQ_SCAN_CONSTANTS           := scan_en=0
EQ_SCAN_PORTS               := scan_out

# Last netlists of the flow. The routed netlist is written from the last
# routed layout, which every flow run reaches, rather than taken from the
# finish stage, which CI does not run and whose netlist can be older.
EQ_SYNTH_NETLIST           = $(FLOW_BUILD)/$(1)/synth/$(1).v
EQ_ROUTED_DEF              = $(FLOW_BUILD)/$(1)/$(or $(LAST_ECO_$(1)),eco)/$(1).def
EQ_ROUTED_NETLIST          = $(EQ_BUILD)/$(1)/$(1)_routed.v
EQ_HINTS_DIR               = $(FLOW_BUILD)/$(1)/synth/stages

EQ_LEFS                    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                             $(wildcard $(PLATFORM_DIR)/lef/fakeregfile_*.lef)
EQ_BLOCK_LEFS_rob_upper    =
EQ_BLOCK_LEFS_shehnai_rob  = $(FLOW_BUILD)/rob_upper/handoff/rob_upper.lef

eq_netlist = mkdir -p $(dir $(call EQ_ROUTED_NETLIST,$(1))) && rm -f $(call EQ_ROUTED_NETLIST,$(1)) && \
             EQ_LEFS="$(EQ_LEFS) $(EQ_BLOCK_LEFS_$(1))" EQ_DEF=$(call EQ_ROUTED_DEF,$(1)) \
             EQ_OUT=$(call EQ_ROUTED_NETLIST,$(1)) \
             $(PNR) -no_splash -threads 1 -exit tools/eqcheck/netlist.tcl \
             > $(EQ_BUILD)/$(1)/netlist.log 2>&1 || \
             { tail -5 $(EQ_BUILD)/$(1)/netlist.log; echo "eq $(1) routed: FAILED, no netlist"; exit 1; }

eq_env = EQ_TOP=$(1) EQ_RTL="$(RTL_FILES)" EQ_LIBS="$(SLOW_LIBS)" \
         EQ_PARAMS="$(PARAMS_$(1))" EQ_BLACKBOX="$(BLACKBOX_$(1))" \
         EQ_CLOCKS="$(EQ_CLOCKS_$(1))" EQ_KEYS="$(EQ_KEYS_$(1))" EQ_GOLDEN_X=$(EQ_GOLDEN_X_$(1)) \
         EQ_OPEN_ALLOWED=$(EQ_OPEN_ALLOWED_$(1)) \
         EQ_RESET="$(EQ_RESET_$(1))" EQ_RESET_CYCLES=$(EQ_RESET_CYCLES_$(1)) \
         EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(EQ_WALL)

# ----------------------------------------------------------------------------
# Checks of one level
# ----------------------------------------------------------------------------
# $(call eq_rules,LEVEL)
define eq_rules

.PHONY: eq-$(1) eq-$(1)-synth eq-$(1)-routed

eq-$(1)-synth:
	@$$(call eq_env,$(1)) EQ_LABEL="$(1) synth" EQ_MODES="$$(EQ_MODES)" \
	  EQ_NETLIST=$$(call EQ_SYNTH_NETLIST,$(1)) EQ_WORK=$$(EQ_BUILD)/$(1)/synth \
	  EQ_HINTS=$$(wildcard $$(call EQ_HINTS_DIR,$(1))) $$(EQ_PROVE)

eq-$(1)-routed:
	@$$(call eq_netlist,$(1))
	@$$(call eq_env,$(1)) EQ_LABEL="$(1) routed" EQ_MODES="$$(EQ_MODES)" \
	  EQ_NETLIST=$$(call EQ_ROUTED_NETLIST,$(1)) EQ_WORK=$$(EQ_BUILD)/$(1)/routed \
	  EQ_CONSTANTS="$$(EQ_SCAN_CONSTANTS)" EQ_REMOVE_PORTS="$$(EQ_SCAN_PORTS)" \
	  EQ_HINTS=$$(wildcard $$(call EQ_HINTS_DIR,$(1))) $$(EQ_PROVE)

eq-$(1): eq-$(1)-synth eq-$(1)-routed

endef

$(eval $(call eq_rules,rob_upper))
$(eval $(call eq_rules,shehnai_rob))

eq: eq-rob_upper eq-shehnai_rob

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# One AND gate of the routed partition becomes an OR gate; the job has to
# find the difference, and the target fails if it proves the two equal.
EQ_MUTANT_CELL  ?= AND2x2_ASAP7_75t_R
EQ_MUTANT_INDEX ?= 0

eq-mutant:
	@$(call eq_netlist,rob_upper)
	@mkdir -p $(EQ_BUILD)/mutant
	python3 $(EQ_MUTATE) $(call EQ_ROUTED_NETLIST,rob_upper) $(EQ_BUILD)/mutant/rob_upper.v \
	  --cell $(EQ_MUTANT_CELL) --index $(EQ_MUTANT_INDEX)
	@$(call eq_env,rob_upper) EQ_LABEL="rob_upper mutant" EQ_MODES=replace EQ_EXPECT=different \
	  EQ_NETLIST=$(EQ_BUILD)/mutant/rob_upper.v EQ_WORK=$(EQ_BUILD)/mutant/check \
	  EQ_CONSTANTS="$(EQ_SCAN_CONSTANTS)" EQ_REMOVE_PORTS="$(EQ_SCAN_PORTS)" $(EQ_PROVE)
