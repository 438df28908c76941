# Back end after placement: clock trees, routing, final views and the project's own checks of the layout.
# Included by the Makefile after its placement stages; uses their stamps, environment and layout command.

.PHONY: cts route finish handoff check-clocks scan-sim xcheck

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

# SCAN SHIFT SIMULATION
# A pattern shifted through every chain of the final netlist, checked against the stitching report.
scan-sim: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/scan_sim
	tests/scan/run.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(RESULTS)/scan_sim

# FOUR-STATE RESET CHECK
xcheck:
	@mkdir -p $(BUILD)/xcheck
	tests/xcheck/run.sh $(abspath $(BUILD))/xcheck
