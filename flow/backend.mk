# Back end after placement: clock trees, routing, final views and the project's own checks of the layout.
# Included by the Makefile after its placement stages; uses their stamps, environment and layout command.

.PHONY: cts route finish handoff check-clocks check-reset-arcs scan-sim xcheck kit-decks kit-density kit-extra kit-antenna \
  kit-macros kit-macros-drc kit-macros-lvs \
  kit-extra-rules

# Layout runs keep to one set of cores, so that their times compare between runs.
LAYOUT_CPUS ?= 7-14
PINNED = taskset -c $(LAYOUT_CPUS)

# $(call backend_stage,NAME,SCRIPT,INPUT)
define backend_stage
$(BUILD)/stamps/$(1): $(3) flow/$(2).tcl flow/common.tcl $(SDC) FORCE
	$$(call content_stamp,$$@,$(3) flow/$(2).tcl flow/common.tcl $(SDC))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs
	$(LAYOUT_ENV) $(PINNED) $$(call layout,flow/$(2).tcl,$(BUILD)/logs/$(1).log) \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call backend_stage,4_cts,cts,$(BUILD)/3_3_place.odb))
$(eval $(call backend_stage,5_route,route,$(BUILD)/4_cts.odb))
$(eval $(call backend_stage,6_final,finish,$(BUILD)/5_route.odb))

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb

# PARASITICS
# OpenROAD's extractor writes the same SPEF as sign-off's from the same rules and via resistances; the layout
# tool's extractor differed from it by up to 0.086 ns on the worst paths.
FINAL_SPEF := $(foreach corner,slow typ fast,$(BUILD)/6_final_$(corner).spef)

$(BUILD)/stamps/extract: $(BUILD)/6_final.odb flow/extract.tcl FORCE
	$(call content_stamp,$@,$(BUILD)/6_final.def flow/extract.tcl)

$(FINAL_SPEF) &: $(BUILD)/stamps/extract
	RESULTS=$(RESULTS) EXTRACT_DEF=$(RESULTS)/6_final.def EXTRACT_NAME=$(RESULTS)/6_final $(PINNED) \
	  openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(BUILD)/logs/extract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/extract.log; exit 1; }

$(BUILD)/stamps/final_timing: $(FINAL_SPEF) flow/final_timing.tcl flow/common.tcl $(SDC) FORCE
	$(call content_stamp,$@,$(FINAL_SPEF) flow/final_timing.tcl flow/common.tcl $(SDC))

$(BUILD)/6_final.slack.txt: $(BUILD)/stamps/final_timing
	$(LAYOUT_ENV) $(PINNED) $(call layout,flow/final_timing.tcl,$(BUILD)/logs/final_timing.log) \
	  || { tail -20 $(BUILD)/logs/final_timing.log; exit 1; }
	@cat $@

# VIEWS
# Each corner's Liberty view is written in a session of its own.
VIEW_CORNERS := slow typ fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/copper_dme_$(corner).lib)

$(BUILD)/stamps/views: $(FINAL_SPEF) flow/views.tcl FORCE
	$(call content_stamp,$@,$(BUILD)/6_final.odb $(FINAL_SPEF) flow/views.tcl $(SDC_FLOW))

$(BUILD)/copper_dme_%.lib: $(BUILD)/stamps/views
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=$* $(LAYOUT_ENV) $(PINNED) $(call layout,flow/views.tcl,$(BUILD)/logs/views_$*.log) \
	  || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }

$(BUILD)/stamps/gds: $(BUILD)/6_final.odb flow/gds.py FORCE
	$(call content_stamp,$@,$(BUILD)/6_final.def flow/gds.py)

$(BUILD)/6_final.gds: $(BUILD)/stamps/gds
	@mkdir -p $(BUILD)/logs
	$(PINNED) klayout -zz -r flow/gds.py -rd def_file=$(RESULTS)/6_final.def -rd gds_file=$(RESULTS)/6_final.gds \
	  -rd top_name=copper_dme > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

finish: $(BUILD)/6_final.odb $(BUILD)/6_final.slack.txt $(VIEW_LIBS) $(BUILD)/6_final.gds

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty and SPEF per corner, the netlist and the constraints of each mode.
HANDOFF_VIEWS = $(BUILD)/6_final.gds $(BUILD)/copper_dme.lef $(VIEW_LIBS) $(BUILD)/6_final.v $(FINAL_SPEF) \
                $(BUILD)/copper_dme_func.sdc $(BUILD)/copper_dme_shift.sdc

