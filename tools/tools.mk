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
# $(call equivalence_rtl,WORK_DIR,NETLIST,SYNTH_STAGES_DIR,SOURCES)
# $(call equivalence_netlist,WORK_DIR,NETLIST,GOLDEN_NETLIST)
equivalence_rtl = tools/equiv.sh rtl $(1) $(2) $(3) $(THREADS) $(4)
equivalence_netlist = tools/equiv.sh netlist $(1) $(2) $(3) $(THREADS)
