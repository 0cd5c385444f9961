# ============================================================================
# route.mk   Tree, routing, finish and hand-off of both levels
# ============================================================================
# Stages after placement, keyed on their inputs as in flow.mk, whose stage
# runner, libraries and environment they use. The top takes the routed
# partition's views from its tree on.

HANDOFF       := $(FLOW_BUILD)/rob_upper/handoff
HANDOFF_SDC   := $(HANDOFF)/sdc
HANDOFF_FILES := $(HANDOFF)/rob_upper.lef $(HANDOFF)/rob_upper_slow.lib \
                 $(HANDOFF)/rob_upper_typical.lib $(HANDOFF)/rob_upper_fast.lib

ROUTED_VIEWS_rob_upper   :=
ROUTED_VIEWS_shehnai_rob := $(HANDOFF_FILES)
HANDOFF_STAGE_rob_upper   :=
HANDOFF_STAGE_shehnai_rob := handoff

# Cell layouts merged into each level's GDS; the register files have none
# and stay black boxes.
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
BLOCK_GDS_rob_upper   :=
BLOCK_GDS_shehnai_rob := $(FLOW_BUILD)/rob_upper/finish/rob_upper.gds
GDS_EMPTY    := fakeregfile_.*

# Registers on port paths may lie this many ps from the mean clock arrival,
# and the partition's registers from the top's.
SKEW_LIMIT   := 30
SKEW_STAGE_rob_upper      :=
SKEW_STAGE_shehnai_rob    := flow-rob_upper-skew
SKEW_PARTITION_rob_upper   :=
SKEW_PARTITION_shehnai_rob := $(FLOW_BUILD)/rob_upper/skew/skew.txt

# LAST_ECO names the ECO pass that the later stages read. A second pass
# (eco2) takes the first one's result, and passes it on where nothing needs
# repair and no marker is left. The top takes it, since the first pass's
# route of the nets at the router's markers costs setup that its own repair
# did not see.
LAST_ECO_rob_upper   := eco
LAST_ECO_shehnai_rob := eco2

.PHONY: handoff flow-routed

# Environment of a stage after placement: both corners, and the settings
# file that points the top at the routed partition
routed_env = $(call stage_env,$(1),$(2),$(3),$(SLOW_LIBS)) \
             FLOW_CONFIG=flow/config_routed.tcl FLOW_FAST_LIBS="$(FAST_LIBS)"

routed_inputs = flow/setup.tcl flow/config_$(1).tcl flow/config_routed.tcl flow/corners.tcl \
                $(call sdc_inputs,$(1)) $(ROUTED_VIEWS_$(1))

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(call routed_rules,LEVEL)
define routed_rules

.PHONY: flow-$(1)-cts flow-$(1)-groute flow-$(1)-route flow-$(1)-eco flow-$(1)-eco2 flow-$(1)-finish \
        flow-$(1)-skew flow-$(1)-route-picture

flow-$(1)-cts: flow-$(1)-place $(HANDOFF_STAGE_$(1))
	$$(call run_stage,$(1) cts,$(FLOW_BUILD)/$(1)/cts/$(1).def, \
	  $(call routed_inputs,$(1)) flow/cts.tcl $(FLOW_BUILD)/$(1)/place/$(1).def,, \
	  rm -f $(FLOW_BUILD)/$(1)/cts/metrics.txt && \
	  $(call routed_env,$(1),cts,$(FLOW_BUILD)/$(1)/place/$(1).def) $(PNR_RUN) flow/cts.tcl)

# Global route and its repair alone, where ideas are judged
flow-$(1)-groute: flow-$(1)-cts
	$$(call run_stage,$(1) groute,$(FLOW_BUILD)/$(1)/groute/$(1).def, \
	  $(call routed_inputs,$(1)) flow/route.tcl $(FLOW_BUILD)/$(1)/cts/$(1).def,, \
	  rm -f $(FLOW_BUILD)/$(1)/groute/metrics.txt && \
	  $(call routed_env,$(1),groute,$(FLOW_BUILD)/$(1)/cts/$(1).def) ROUTE_STOP=global \
	  $(PNR_RUN) flow/route.tcl)