$(BUILD)/copper_dme.lef $(BUILD)/6_final.v: $(BUILD)/6_final.odb
$(BUILD)/copper_dme_func.sdc $(BUILD)/copper_dme_shift.sdc: $(BUILD)/6_final.slack.txt

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# CLOCK CHECK
# Insertion delay, skew and clock slew on the extracted layout, at every corner and in both modes.
# CLOCK_CAP_NS overrides the specification's cap of 3.0 ns.
CLOCK_MODES := func shift
CLOCK_CAP_NS ?= 3.0
CLOCK_ENV = CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_CAP_NS=$(CLOCK_CAP_NS) CLOCK_SPEF_SLOW=$(RESULTS)/6_final_slow.spef \
            CLOCK_SPEF_TYPICAL=$(RESULTS)/6_final_typ.spef CLOCK_SPEF_FAST=$(RESULTS)/6_final_fast.spef

check-clocks: $(FINAL_SPEF)
	@mkdir -p $(BUILD)/logs
	@status=0; for mode in $(CLOCK_MODES); do \
	  CLOCK_MODE=$$mode CLOCK_SDC=$(abspath constraints/copper_dme_$$mode.sdc) $(CLOCK_ENV) \
	    $(PINNED) $(call layout,scripts/check_clocks.tcl,$(BUILD)/logs/check_clocks_$$mode.log) || status=1; \
	  grep -E "^(func|shift|mode|FAIL|clock check)" $(BUILD)/logs/check_clocks_$$mode.log; \
	done; exit $$status

# RESET-ARC CHECK
# The paths through the registers' asynchronous clear arcs into the ports and across the two clock domains, on
# the extracted layout at both corners, with a proof for the port paths that miss (scripts/check_reset_arcs.tcl).
# RESET_ARC_MIN_SLACK_NS raises the bar and RESET_ARC_EARLY_LEVEL sets the early resets' constant; both are for
# trying the check on a bad input.
RESET_ARC_MIN_SLACK_NS ?= 0.0
RESET_ARC_EARLY_LEVEL ?= 0
RESET_ARC_ENV = RESET_ARC_MIN_SLACK_NS=$(RESET_ARC_MIN_SLACK_NS) RESET_ARC_EARLY_LEVEL=$(RESET_ARC_EARLY_LEVEL)

check-reset-arcs: $(FINAL_SPEF)
	@mkdir -p $(BUILD)/logs
	@$(RESET_ARC_ENV) $(LAYOUT_ENV) $(PINNED) $(call layout,scripts/check_reset_arcs.tcl,$(BUILD)/logs/check_reset_arcs.log); \
	  status=$$?; grep -E "^(registers|reset arc|proof|FAIL)" $(BUILD)/logs/check_reset_arcs.log; \
	  if [ $$status -ne 0 ] && ! grep -q "^reset arc check: FAIL" $(BUILD)/logs/check_reset_arcs.log; then \
	    tail -20 $(BUILD)/logs/check_reset_arcs.log; fi; exit $$status

# SCAN SHIFT SIMULATION
# A pattern shifted through every chain of the final netlist, checked against the stitching report.
scan-sim: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/scan_sim
	tests/scan/run.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(RESULTS)/scan_sim

# FOUR-STATE RESET CHECK
xcheck:
	@mkdir -p $(BUILD)/xcheck
	tests/xcheck/run.sh $(abspath $(BUILD))/xcheck

# KIT DECKS THAT SIGN-OFF LEAVES OUT
# On the base's GDS: the kit's density rules, its extra (maximal) rules, and a stricter copy of its antenna deck in
# which a diode counts only on the layers where it is already joined. Each runs in KLayout on one or a few cores
# for up to hours, so none is part of 'make signoff'. scripts/drc_summary.py counts each report's items and fails
# on any item or on a report that it cannot read. KIT_DECKS_GDS names another layout to check.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DECKS_GDS ?= $(RESULTS)/6_final.gds
KIT_DECKS = $(BUILD)/kit_decks
KIT_DECKS_GDS_DEP = $(if $(filter $(RESULTS)/6_final.gds,$(KIT_DECKS_GDS)),$(BUILD)/6_final.gds)
KIT_DRC_SWITCHES = -rd drc_json_default=$(KIT_DRC)/rule_decks/sg13g2_tech_default.json \
  -rd drc_json=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
  -rd run_mode=deep -rd precheck_drc=false -rd disable_extra_rules=false -rd no_feol=false -rd no_beol=false \
  -rd no_offgrid=false -rd no_angle=false -rd density_sanity=false -rd no_forbidden=false -rd no_pin=false \
  -rd no_recommended=false -rd topcell=copper_dme -rd input=$(abspath $(KIT_DECKS_GDS))

