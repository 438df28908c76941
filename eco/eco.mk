# Timing ECO on the routed base, in three rounds that each start from the one before. Included by the
# Makefile after the back end.

.PHONY: eco eco-handoff eco-rounds eco-budget eco-equiv eco-check-clocks eco-check-reset-arcs eco-scan-sim eco-signoff

ECO_BUILD ?= build/copper_dme_eco
ECO_RESULTS := $(abspath $(ECO_BUILD))
ECO_PERIOD_NS := 7.52
ECO_BUDGET_PCT := 3
ECO_SIGNOFF := signoff/copper_dme_eco.toml
ECO_ROUNDS := round1 round2 round3
ECO_LAST := round3

ECO_ENV = RESULTS=$(ECO_RESULTS) SDC_FILE=$(abspath $(SDC_FLOW)) CLK_PERIOD_NS=$(ECO_PERIOD_NS)

# The period and the budget decide a round as much as its files do.
define eco_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(STAMP_SETTINGS) eco=$(ECO_PERIOD_NS) budget=$(ECO_BUDGET_PCT)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# BASE COPY
ECO_BASE_FILES = $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/synth.v $(BUILD)/scan_chains.txt

$(ECO_BUILD)/stamps/base: $(BUILD)/6_final.odb FORCE
	$(call eco_stamp,$@,$(ECO_BASE_FILES))

$(ECO_BUILD)/0_base.odb: $(ECO_BUILD)/stamps/base
	@mkdir -p $(ECO_BUILD)/logs
	cp $(BUILD)/6_final.def $(ECO_BUILD)/0_base.def
	cp $(BUILD)/synth.v $(BUILD)/scan_chains.txt $(ECO_BUILD)/
	cp $(BUILD)/6_final.odb $(ECO_BUILD)/0_base.odb

# EXTRACTION
# Max RC for the slow corner, min RC for the fast one and nominal for the typical one, in OpenROAD from the DEF
# as for the base. A round reads its start's corner files and nothing else, so a failed extraction stops it.
$(ECO_BUILD)/%_slow.spef $(ECO_BUILD)/%_typ.spef $(ECO_BUILD)/%_fast.spef: $(ECO_BUILD)/%.odb flow/extract.tcl flow/common.tcl
	RESULTS=$(ECO_RESULTS) EXTRACT_DEF=$(ECO_RESULTS)/$*.def EXTRACT_NAME=$(ECO_RESULTS)/$* $(PINNED) \
	  openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(ECO_BUILD)/logs/extract_$*.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/extract_$*.log; rm -f $(ECO_RESULTS)/$*_slow.spef $(ECO_RESULTS)/$*_typ.spef $(ECO_RESULTS)/$*_fast.spef; exit 1; }

# Extractions and checks of a start stay for the rounds after it and for sign-off.
.NOTINTERMEDIATE: $(ECO_BUILD)/%_slow.spef $(ECO_BUILD)/%_typ.spef $(ECO_BUILD)/%_fast.spef $(ECO_BUILD)/%.timing.txt \
  $(ECO_BUILD)/%.clocks.txt $(foreach mode,$(CLOCK_MODES),$(ECO_BUILD)/%.clocks_$(mode).txt)

# TIMING AND CLOCKS OF A DATABASE
# Sign-off's two modes at both corners; the clock trees on the slow corner's max-RC extraction.
$(ECO_BUILD)/%.timing.txt: $(ECO_BUILD)/%_slow.spef eco/timing.tcl eco/eco.tcl flow/common.tcl $(SDC)
	ECO_STAGE=$* $(ECO_ENV) $(PINNED) $(call layout,eco/timing.tcl,$(ECO_BUILD)/logs/timing_$*.log) \
	  || { tail -20 $(ECO_BUILD)/logs/timing_$*.log; exit 1; }

