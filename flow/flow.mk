# ============================================================================
# flow.mk   Layout stages of both levels, keyed on their inputs
# ============================================================================
# Every stage writes its result under build/flow/LEVEL/STAGE and a key, the
# sum of its inputs' contents and settings. A stage runs again only when that
# sum changes, so an edit restarts the flow at the first stage that reads it.

FLOW_BUILD   ?= $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Empty keeps the RTL's default depth.
LQ_DEPTH     ?=

.PHONY: flow flow-rob_upper flow-shehnai_rob

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
VTS          := RVT LVT SLVT
cell_libs     = $(foreach vt,$(VTS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS   := $(LIB_DIR)/fakeregfile_32x46.lib \
                $(LIB_DIR)/fakeregfile_64x64.lib \
                $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS    := $(call cell_libs,SS) $(MACRO_LIBS)
TYPICAL_LIBS := $(call cell_libs,TT) $(MACRO_LIBS)
FAST_LIBS    := $(call cell_libs,FF) $(MACRO_LIBS)

# Libraries of a partition view's session: the register files are scaled by
# the part of their derate above the cells' own, late for the slow and
# typical views and early for the fast one, since the view is written
# without derates and the top derates it as one cell.
VIEW_DERATE_SDC := constraints/rob_upper_clocks.sdc
VIEW_MACROS      = $(FLOW_BUILD)/rob_upper/view_macros
derate_macros    = python3 flow/derate_liberty.py --sdc $(VIEW_DERATE_SDC) --edge $(2) \
                     --out $(1)/$(2) $(MACRO_LIBS)
view_libs        = $(call cell_libs,$(2)) $(addprefix $(1)/$(3)/,$(notdir $(MACRO_LIBS)))

# Cells that synthesis and repair never choose: the kit's weakest sizes,
# scan flops and clock gates (which come only from the RTL and the scan
# swap), the flop without a scan twin, falling-edge flops, latches, and the
# clock inverters and buffers, which are kept for clock trees.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* CKINV* CKBUF*

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
RTL_DIR      ?= rtl
RTL_FILES    ?= $(RTL_DIR)/shehnai_pkg.sv $(filter-out $(RTL_DIR)/shehnai_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
sdc_of        = $(firstword $(wildcard constraints/$(1)_full_window.sdc) $(FLOW_BUILD)/$(1).private.sdc)
sdc_inputs    = $(wildcard constraints/$(1)_*.sdc) $(call sdc_of,$(1))

BLACKBOX_rob_upper   :=
BLACKBOX_shehnai_rob := rob_upper
PARAMS_rob_upper     :=
PARAMS_shehnai_rob   := $(if $(LQ_DEPTH),LQ_DEPTH=$(LQ_DEPTH))

# Partition views that the top reads
VIEWS        := $(FLOW_BUILD)/rob_upper/views
VIEW_FILES   := $(VIEWS)/rob_upper.lef $(VIEWS)/rob_upper_slow.lib
VIEWS_shehnai_rob := $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call run_stage,label,result,inputs,settings,command)
define run_stage
	@mkdir -p $(dir $(2))
	@new=$$( { echo '$(4)'; cat $(3); } | sha256sum | cut -c1-64 ); \
	old=$$(cat $(2).key 2>/dev/null); \
	if [ -f $(2) ] && [ "$$new" = "$$old" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(2).key; \
	  echo "$(1): running, log in $(dir $(2))log.txt"; \
	  start=$$(date +%s); \
	  if ! ( $(5) ) > $(dir $(2))log.txt 2>&1; then \
	    tail -25 $(dir $(2))log.txt; echo "$(1): failed"; exit 1; \
	  fi; \
	  if [ ! -f $(2) ]; then echo "$(1): no result $(2)"; exit 1; fi; \
	  echo $$new > $(2).key; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Environment of a layout stage: level, stage, input layout, libraries
stage_env = FLOW_LEVEL=$(1) FLOW_CONFIG=flow/config_$(1).tcl FLOW_BUILD=$(FLOW_BUILD) \
            PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(PNR_HOOKS) \
            FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth/$(1).v \
            FLOW_SDC=$(call sdc_of,$(1)) \
            FLOW_OUT=$(FLOW_BUILD)/$(1)/$(2) \
            FLOW_IN=$(3) \
            FLOW_LIBS="$(4)"

common_inputs = flow/setup.tcl flow/config_$(1).tcl $(call sdc_inputs,$(1)) $(VIEWS_$(1))

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(call level_rules,LEVEL)
define level_rules

.PHONY: flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-macros flow-$(1)-pdn \
        flow-$(1)-pins flow-$(1)-scan flow-$(1)-place flow-$(1)-report

flow-$(1)-synth:
	$$(call run_stage,$(1) synth,$(FLOW_BUILD)/$(1)/synth/$(1).v, \
	  $(SYNTH_SCRIPT) $(RTL_FILES) $(call sdc_inputs,$(1)), \
	  $(PARAMS_$(1)) $(BLACKBOX_$(1)) $(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT), \
	  printf '%s\n' $(RTL_FILES) > $(FLOW_BUILD)/$(1)/synth/files.txt && \
	  SYNTH_TOP=$(1) SYNTH_FILES=$(FLOW_BUILD)/$(1)/synth/files.txt \
	  SYNTH_SDC=$(call sdc_of,$(1)) SYNTH_OUT=$(FLOW_BUILD)/$(1)/synth/$(1).v \
	  SYNTH_REPORTS=$(FLOW_BUILD)/$(1)/synth SYNTH_LIBS="$(SLOW_LIBS)" \
	  SYNTH_BLACKBOX="$(BLACKBOX_$(1))" SYNTH_PARAMS="$(PARAMS_$(1))" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT="$(SYNTH_EFFORT)" THREADS=$(THREADS) $(SYNTH_RUN))

flow-$(1)-floorplan: flow-$(1)-synth $(if $(VIEWS_$(1)),flow-rob_upper-abstract)
	$$(call run_stage,$(1) floorplan,$(FLOW_BUILD)/$(1)/floorplan/$(1).def, \
	  $(call common_inputs,$(1)) flow/floorplan.tcl $(FLOW_BUILD)/$(1)/synth/$(1).v,, \
	  $(call stage_env,$(1),floorplan,,$(SLOW_LIBS)) $(PNR_RUN) flow/floorplan.tcl)

flow-$(1)-macros: flow-$(1)-floorplan
	$$(call run_stage,$(1) macros,$(FLOW_BUILD)/$(1)/macros/$(1).def, \
	  $(call common_inputs,$(1)) flow/macros.tcl $(FLOW_BUILD)/$(1)/floorplan/$(1).def,, \
	  $(call stage_env,$(1),macros,$(FLOW_BUILD)/$(1)/floorplan/$(1).def,$(SLOW_LIBS)) \
	  $(PNR_RUN) flow/macros.tcl)

flow-$(1)-pdn: flow-$(1)-macros
	$$(call run_stage,$(1) pdn,$(FLOW_BUILD)/$(1)/pdn/$(1).def, \
	  $(call common_inputs,$(1)) flow/pdn.tcl $(FLOW_BUILD)/$(1)/macros/$(1).def,, \
	  $(call stage_env,$(1),pdn,$(FLOW_BUILD)/$(1)/macros/$(1).def,$(SLOW_LIBS)) \
	  $(PNR_RUN) flow/pdn.tcl)

flow-$(1)-pins: flow-$(1)-pdn
	$$(call run_stage,$(1) pins,$(FLOW_BUILD)/$(1)/pins/$(1).def, \
	  $(call common_inputs,$(1)) flow/pins.tcl $(FLOW_BUILD)/$(1)/pdn/$(1).def,, \
	  $(call stage_env,$(1),pins,$(FLOW_BUILD)/$(1)/pdn/$(1).def,$(SLOW_LIBS)) \
	  $(PNR_RUN) flow/pins.tcl)

flow-$(1)-scan: flow-$(1)-pins
	$$(call run_stage,$(1) scan,$(FLOW_BUILD)/$(1)/scan/$(1).def, \
	  $(call common_inputs,$(1)) flow/scan.tcl $(FLOW_BUILD)/$(1)/pins/$(1).def,, \
	  $(call stage_env,$(1),scan,$(FLOW_BUILD)/$(1)/pins/$(1).def,$(SLOW_LIBS)) \
	  $(PNR_RUN) flow/scan.tcl)

flow-$(1)-place: flow-$(1)-scan
	$$(call run_stage,$(1) place,$(FLOW_BUILD)/$(1)/place/$(1).def, \
	  $(call common_inputs,$(1)) flow/place.tcl flow/stitch.tcl $(wildcard $(PNR_HOOKS)/place.tcl) \
	  $(FLOW_BUILD)/$(1)/scan/$(1).def,, \
	  $(call stage_env,$(1),place,$(FLOW_BUILD)/$(1)/scan/$(1).def,$(SLOW_LIBS)) \
	  $(PNR_RUN) flow/place.tcl)

flow-$(1)-report: flow-$(1)-place
	$$(call run_stage,$(1) report,$(FLOW_BUILD)/$(1)/report/metrics.txt, \
	  $(call common_inputs,$(1)) flow/report.tcl $(wildcard $(PNR_HOOKS)/report.tcl) \
	  $(FLOW_BUILD)/$(1)/place/$(1).def,, \
	  $(call stage_env,$(1),report,$(FLOW_BUILD)/$(1)/place/$(1).def,$(SLOW_LIBS)) \
	  $(PNR_RUN) flow/report.tcl)

flow-$(1)-picture: flow-$(1)-place
	$$(call run_stage,$(1) picture,$(FLOW_BUILD)/$(1)/picture/$(1).png, \
	  flow/picture.tcl $(FLOW_BUILD)/$(1)/place/$(1).def,, \
	  $(call stage_env,$(1),picture,$(FLOW_BUILD)/$(1)/place/$(1).def,) \
	  $(PICTURE_RUN) flow/picture.tcl)

flow-$(1): flow-$(1)-report flow-$(1)-picture

endef

$(eval $(call level_rules,rob_upper))
$(eval $(call level_rules,shehnai_rob))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One session for each corner, so that no view takes another corner's
# delays. The views are written from constraints without the driving cell,
# which would count into every arc of the model.
ABSTRACT_SDC := $(FLOW_BUILD)/rob_upper/abstract/sdc
abstract_env  = $(call stage_env,rob_upper,abstract,$(FLOW_BUILD)/rob_upper/place/rob_upper.def,$(2)) \
                FLOW_SDC=$(ABSTRACT_SDC)/$(notdir $(call sdc_of,rob_upper)) \
                VIEW_DIR=$(VIEWS) VIEW_CORNER=$(1)

.PHONY: flow-rob_upper-abstract flow-rob_upper-views
flow-rob_upper-abstract: flow-rob_upper-place
	@mkdir -p $(ABSTRACT_SDC)
	@for file in $(call sdc_inputs,rob_upper); do \
	  grep -v set_driving_cell $$file > $(ABSTRACT_SDC)/$$(basename $$file); done
	$(call run_stage,rob_upper abstract,$(VIEWS)/rob_upper_slow.lib, \
	  $(call common_inputs,rob_upper) flow/abstract.tcl flow/derate_liberty.py \
	  $(FLOW_BUILD)/rob_upper/place/rob_upper.def,, \
	  $(call derate_macros,$(VIEW_MACROS),late) && \
	  $(call abstract_env,slow,$(call view_libs,$(VIEW_MACROS),SS,late)) $(PNR_RUN) flow/abstract.tcl)

# Typical and fast views serve sign-off, not the top's placement.
flow-rob_upper-views: flow-rob_upper-abstract
	$(call run_stage,rob_upper views,$(VIEWS)/rob_upper_fast.lib, \
	  $(call common_inputs,rob_upper) flow/abstract.tcl flow/derate_liberty.py \
	  $(FLOW_BUILD)/rob_upper/place/rob_upper.def,, \
	  $(call derate_macros,$(VIEW_MACROS),late) && $(call derate_macros,$(VIEW_MACROS),early) && \
	  $(call abstract_env,typical,$(call view_libs,$(VIEW_MACROS),TT,late)) $(PNR_RUN) flow/abstract.tcl && \
	  $(call abstract_env,fast,$(call view_libs,$(VIEW_MACROS),FF,early)) $(PNR_RUN) flow/abstract.tcl)

flow: flow-rob_upper flow-shehnai_rob