kit-density: $(KIT_DECKS_GDS_DEP)
	@mkdir -p $(KIT_DECKS)
	$(PINNED) klayout -b -r $(KIT_DRC)/rule_decks/density.drc $(KIT_DRC_SWITCHES) -rd threads=4 -rd density=true \
	  -rd tables=density -rd report=$(abspath $(KIT_DECKS))/density.lyrdb -rd log=$(abspath $(KIT_DECKS))/density.log \
	  > $(KIT_DECKS)/density.out 2>&1 || { tail -20 $(KIT_DECKS)/density.out; exit 1; }
	python3 scripts/drc_summary.py $(KIT_DECKS)/density.lyrdb

kit-extra: $(KIT_DECKS_GDS_DEP)
	@mkdir -p $(KIT_DECKS)
	$(PINNED) klayout -b -r $(KIT_DRC)/rule_decks/sg13g2_maximal.drc $(KIT_DRC_SWITCHES) -rd threads=4 -rd density=false \
	  -rd tables=sg13g2_maximal -rd report=$(abspath $(KIT_DECKS))/extra.lyrdb -rd log=$(abspath $(KIT_DECKS))/extra.log \
	  > $(KIT_DECKS)/extra.out 2>&1 || { tail -20 $(KIT_DECKS)/extra.out; exit 1; }
	python3 scripts/drc_summary.py $(KIT_DECKS)/extra.lyrdb

# The stricter antenna deck is written from the kit's at run time, never kept in the repository.
kit-antenna: $(KIT_DECKS_GDS_DEP)
	@mkdir -p $(KIT_DECKS)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $(KIT_DRC)/rule_decks/antenna.drc \
	  > $(KIT_DECKS)/antenna_strict.drc
	@cmp -s $(KIT_DRC)/rule_decks/antenna.drc $(KIT_DECKS)/antenna_strict.drc \
	  && { echo "kit-antenna: the kit's deck did not change under the edit"; exit 2; } || true
	$(PINNED) klayout -b -r $(KIT_DECKS)/antenna_strict.drc -rd input=$(abspath $(KIT_DECKS_GDS)) -rd topcell=copper_dme \
	  -rd report=$(abspath $(KIT_DECKS))/antenna.lyrdb -rd log=$(abspath $(KIT_DECKS))/antenna.log \
	  > $(KIT_DECKS)/antenna.out 2>&1 || { tail -20 $(KIT_DECKS)/antenna.out; exit 1; }
	python3 scripts/drc_summary.py $(KIT_DECKS)/antenna.lyrdb

# Named rules of the extra deck, run alone: scripts/kit_rule_slice.py writes a copy of the kit's deck that derives
# only the layers those rules need. KIT_TILE, in um, runs the copy flat in tiles of that size with 25 um borders,
# for rules whose derived layers take hours in the kit's deep mode; tiles can add items at their boundaries.
# KIT_MODE names the kit's run mode (deep or flat); it is flat when KIT_TILE is set, deep otherwise.
# KIT_RULES_NAME names the report, so that several groups can run side by side. Every layer operation is logged
# with its time and memory, since a run can take hours.
KIT_RULES ?=
KIT_RULES_NAME ?= rules
KIT_TILE ?=
KIT_THREADS ?= 4
KIT_MODE ?= $(if $(KIT_TILE),flat,deep)
KIT_RULES_DECK = $(KIT_DECKS)/extra_$(KIT_RULES_NAME).drc
kit-extra-rules: $(KIT_DECKS_GDS_DEP)
	@test -n "$(KIT_RULES)" || { echo "kit-extra-rules: name the rules in KIT_RULES"; exit 2; }
	@case "$(KIT_MODE)" in deep|flat) ;; *) echo "kit-extra-rules: KIT_MODE is deep or flat"; exit 2;; esac
	@test -z "$(KIT_TILE)" -o "$(KIT_MODE)" = flat || { echo "kit-extra-rules: tiles run in flat mode"; exit 2; }
	@mkdir -p $(KIT_DECKS)
	python3 scripts/kit_rule_slice.py $(KIT_DRC)/rule_decks/sg13g2_maximal.drc $(KIT_RULES_DECK) $(KIT_RULES)
	sed -i 's/^setup_run_mode(\$$run_mode)$$/&\n$$stdout.sync = true\nverbose(true)$(if $(KIT_TILE),\ntiles($(KIT_TILE).um)\ntile_borders(25.um))/' \
	  $(KIT_RULES_DECK) && grep -q '^verbose(true)$$' $(KIT_RULES_DECK)
	$(PINNED) klayout -b -r $(KIT_RULES_DECK) $(subst run_mode=deep,run_mode=$(KIT_MODE),$(KIT_DRC_SWITCHES)) \
	  -rd threads=$(KIT_THREADS) -rd density=false -rd tables=sg13g2_maximal \
	  -rd report=$(abspath $(KIT_DECKS))/extra_$(KIT_RULES_NAME).lyrdb -rd log=$(abspath $(KIT_DECKS))/extra_$(KIT_RULES_NAME).log \
	  > $(KIT_DECKS)/extra_$(KIT_RULES_NAME).out 2>&1 || { tail -20 $(KIT_DECKS)/extra_$(KIT_RULES_NAME).out; exit 1; }
	python3 scripts/drc_summary.py --rules "$(KIT_RULES)" $(KIT_DECKS)/extra_$(KIT_RULES_NAME).lyrdb