flow-$(1)-route: flow-$(1)-cts
	$$(call run_stage,$(1) route,$(FLOW_BUILD)/$(1)/route/$(1).def, \
	  $(call routed_inputs,$(1)) flow/route.tcl $(FLOW_BUILD)/$(1)/cts/$(1).def,, \
	  rm -f $(FLOW_BUILD)/$(1)/route/metrics.txt && \
	  $(call routed_env,$(1),route,$(FLOW_BUILD)/$(1)/cts/$(1).def) $(PNR_RUN) flow/route.tcl)

# Setup and hold repair on the routed database, and a route of the nets
# that it changed
flow-$(1)-eco: flow-$(1)-route
	$$(call run_stage,$(1) eco,$(FLOW_BUILD)/$(1)/eco/$(1).def, \
	  $(call routed_inputs,$(1)) flow/eco.tcl $(wildcard $(PNR_HOOKS)/eco_route.tcl $(PNR_HOOKS)/eco_repair.tcl) \
	  $(FLOW_BUILD)/$(1)/route/$(1).def,, \
	  rm -f $(FLOW_BUILD)/$(1)/eco/metrics.txt && \
	  $(call routed_env,$(1),eco,$(FLOW_BUILD)/$(1)/route/$(1).def) $(PNR_RUN) flow/eco.tcl)

flow-$(1)-eco2: flow-$(1)-eco
	$$(call run_stage,$(1) eco2,$(FLOW_BUILD)/$(1)/eco2/$(1).def, \
	  $(call routed_inputs,$(1)) flow/eco.tcl $(wildcard $(PNR_HOOKS)/eco_route.tcl $(PNR_HOOKS)/eco_repair.tcl) \
	  $(FLOW_BUILD)/$(1)/eco/$(1).def,, \
	  rm -f $(FLOW_BUILD)/$(1)/eco2/metrics.txt && \
	  $(call routed_env,$(1),eco2,$(FLOW_BUILD)/$(1)/eco/$(1).def) $(PNR_RUN) flow/eco.tcl)

flow-$(1)-finish: flow-$(1)-$(LAST_ECO_$(1))
	$$(call run_stage,$(1) finish,$(FLOW_BUILD)/$(1)/finish/$(1).gds, \
	  $(call routed_inputs,$(1)) flow/finish.tcl flow/merge_gds.py $(BLOCK_GDS_$(1)) \
	  $(FLOW_BUILD)/$(1)/$(LAST_ECO_$(1))/$(1).def,$(CELL_GDS) $(GDS_EMPTY), \
	  $(call routed_env,$(1),finish,$(FLOW_BUILD)/$(1)/$(LAST_ECO_$(1))/$(1).def) \
	  FLOW_CELL_GDS="$(CELL_GDS) $(BLOCK_GDS_$(1))" FLOW_GDS_EMPTY='$(GDS_EMPTY)' \
	  PYTHON_EXE=$(PYTHON_EXE) $(PNR_RUN) flow/finish.tcl)

# The project's own measurement of skew and insertion on the routed level
flow-$(1)-skew: flow-$(1)-$(LAST_ECO_$(1)) $(SKEW_STAGE_$(1))
	$$(call run_stage,$(1) skew,$(FLOW_BUILD)/$(1)/skew/skew.txt, \
	  $(call routed_inputs,$(1)) scripts/clock_skew.tcl $(SKEW_PARTITION_$(1)) \
	  $(FLOW_BUILD)/$(1)/$(LAST_ECO_$(1))/$(1).def,$(SKEW_LIMIT), \
	  $(call routed_env,$(1),skew,$(FLOW_BUILD)/$(1)/$(LAST_ECO_$(1))/$(1).def) \
	  SKEW_OUT=$(FLOW_BUILD)/$(1)/skew/skew.txt SKEW_LIMIT=$(SKEW_LIMIT) SKEW_ROUTED=1 \
	  SKEW_PARTITION=$(SKEW_PARTITION_$(1)) $(PNR_RUN) scripts/clock_skew.tcl)

