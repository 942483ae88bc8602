# Tool commands

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
OPENROAD_GUI ?= openroad

# Threads for one job
# The layout tool's results repeat exactly only at one thread count, and every recorded run used 8, so
# that is the default. The machine is shared, so stay at 8 or below.
THREADS ?= 8

# Versions, folded into the content keys so that a new tool redoes its stages
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)

# Synthesis: script, top, output netlist, stage folder, then VAR=value words
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# Layout: one Tcl script a stage, run from the project's root, with the router's own hooks
PNR_HOOKS := tools/layout_hooks.tcl
PNR_CMD = PNR_HOOKS=$(PNR_HOOKS) $(LAYPNR) -no_splash -exit -threads $(THREADS)

# Pictures come from the open tool, since the layout tool draws none
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD_GUI) -no_splash -no_init -exit

# Equivalence: top, netlist, stage folder, out folder, RTL files, inputs held at 0
EQUIV_CMD = tools/equiv.sh
