# Timing ECO at 7.52 ns on the routed base. The base's RTL, scripts and database stay as they are: each round is
# a script on a copy of the base's final database, in a build folder of its own.
# Included by the Makefile after the back end; uses its stamps, layout command and base build.

.PHONY: eco eco-budget eco-equiv eco-check-clocks eco-scan-sim eco-signoff

ECO_BUILD ?= build/copper_dme_eco
ECO_RESULTS := $(abspath $(ECO_BUILD))
ECO_PERIOD_NS := 7.52
ECO_BUDGET_PCT := 3
ECO_SIGNOFF := signoff/copper_dme_eco.toml

# Sign-off's extraction of the base is read where a run of it has left one; otherwise the base's own SPEF.
ECO_PARASITICS ?= build/signoff/copper_dme/parasitics
ECO_SPEF := $(wildcard $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef)

ECO_ENV = RESULTS=$(ECO_RESULTS) SDC_FILE=$(abspath $(SDC_FLOW)) CLK_PERIOD_NS=$(ECO_PERIOD_NS) \
          ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) ECO_BUDGET_PCT=$(ECO_BUDGET_PCT)

# BASE COPY
ECO_BASE_FILES = $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.spef $(BUILD)/synth.v $(BUILD)/scan_chains.txt

$(ECO_BUILD)/stamps/base: $(BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,$(ECO_BASE_FILES))

$(ECO_BUILD)/0_base.odb: $(ECO_BUILD)/stamps/base
	@mkdir -p $(ECO_BUILD)/logs
	cp $(BUILD)/6_final.odb $(ECO_BUILD)/0_base.odb
	cp $(BUILD)/6_final.def $(ECO_BUILD)/0_base.def
	cp $(BUILD)/6_final.spef $(ECO_BUILD)/0_base.spef
	cp $(BUILD)/synth.v $(BUILD)/scan_chains.txt $(ECO_BUILD)/

# ROUND 1
ECO_ROUND1_INPUTS = $(ECO_BUILD)/0_base.odb eco/round1.tcl flow/common.tcl $(SDC_FLOW) $(ECO_SPEF)

$(ECO_BUILD)/stamps/round1: $(ECO_BUILD)/0_base.odb FORCE
	$(call content_stamp,$@,$(ECO_ROUND1_INPUTS))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/round1
	$(ECO_ENV) $(PINNED) $(call layout,eco/round1.tcl,$(ECO_BUILD)/logs/round1.log) \
	  || { tail -20 $(ECO_BUILD)/logs/round1.log; exit 1; }
	@cat $(ECO_BUILD)/round1.slack.txt

# VIEWS
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/copper_dme_$(corner).lib)

$(ECO_BUILD)/stamps/views: $(ECO_BUILD)/6_final.odb flow/views.tcl FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef flow/views.tcl $(SDC_FLOW))

$(ECO_BUILD)/copper_dme_%.lib: $(ECO_BUILD)/stamps/views
	VIEW_CORNER=$* $(ECO_ENV) $(PINNED) $(call layout,flow/views.tcl,$(ECO_BUILD)/logs/views_$*.log) \
	  || { tail -20 $(ECO_BUILD)/logs/views_$*.log; exit 1; }

$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/6_final.odb flow/gds.py FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/6_final.def flow/gds.py)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/stamps/gds
	$(PINNED) klayout -zz -r flow/gds.py -rd def_file=$(ECO_RESULTS)/6_final.def -rd gds_file=$(ECO_RESULTS)/6_final.gds \
	  -rd top_name=copper_dme > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

eco: $(ECO_BUILD)/6_final.odb $(ECO_VIEW_LIBS) $(ECO_BUILD)/6_final.gds

# CHECKS
# Instances added, removed, resized or moved against the base, within the budget of each round.
eco-budget: $(ECO_BUILD)/6_final.odb
	python3 scripts/eco_budget.py $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def --budget-pct $(ECO_BUDGET_PCT)

# The revision's netlist against the synthesized netlist of the frozen RTL, with scan held off.
$(ECO_BUILD)/equiv/pass: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/logs
	$(call equivalence_netlist,$(ECO_BUILD)/equiv,$(ECO_RESULTS)/6_final.v,$(ECO_RESULTS)/synth.v) \
	  > $(ECO_BUILD)/logs/equiv.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/equiv.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/equiv.log
	@touch $@

eco-equiv: $(ECO_BUILD)/equiv/pass

eco-check-clocks: $(ECO_BUILD)/6_final.odb
	@status=0; for mode in $(CLOCK_MODES); do \
	  CLOCK_MODE=$$mode CLOCK_SDC=$(abspath constraints/copper_dme_$$mode.sdc) CLK_PERIOD_NS=$(ECO_PERIOD_NS) \
	    CLOCK_DEF=$(ECO_RESULTS)/6_final.def CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_CAP_NS=$(CLOCK_CAP_NS) \
	    $(PINNED) openroad -no_splash -threads $(THREADS) -exit scripts/check_clocks.tcl \
	    > $(ECO_BUILD)/logs/check_clocks_$$mode.log 2>&1 || status=1; \
	  grep -E "^(func|shift|mode|FAIL|clock check)" $(ECO_BUILD)/logs/check_clocks_$$mode.log; \
	done; exit $$status

eco-scan-sim: $(ECO_BUILD)/6_final.odb
	tests/scan/run.sh $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_sim

# SIGN-OFF
eco-signoff: eco eco-budget eco-equiv eco-check-clocks eco-scan-sim
	signoff run $(ECO_SIGNOFF)