# $(call eco_clock_check,MODE): the cap and the skew of each tree in one mode, each corner on its own extraction.
define eco_clock_check
$(ECO_BUILD)/%.clocks_$(1).txt: $(ECO_BUILD)/%_slow.spef scripts/check_clocks.tcl
	CLOCK_MODE=$(1) CLOCK_SDC=$(abspath constraints/copper_dme_$(1).sdc) CLK_PERIOD_NS=$(ECO_PERIOD_NS) \
	  CLOCK_DEF=$(ECO_RESULTS)/$$*.def CLOCK_SPEF_SLOW=$(ECO_RESULTS)/$$*_slow.spef \
	  CLOCK_SPEF_TYPICAL=$(ECO_RESULTS)/$$*_typ.spef CLOCK_SPEF_FAST=$(ECO_RESULTS)/$$*_fast.spef CLOCK_CAP_NS=$(CLOCK_CAP_NS) \
	  $(PINNED) $$(call layout,scripts/check_clocks.tcl,$(ECO_BUILD)/logs/check_clocks_$$*_$(1).log) \
	  || { grep -E "^(FAIL|clock check|Error)" $(ECO_BUILD)/logs/check_clocks_$$*_$(1).log; exit 1; }
	grep -E "^(func|shift|mode|FAIL|clock check)" $(ECO_BUILD)/logs/check_clocks_$$*_$(1).log > $$@
endef

$(foreach mode,$(CLOCK_MODES),$(eval $(call eco_clock_check,$(mode))))

$(ECO_BUILD)/%.clocks.txt: $(foreach mode,$(CLOCK_MODES),$(ECO_BUILD)/%.clocks_$(mode).txt)
	cat $^ > $@

# ROUNDS
# $(call eco_round,NUMBER,START): each round fails over its budget of 3 % of the base's instances, and its
# netlist is proved equal to the synthesized one.
define eco_round
$(ECO_BUILD)/stamps/round$(1): $(ECO_BUILD)/$(2).odb FORCE
	$$(call eco_stamp,$$@,$(ECO_BUILD)/$(2).odb eco/round.tcl eco/eco.tcl flow/common.tcl $(SDC))

$(ECO_BUILD)/round$(1).odb: $(ECO_BUILD)/stamps/round$(1) $(ECO_BUILD)/$(2)_slow.spef $(ECO_BUILD)/$(2)_fast.spef
	ECO_ROUND=$(1) ECO_START=$(2) ECO_BUDGET=$$$$(python3 scripts/eco_budget.py --allowance $(ECO_BUILD)/0_base.def) \
	  $(ECO_ENV) $(PINNED) $$(call layout,eco/round.tcl,$(ECO_BUILD)/logs/round$(1).log) \
	  || { tail -20 $(ECO_BUILD)/logs/round$(1).log; exit 1; }
	@cat $(ECO_BUILD)/round$(1).repair.txt

$(ECO_BUILD)/round$(1).budget.txt: $(ECO_BUILD)/round$(1).odb scripts/eco_budget.py
	python3 scripts/eco_budget.py $(ECO_BUILD)/0_base.def $(foreach n,$(wordlist 1,$(1),1 2 3),$(ECO_BUILD)/round$(n).def) \
	  --budget-pct $(ECO_BUDGET_PCT) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(ECO_BUILD)/round$(1).report.txt: $(ECO_BUILD)/round$(1).budget.txt eco/report.py \
    $(ECO_BUILD)/$(2).timing.txt $(ECO_BUILD)/round$(1).timing.txt $(ECO_BUILD)/$(2).clocks.txt $(ECO_BUILD)/round$(1).clocks.txt
	python3 eco/report.py $(ECO_BUILD) $(1) $(2) > $$@.new && mv $$@.new $$@
	@head -30 $$@

$(ECO_BUILD)/round$(1).equiv/pass: $(ECO_BUILD)/round$(1).odb
	$$(call equivalence_netlist,$(ECO_BUILD)/round$(1).equiv,$(ECO_RESULTS)/round$(1).v,$(ECO_RESULTS)/synth.v) \
	  > $(ECO_BUILD)/logs/equiv_round$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/equiv_round$(1).log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/equiv_round$(1).log
	@touch $$@
endef

$(eval $(call eco_round,1,0_base))
$(eval $(call eco_round,2,round1))
$(eval $(call eco_round,3,round2))

eco-rounds: $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round).report.txt $(ECO_BUILD)/$(round).equiv/pass)

# FINAL VIEWS
$(ECO_BUILD)/stamps/final: $(ECO_BUILD)/$(ECO_LAST).odb FORCE
	$(call eco_stamp,$@,$(ECO_BUILD)/$(ECO_LAST).odb eco/final.tcl flow/common.tcl $(SDC_FLOW))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/final
	ECO_STAGE=$(ECO_LAST) $(ECO_ENV) $(PINNED) $(call layout,eco/final.tcl,$(ECO_BUILD)/logs/final.log) \
	  || { tail -20 $(ECO_BUILD)/logs/final.log; exit 1; }

