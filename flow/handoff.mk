# ============================================================================
# handoff.mk   Hand-off folder of each routed level
# ============================================================================
# Included after route.mk, whose stage runner, views and build folders it
# reads. Every file of a level's folder is listed in its MANIFEST.txt.

PACKAGE          := $(BUILD)/handoff
PACKAGE_CORNERS  := slow typical fast
PACKAGE_LEVELS   := rob_upper shehnai_rob

# Modes whose timing differs, each with its own Liberty. The partition is
# off in the top's half window, so it has no view of that mode, and the top
# reads its functional view there.
PACKAGE_MODES_rob_upper   := full_window scan_shift
PACKAGE_MODES_shehnai_rob := full_window half_window scan_shift
PARTITION_MODE_full_window := full_window
PARTITION_MODE_half_window := full_window
PARTITION_MODE_scan_shift  := scan_shift

# Routed layout that the views are written from, and each level's folder of
# constraints without the driving cell
PACKAGE_DEF_rob_upper   := $(FLOW_BUILD)/rob_upper/finish/rob_upper.def
PACKAGE_DEF_shehnai_rob := $(TOP_FINAL)
PACKAGE_SDC_rob_upper   := $(HANDOFF_SDC)
PACKAGE_SDC_shehnai_rob := $(TOP_HANDOFF_SDC)
PACKAGE_UPF_rob_upper   := upf/rob_upper.upf
PACKAGE_UPF_shehnai_rob := $(TOP_UPF)
PACKAGE_CONFIG_rob_upper   := flow/config_rob_upper.tcl
PACKAGE_CONFIG_shehnai_rob := flow/config_routed.tcl

# Register files scaled by the part of their derate above the cells' own,
# late at the slow and typical corners and early at the fast one, with each
# level's own derates
DERATE_SDC_rob_upper   := constraints/rob_upper_clocks.sdc
DERATE_SDC_shehnai_rob := constraints/shehnai_rob_clocks.sdc
package_macros  = $(FLOW_BUILD)/$(1)/package_macros
package_derate  = python3 flow/derate_liberty.py --sdc $(DERATE_SDC_$(1)) --edge $(2) \
                    --out $(call package_macros,$(1))/$(2) $(MACRO_LIBS)
CORNER_KIT_slow    := SS
CORNER_KIT_typical := TT
CORNER_KIT_fast    := FF
CORNER_EDGE_slow    := late
CORNER_EDGE_typical := late
CORNER_EDGE_fast    := early

# Partition Liberty under the top in a mode and corner
partition_view = $(PACKAGE)/rob_upper/rob_upper_$(PARTITION_MODE_$(1))_$(2).lib
package_blocks = $(if $(filter shehnai_rob,$(1)),$(call partition_view,$(2),$(3)))

# Environment of one mode and corner: LEVEL, MODE, CORNER
package_env = $(call stage_env,$(1),handoff,$(PACKAGE_DEF_$(1)), \
                $(call view_libs,$(call package_macros,$(1)),$(CORNER_KIT_$(3)),$(CORNER_EDGE_$(3)))) \
              FLOW_CONFIG=$(PACKAGE_CONFIG_$(1)) FLOW_SDC=$(PACKAGE_SDC_$(1))/$(1)_$(2).sdc \
              VIEW_DIR=$(PACKAGE)/$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
              VIEW_BLOCK_LIBS="$(call package_blocks,$(1),$(2),$(3))"

# Sessions of a level, the first of which also writes the netlists and SPEF
package_sessions = $(foreach mode,$(PACKAGE_MODES_$(1)),$(foreach corner,$(PACKAGE_CORNERS), \
                     $(call package_env,$(1),$(mode),$(corner)) \
                     $(if $(filter $(mode)$(corner),full_windowslow),VIEW_NETLISTS=1) \
                     $(PNR_RUN) flow/mode_views.tcl &&))

LAST_VIEW_rob_upper   := $(PACKAGE)/rob_upper/rob_upper_scan_shift_fast.lib
LAST_VIEW_shehnai_rob := $(PACKAGE)/shehnai_rob/shehnai_rob_scan_shift_fast.lib

