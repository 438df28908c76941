# Commands of the synthesis, layout and equivalence tools, for the project's Makefile.

THREADS := 8
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3)

# LAYOUT
# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# $(call equivalence,WORK_DIR,NETLIST,SYNTH_DIR,SOURCES)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(THREADS) $(4)
