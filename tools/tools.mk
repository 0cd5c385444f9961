# ============================================================================
# tools.mk   Commands of the installed EDA tools
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH        ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# High effort builds both levels once more and keeps the better; on the
# top's first placement it took the worst slack from -211 to -170 ps and
# 1,900 cells off, for two more minutes of synthesis.
SYNTH_EFFORT ?= high

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stage scripts are plain OpenROAD Tcl; the layout tool runs them in batch
# and writes each stage's database as DEF.
PNR          ?= laypnr
PNR_RUN       = $(PNR) -no_splash -threads $(THREADS) -exit
PNR_HOOKS    ?= tools/hooks

# Pictures are drawn by OpenROAD itself, which reads the DEF of a stage.
PICTURE      ?= openroad
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -threads $(THREADS) -exit

# Flat timing of both levels. scripts/flat_timing.tcl keeps to OpenROAD's own
# timing commands, and sta runs it too, in 6 minutes a mode and corner against
# about 20 seconds in the layout tool. openroad would need the LEF views read
# before the netlists are linked.
TIMER        ?= laypnr
TIMER_RUN     = $(TIMER) -no_splash -threads $(CHECK_THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM          ?= poppy
EQCHECK      ?= eqcheck