.PHONY: handoff-views-rob_upper handoff-views-shehnai_rob handoff-rob_upper handoff-shehnai_rob handoff-all

# ----------------------------------------------------------------------------
# Liberty, netlists and SPEF
# ----------------------------------------------------------------------------
handoff-views-rob_upper: flow-rob_upper-finish handoff
handoff-views-shehnai_rob: flow-shehnai_rob-finish flow-shehnai_rob-handoff handoff-views-rob_upper

# $(call package_view_rules,LEVEL)
define package_view_rules
handoff-views-$(1):
	$$(call run_stage,$(1) hand-off views,$(LAST_VIEW_$(1)), \
	  $(call routed_inputs,$(1)) flow/mode_views.tcl flow/derate_liberty.py $(DERATE_SDC_$(1)) \
	  $(PACKAGE_DEF_$(1)) $(foreach mode,$(PACKAGE_MODES_$(1)),$(PACKAGE_SDC_$(1))/$(1)_$(mode).sdc) \
	  $(sort $(foreach mode,$(PACKAGE_MODES_$(1)),$(foreach corner,$(PACKAGE_CORNERS), \
	    $(call package_blocks,$(1),$(mode),$(corner))))),, \
	  $(call package_derate,$(1),late) && $(call package_derate,$(1),early) && \
	  $(call package_sessions,$(1)) true)

endef

$(foreach level,$(PACKAGE_LEVELS),$(eval $(call package_view_rules,$(level))))

# ----------------------------------------------------------------------------
# Folder of each level
# ----------------------------------------------------------------------------
# The GDS, the LEF cut to the die, each mode's SDC and the UPF join the
# views. The top's SDC are written flat by its hand-off stage; the
# partition's are written here from the committed constraints.
handoff-rob_upper: handoff-views-rob_upper
	@for mode in $(PACKAGE_MODES_rob_upper); do \
	  $(call stage_env,rob_upper,handoff,$(PACKAGE_DEF_rob_upper),$(SLOW_LIBS)) \
	    FLOW_SDC=constraints/rob_upper_$$mode.sdc VIEW_DIR=$(PACKAGE)/rob_upper VIEW_CORNER=slow \
	    VIEW_MODE=$$mode $(PNR_RUN) flow/views.tcl > $(PACKAGE)/rob_upper/sdc_$$mode.log 2>&1 || \
	    { tail -5 $(PACKAGE)/rob_upper/sdc_$$mode.log; exit 1; }; \
	done
	$(call package_files,rob_upper)

handoff-shehnai_rob: handoff-views-shehnai_rob
	@for mode in $(PACKAGE_MODES_shehnai_rob); do \
	  cp $(TOP_HANDOFF)/shehnai_rob_$$mode.sdc $(PACKAGE)/shehnai_rob/ || exit 1; \
	done
	$(call package_files,shehnai_rob)

# $(call package_files,LEVEL)
define package_files
	cp $(FLOW_BUILD)/$(1)/finish/$(1).gds $(PACKAGE)/$(1)/$(1).gds
	cp $(PACKAGE_UPF_$(1)) $(PACKAGE)/$(1)/$(1).upf
	python3 flow/lef_outline.py --def $(PACKAGE_DEF_$(1)) --lef $(FLOW_BUILD)/$(1)/handoff/$(1).lef \
	  --out $(PACKAGE)/$(1)/$(1).lef
	python3 scripts/handoff_manifest.py $(1) $(PACKAGE)/$(1) --layout-key $(FLOW_BUILD)/$(1)/finish/$(1).gds.key \
	  --run "$(HANDOFF_RUN_$(1))" --modes $(PACKAGE_MODES_$(1)) \
	  $(if $(filter shehnai_rob,$(1)),$(foreach mode,$(PACKAGE_MODES_$(1)),--partition-mode $(mode)=$(PARTITION_MODE_$(mode))))
endef

# Run names of the layouts, for the manifest (such as UR33 and SR39)
HANDOFF_RUN_rob_upper   ?=
HANDOFF_RUN_shehnai_rob ?=

handoff-all: handoff-rob_upper handoff-shehnai_rob