ECO_FINAL_SPEF := $(foreach corner,slow typ fast,$(ECO_BUILD)/6_final_$(corner).spef)

# Timing of the revision on its extraction, and each mode's constraints for the hand-off.
$(ECO_BUILD)/6_final.slack.txt: $(ECO_FINAL_SPEF) flow/final_timing.tcl
	$(ECO_ENV) $(PINNED) $(call layout,flow/final_timing.tcl,$(ECO_BUILD)/logs/final_timing.log) \
	  || { tail -20 $(ECO_BUILD)/logs/final_timing.log; exit 1; }
	@cat $@

ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/copper_dme_$(corner).lib)

$(ECO_BUILD)/stamps/views: $(ECO_FINAL_SPEF) flow/views.tcl FORCE
	$(call eco_stamp,$@,$(ECO_BUILD)/6_final.odb $(ECO_FINAL_SPEF) flow/views.tcl $(SDC_FLOW))

$(ECO_BUILD)/copper_dme_%.lib: $(ECO_BUILD)/stamps/views
	VIEW_CORNER=$* $(ECO_ENV) $(PINNED) $(call layout,flow/views.tcl,$(ECO_BUILD)/logs/views_$*.log) \
	  || { tail -20 $(ECO_BUILD)/logs/views_$*.log; exit 1; }

$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/6_final.odb flow/gds.py FORCE
	$(call eco_stamp,$@,$(ECO_BUILD)/6_final.def flow/gds.py)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/stamps/gds
	$(PINNED) klayout -zz -r flow/gds.py -rd def_file=$(ECO_RESULTS)/6_final.def -rd gds_file=$(ECO_RESULTS)/6_final.gds \
	  -rd top_name=copper_dme > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

eco: eco-rounds $(ECO_BUILD)/6_final.slack.txt $(ECO_VIEW_LIBS) $(ECO_BUILD)/6_final.gds

# HAND-OFF VIEWS
ECO_HANDOFF_VIEWS = $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/copper_dme.lef $(ECO_VIEW_LIBS) $(ECO_BUILD)/6_final.v \
                    $(ECO_FINAL_SPEF) $(ECO_BUILD)/copper_dme_func.sdc $(ECO_BUILD)/copper_dme_shift.sdc

$(ECO_BUILD)/copper_dme.lef $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb
$(ECO_BUILD)/copper_dme_func.sdc $(ECO_BUILD)/copper_dme_shift.sdc: $(ECO_BUILD)/6_final.slack.txt

eco-handoff: eco $(ECO_HANDOFF_VIEWS)
	@ls -l $(ECO_HANDOFF_VIEWS)

# CHECKS
# Every round against its own start and the running total, the frozen macros, pins and outline, and the
# resized clock buffers against the sign-off's list of exceptions.
eco-budget: $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round).odb)
	python3 scripts/eco_budget.py $(ECO_BUILD)/0_base.def $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round).def) \
	  --budget-pct $(ECO_BUDGET_PCT) --frozen $(ECO_SIGNOFF)

eco-equiv: $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round).equiv/pass)

# The final database is the last round's, written again with its views.
eco-check-clocks: $(ECO_BUILD)/$(ECO_LAST).clocks.txt

# The reset-arc check on the revision's final database, at its own period.
eco-check-reset-arcs: $(ECO_FINAL_SPEF)
	@mkdir -p $(ECO_BUILD)/logs
	@$(RESET_ARC_ENV) $(ECO_ENV) $(PINNED) $(call layout,scripts/check_reset_arcs.tcl,$(ECO_BUILD)/logs/check_reset_arcs.log); \
	  status=$$?; grep -E "^(registers|reset arc|proof|FAIL)" $(ECO_BUILD)/logs/check_reset_arcs.log; \
	  if [ $$status -ne 0 ] && ! grep -q "^reset arc check: FAIL" $(ECO_BUILD)/logs/check_reset_arcs.log; then \
	    tail -20 $(ECO_BUILD)/logs/check_reset_arcs.log; fi; exit $$status

eco-scan-sim: $(ECO_BUILD)/6_final.odb
	tests/scan/run.sh $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_sim

# SIGN-OFF
eco-signoff: eco eco-budget eco-equiv eco-check-clocks eco-check-reset-arcs eco-scan-sim
	signoff run $(ECO_SIGNOFF)
