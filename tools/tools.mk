# Team tools and the command lines that run them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Every tool run is pinned to this many threads.
TOOL_THREADS ?= 4

# Synthesis, set up by SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_SDC and
# SYNTH_BLACKBOXES in the environment
SYNTHESIZE = SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl

# Summary of a synthesis run in folder $(1), with the slack by the layout
# estimate, which is closer to placement than the ideal-clock report
SYNTH_SUMMARY = cat $(1)/reports/summary.txt; grep -h 'FLOW-040' $(1)/synth.log

# Layout, followed by -log FILE and an OpenROAD Tcl script
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS)

# One layout stage that fails on anything dropped or guessed, such as a
# constraint that matches nothing, and on the end checks named for it, with
# an optional list of message codes that may pass:
# $(call LAYOUT_STAGE,script,log,checks[,codes])
LAYOUT_STAGE = LAYOUT_SCRIPT=$(1) LAYOUT_CHECKS="$(3)" \
  $(LAYPNR) --no-guess $(if $(4),--allow $(4)) -exit -no_splash -threads $(TOOL_THREADS) -log $(2) tools/layout_stage.tcl

# Codes that the top's stages let pass
# STA-3793: the case analysis on scan_en and test_mode reaches the pins of
# the lanes' timing views, which can't carry a constant inside. The lanes
# are timed with the same holds on their own.
TOP_LAYOUT_ALLOW = STA-3793

# Simulation and equivalence, for the checks that call them
SIMULATE = $(POPPY)
PROVE = $(EQCHECK)

# Versions, part of every content stamp, so a new tool version rebuilds
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