flow-$(1)-route-picture: flow-$(1)-$(LAST_ECO_$(1))
	$$(call run_stage,$(1) route picture,$(FLOW_BUILD)/$(1)/route_picture/$(1).png, \
	  flow/picture.tcl flow/config_routed.tcl $(ROUTED_VIEWS_$(1)) $(FLOW_BUILD)/$(1)/$(LAST_ECO_$(1))/$(1).def,, \
	  $(call routed_env,$(1),route_picture,$(FLOW_BUILD)/$(1)/$(LAST_ECO_$(1))/$(1).def) \
	  $(PICTURE_RUN) flow/picture.tcl)

endef

$(eval $(call routed_rules,rob_upper))
$(eval $(call routed_rules,shehnai_rob))

# ----------------------------------------------------------------------------
# Views of the routed partition
# ----------------------------------------------------------------------------
# One session for each corner, from constraints without the driving cell,
# which would count into every arc of the model.
handoff_env = $(call stage_env,rob_upper,handoff,$(FLOW_BUILD)/rob_upper/eco/rob_upper.def,$(2)) \
              FLOW_SDC=$(HANDOFF_SDC)/$(notdir $(call sdc_of,rob_upper)) \
              VIEW_DIR=$(HANDOFF) VIEW_CORNER=$(1)

handoff: flow-rob_upper-eco
	@mkdir -p $(HANDOFF_SDC)
	@for file in $(call sdc_inputs,rob_upper); do \
	  grep -v set_driving_cell $$file > $(HANDOFF_SDC)/$$(basename $$file); done
	$(call run_stage,rob_upper handoff,$(HANDOFF)/rob_upper_fast.lib, \
	  $(call routed_inputs,rob_upper) flow/views.tcl flow/derate_liberty.py \
	  $(FLOW_BUILD)/rob_upper/eco/rob_upper.def,, \
	  $(call derate_macros,$(VIEW_MACROS),late) && $(call derate_macros,$(VIEW_MACROS),early) && \
	  $(call handoff_env,slow,$(call view_libs,$(VIEW_MACROS),SS,late)) $(PNR_RUN) flow/views.tcl && \
	  $(call handoff_env,typical,$(call view_libs,$(VIEW_MACROS),TT,late)) $(PNR_RUN) flow/views.tcl && \
	  $(call handoff_env,fast,$(call view_libs,$(VIEW_MACROS),FF,early)) $(PNR_RUN) flow/views.tcl)

flow-routed: flow-rob_upper-finish flow-rob_upper-skew flow-rob_upper-route-picture handoff \
             flow-shehnai_rob-finish flow-shehnai_rob-skew flow-shehnai_rob-route-picture \
             flow-shehnai_rob-handoff

# ----------------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------------
# Liberty of each corner in a session of its own, from constraints without
# the driving cell, as for the partition; one SDC for each mode, written
# flat from the committed constraints on the built tree.
TOP_HANDOFF     := $(FLOW_BUILD)/shehnai_rob/handoff
TOP_HANDOFF_SDC := $(TOP_HANDOFF)/sdc
TOP_FINAL       := $(FLOW_BUILD)/shehnai_rob/finish/shehnai_rob.def
TOP_MODES       := full_window half_window scan_shift
TOP_UPF         := upf/shehnai_rob.upf

top_view_env = $(call stage_env,shehnai_rob,handoff,$(TOP_FINAL),$(2)) \
               FLOW_CONFIG=flow/config_routed.tcl VIEW_DIR=$(TOP_HANDOFF) VIEW_CORNER=$(1)