# The kit's SRAM macros alone. Sign-off takes them as the kit's black boxes (their pins, and spacing and shorts to
# their metal), and the extra rules above read them inside the block's GDS. These run the kit's main DRC rules
# (density aside) and its LVS on each macro's own GDS from the kit, against the kit's netlist of the macro. The
# LVS compares a copy of that netlist written by scripts/kit_macro_cdl.py: the Metal1 resistor markers named
# lvsres there become res_metal1, as the kit's LVS extracts them; the macro's own cells take the GDS's names;
# and the cells named in KIT_MACRO_FLATTEN are renamed so that the LVS flattens them into their parents on both
# sides. KIT_MACRO_MODE is the kit's run mode, deep or flat. scripts/lvs_summary.py lists every circuit that did
# not match and fails on one, or on a database that is missing or holds no comparison (a run stopped by the
# time-out).
KIT_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LVS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs
KIT_MACRO_DIR = $(BUILD)/kit_macros
KIT_MACRO_TIMEOUT ?= 14400
KIT_MACRO_MODE ?= deep
KIT_MACRO_FLATTEN ?=
KIT_PYTHON ?= $(or $(PYTHON_EXE),python3)

kit-macros: kit-macros-drc kit-macros-lvs

kit-macros-drc: $(addprefix kit-macro-drc-,$(KIT_MACROS))
	python3 scripts/drc_summary.py $(foreach m,$(KIT_MACROS),$(KIT_MACRO_DIR)/drc_$(m)/$(m)_$(m)_main.lyrdb)

kit-macros-lvs: $(addprefix kit-macro-lvs-,$(KIT_MACROS))
	$(KIT_PYTHON) scripts/lvs_summary.py $(foreach m,$(KIT_MACROS),$(KIT_MACRO_DIR)/lvs_$(m)/$(m).lvsdb)

kit-macro-drc-%:
	@rm -rf $(KIT_MACRO_DIR)/drc_$* && mkdir -p $(KIT_MACRO_DIR)
	$(PINNED) timeout -k 30 -s KILL $(KIT_MACRO_TIMEOUT) python3 $(KIT_DRC)/run_drc.py --path=$(KIT_SRAM)/gds/$*.gds \
	  --topcell=$* --run_dir=$(KIT_MACRO_DIR)/drc_$* --disable_extra_rules --no_density \
	  > $(KIT_MACRO_DIR)/drc_$*.out 2>&1 || true

kit-macro-lvs-%:
	@case "$(KIT_MACRO_MODE)" in deep|flat) ;; *) echo "kit-macros: KIT_MACRO_MODE is deep or flat"; exit 2;; esac
	@rm -rf $(KIT_MACRO_DIR)/lvs_$* $(KIT_MACRO_DIR)/$*.cdl && mkdir -p $(KIT_MACRO_DIR)
	python3 scripts/kit_macro_cdl.py $(KIT_SRAM)/cdl/$*.cdl $(KIT_MACRO_DIR)/$*.cdl $(KIT_MACRO_FLATTEN)
	$(PINNED) timeout -k 30 -s KILL $(KIT_MACRO_TIMEOUT) python3 $(KIT_LVS)/run_lvs.py --layout=$(KIT_SRAM)/gds/$*.gds \
	  --netlist=$(abspath $(KIT_MACRO_DIR))/$*.cdl --topcell=$* --run_dir=$(KIT_MACRO_DIR)/lvs_$* --run_mode=$(KIT_MACRO_MODE) \
	  > $(KIT_MACRO_DIR)/lvs_$*.out 2>&1 || true

kit-decks: kit-density kit-extra kit-antenna
