# Team tools and the command lines that run them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Every tool run is pinned to this many threads.
TOOL_THREADS ?= 8

# Synthesis, set up by SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_SDC and
# SYNTH_BLACKBOXES in the environment
SYNTHESIZE = SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl

# Summary of a synthesis run in folder $(1), with the slack by the layout
# estimate, which is closer to placement than the ideal-clock report
SYNTH_SUMMARY = cat $(1)/reports/summary.txt; grep -h 'FLOW-040' $(1)/synth.log

# Layout, followed by -log FILE and an OpenROAD Tcl script
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS)

# Steps that the layout scripts take through the router's own commands
export LAYOUT_HOOKS := tools/hooks.tcl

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

# Netlist of a layout database without its physical-only cells:
# $(call WRITE_NETLIST,script,log)
WRITE_NETLIST = $(LAYOUT) -log $(2) $(1) > /dev/null

# Equivalence of a netlist with its RTL, set up by the PROVE_ variables in
# the environment. Only a full proof exits 0.
PROVE_BUDGET_S ?= 600
PROVE_LEVEL = PROVE_GATESYN=$(GATESYN) PROVE_EQCHECK=$(EQCHECK) \
  PROVE_THREADS=$(TOOL_THREADS) PROVE_BUDGET_S=$(PROVE_BUDGET_S) tclsh tools/prove.tcl

# Versions, part of every content stamp, so a new tool version rebuilds
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version

# Codes that the lane's stages after placement let pass
# STA-1140: the SRAM macros have one typical view, which is read into the
# slow and the fast corner alike under the same library name.
# STA-1122: the fast view of the RVT XNOR2 and XOR2 cells has a third,
# non-unate arc from each input that the slow view lacks. With both corners
# in one session the fast corner keeps the two unate arcs. Sign-off times
# each corner alone and sees the third arc too.
# STA-1556: the end checks name no corner and so judge the slow one. The
# stages report setup and hold at both corners by name.
# DRT-9890: the technology LEF's density rules for M5 and Pad are not kept
# by the router. Metal density is not among the lane's checks.
LANE_LAYOUT_ALLOW = STA-1140,STA-1122,STA-1556,DRT-9890

# Codes that the top's stages from the clock tree on let pass
# STA-1122: the fast corner's XOR2 and XNOR2 views have a non-unate arc group beside
# the positive and negative unate ones that every corner has. The extra group is
# passed by, and the two that match are still timed.
# STA-9764 on apb_pwdata: the unread bits apb_pwdata[31:2] have port delays and no
# load, and once the delays name a reference pin they are listed as unconstrained
# endpoints. The stage then lists every such endpoint itself and fails on any other.
# STA-9735: the SDC is read again once the tree is built and in each mode, so its
# clocks are defined anew on purpose.
# STA-1556: the end checks name no corner, and take the first one, SS. The stages
# name the corner in their own reports.
# DRT-9890: the technology LEF's density rules on M5 and the pad layer are not the
# router's to hold. Density goes to the sign-off deck.
# ANT-9700: the kit has no antenna rules, so the antenna count that repair on routed
# wires makes has nothing to find.
TOP_BACKEND_ALLOW = $(TOP_LAYOUT_ALLOW),STA-1122,STA-9764:apb_pwdata,STA-9735,STA-1556,DRT-9890,ANT-9700

# The project's own checks (mk/checks.mk)
# Four-state simulation of a bench from a file list, pinned to TOOL_THREADS:
# $(call SIMULATE_FOUR_STATE,top,file list,log[,plusargs])
SIMULATE_FOUR_STATE = $(POPPY) sim --threads $(TOOL_THREADS) -f $(2) --top $(1) $(4) > $(3) 2>&1

# The same for a netlist with the kit's cell models, without their timing
SIMULATE_NETLIST = $(POPPY) sim --threads $(TOOL_THREADS) -nospecify -f $(2) --top $(1) $(4) > $(3) 2>&1

# A layout script that only reads, run by the router: $(call LAYOUT_READ,script,log)
LAYOUT_READ = $(LAYOUT) -log $(2) $(1)

# Flat timing across both levels, in the router's timer: $(call TIMING_FLAT,script,log)
TIMING_FLAT = $(LAYOUT) -log $(2) $(1)
