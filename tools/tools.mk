# ---------------------------------------------------------------
# tools.mk  tool command lines used by the Makefile
# ---------------------------------------------------------------

# ===============================================================
# Versions, part of every stage's input sums
# ===============================================================
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# ===============================================================
# Commands
# ===============================================================
# Synthesis: result folder, SDC, RTL files.
synthesize = gatesyn tools/synth.tcl $(1) $(THREADS) $(2) $(3)

# Layout stage: a Tcl script of OpenROAD commands.
layout = laypnr -exit $(1)

# Layout picture: a Tcl script for OpenROAD's viewer, without a display.
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1)

# Four-state simulation: file list, top module.
simulate_4state = poppy sim -f $(1) --top $(2)

# Commands that the build and the landing checks run.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff openroad klayout verilator yosys

# Log lines of the layout tool for a constraint that matches no object.
SDC_UNMATCHED := \[WARNING STA-[0-9]+\] .*( not found\.| does nothing: )