.PHONY: flow-shehnai_rob-handoff
flow-shehnai_rob-handoff: flow-shehnai_rob-finish
	@mkdir -p $(TOP_HANDOFF_SDC)
	@for file in $(call sdc_inputs,shehnai_rob); do \
	  grep -v set_driving_cell $$file > $(TOP_HANDOFF_SDC)/$$(basename $$file); done
	$(call run_stage,shehnai_rob handoff,$(TOP_HANDOFF)/shehnai_rob.upf, \
	  $(call routed_inputs,shehnai_rob) flow/views.tcl $(TOP_UPF) $(TOP_FINAL) \
	  $(FLOW_BUILD)/shehnai_rob/finish/shehnai_rob.gds,, \
	  $(call top_view_env,slow,$(SLOW_LIBS)) FLOW_SDC=$(TOP_HANDOFF_SDC)/shehnai_rob_full_window.sdc \
	    $(PNR_RUN) flow/views.tcl && \
	  $(call top_view_env,typical,$(TYPICAL_LIBS)) FLOW_SDC=$(TOP_HANDOFF_SDC)/shehnai_rob_full_window.sdc \
	    $(PNR_RUN) flow/views.tcl && \
	  $(call top_view_env,fast,$(FAST_LIBS)) FLOW_SDC=$(TOP_HANDOFF_SDC)/shehnai_rob_full_window.sdc \
	    $(PNR_RUN) flow/views.tcl && \
	  for mode in $(TOP_MODES); do \
	    $(call top_view_env,slow,$(SLOW_LIBS)) FLOW_SDC=constraints/shehnai_rob_$$mode.sdc VIEW_MODE=$$mode \
	      $(PNR_RUN) flow/views.tcl || exit 1; \
	  done && \
	  cp $(FLOW_BUILD)/shehnai_rob/finish/shehnai_rob.v $(FLOW_BUILD)/shehnai_rob/finish/shehnai_rob.gds \
	    $(TOP_UPF) $(TOP_HANDOFF)/)

# Every view that the integration of the top takes, and those of the
# partition under it
flow-handoff: handoff flow-shehnai_rob-handoff

# ----------------------------------------------------------------------------
# Routed levels against the pending list
# ----------------------------------------------------------------------------
# A level fails on a router marker or negative slack after its last ECO
# pass, in any mode, unless the pending list holds a row for it
# (routed_LEVEL_markers, _setup or _hold: project rows, since these
# are the flow's own figures, not sign-off's): setup is read at the slow
# scenes, hold at every scene. A missing or unread
# figure fails too. Unrouted nets are judged from the DEF by the layout
# check. Antennas are not judged, because the kit's technology LEF has no
# antenna rules.
PENDING ?= signoff/pending

check-routed-%:
	@metrics=$(FLOW_BUILD)/$*/$(LAST_ECO_$*)/metrics.txt; \
	count() { [ -f $$metrics ] && awk -v name="$$1" \
	  '$$1 == "eco" { for (i = 2; i < NF; i++) if ($$i == name) print $$(i + 1) }' $$metrics; }; \
	worst() { [ -f $$metrics ] && awk -v check="$$1" -v prefix="$$2" \
	  '$$1 == "eco" && $$3 == check && $$4 == "wns" && index($$2, prefix) == 1 { \
	     if (!seen || $$5 < low) low = $$5; seen = 1 } END { if (seen) print low }' $$metrics; }; \
	failures=0; \
	check() { \
	  if [ -z "$$2" ]; then echo "FAIL  $*: $$1 not found in $$metrics"; failures=$$((failures + 1)); \
	  elif awk -v value="$$2" -v bound="$$3" -v sense="$$5" \
	      'BEGIN { exit !(sense == "max" ? value > bound : value < bound) }'; then \
	    if grep -q "^routed_$*_$$4[[:space:]]" $(PENDING); then echo "OPEN  $*: $$1 $$2, listed under routed_$*_$$4"; \
	    else echo "FAIL  $*: $$1 $$2, not listed in $(PENDING)"; failures=$$((failures + 1)); fi; \
	  else echo "PASS  $*: $$1 $$2"; fi; }; \
	check "router markers" "$$(count listed_router_markers)" 0 markers max; \
	check "setup WNS at SS, every mode (ps)" "$$(worst setup slow)" 0 setup min; \
	check "hold WNS at SS and FF, every mode (ps)" "$$(worst hold '')" 0 hold min; \
	[ $$failures -eq 0 ]

# CI: both levels through detailed routing and the ECO, then the checks of
# both, each run whatever the other gives
.PHONY: flow-routed-ci
flow-routed-ci: flow-rob_upper-$(LAST_ECO_rob_upper) handoff flow-shehnai_rob-$(LAST_ECO_shehnai_rob)
	@$(MAKE) --no-print-directory -k check-routed-rob_upper check-routed-shehnai_rob
