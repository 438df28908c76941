include tools/tools.mk

BUILD ?= build/copper_dme
RESULTS := $(abspath $(BUILD))
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/copper_dme_func.sdc constraints/copper_dme_shift.sdc
SDC_FLOW := constraints/copper_dme_func.sdc
SIGNOFF := signoff/copper_dme.toml

# Synthesis and the layout's repair each work to a period of their own. Repair works to the base period and
# leaves the raise to 7.52 ns to the ECO rounds; synthesis stays at 7.52 ns, because its netlists for 7.8125 ns
# could not be proved equal to the RTL.
SYNTH_PERIOD_NS ?= 7.52
REPAIR_PERIOD_NS ?= 7.8125

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export THREADS

.PHONY: all synth floorplan scan pdn gplace stitch place equiv early check-floorplan survivors ci signoff clean FORCE
.DELETE_ON_ERROR:

all: handoff eco-handoff

# STAMPS
# A stage runs again only when the content of its inputs or its settings changes: each stage depends on a
# stamp that holds one hash of its inputs, and the stamp is rewritten only when that hash differs.
STAMP_SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS) repair=$(REPAIR_PERIOD_NS)
SYNTH_SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS) synth=$(SYNTH_PERIOD_NS)

# $(call content_stamp,STAMP,INPUTS[,SETTINGS])
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(or $(3),$(STAMP_SETTINGS))"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

LAYOUT_ENV = RESULTS=$(RESULTS) NETLIST=$(RESULTS)/synth.v SDC_FILE=$(abspath $(SDC_FLOW)) \
             CLK_PERIOD_NS=$(REPAIR_PERIOD_NS)

# SYNTHESIS
SYNTH_INPUTS = $(RTL) $(SDC_FLOW) tools/synth.tcl

$(BUILD)/stamps/synth: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) $(call synthesize,$(RESULTS),$(SDC_FLOW),$(RTL)) > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst" $(BUILD)/logs/synth.log

synth: $(BUILD)/synth.v

# LAYOUT STAGES
# $(call layout_stage,NAME,SCRIPT,INPUT)
define layout_stage
$(BUILD)/stamps/$(1): $(3) flow/$(2).tcl flow/common.tcl $(SDC) FORCE
	$$(call content_stamp,$$@,$(3) flow/$(2).tcl flow/common.tcl $(SDC))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs
	$(LAYOUT_ENV) $$(call layout,flow/$(2).tcl,$(BUILD)/logs/$(1).log) \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,2_1_scan,scan_swap,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,2_2_pdn,pdn,$(BUILD)/2_1_scan.odb))
$(eval $(call layout_stage,3_1_gplace,global_place,$(BUILD)/2_2_pdn.odb))
$(eval $(call layout_stage,3_2_stitch,scan_stitch,$(BUILD)/3_1_gplace.odb))
$(eval $(call layout_stage,3_3_place,place,$(BUILD)/3_2_stitch.odb))

floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_1_scan.odb
pdn: $(BUILD)/2_2_pdn.odb
gplace: $(BUILD)/3_1_gplace.odb
stitch: $(BUILD)/3_2_stitch.odb
place: $(BUILD)/3_3_place.odb

include flow/backend.mk
include eco/eco.mk

# CHECKS
# Equivalence with scan held off, in two proofs: the synthesized netlist against the RTL, then the placed
# netlist against the synthesized one. One proof from the RTL to the placed netlist did not end in 20 minutes,
# because repair rebuilds the multipliers that synthesis's stages describe.
$(BUILD)/stamps/equiv_synth: $(BUILD)/synth.v FORCE
	$(call content_stamp,$@,$(BUILD)/synth.v $(RTL) tools/equiv.sh)

$(BUILD)/equiv_synth/pass: $(BUILD)/stamps/equiv_synth
	@mkdir -p $(BUILD)/logs
	$(call equivalence_rtl,$(BUILD)/equiv_synth,$(RESULTS)/synth.v,$(RESULTS)/stages,$(abspath $(RTL))) \
	  > $(BUILD)/logs/equiv_synth.log 2>&1 || { tail -20 $(BUILD)/logs/equiv_synth.log; exit 1; }
	@tail -1 $(BUILD)/logs/equiv_synth.log
	@touch $@

$(BUILD)/stamps/equiv_place: $(BUILD)/3_3_place.odb FORCE
	$(call content_stamp,$@,$(BUILD)/3_3_place.v $(BUILD)/synth.v tools/equiv.sh)

$(BUILD)/equiv_place/pass: $(BUILD)/stamps/equiv_place
	@mkdir -p $(BUILD)/logs
	$(call equivalence_netlist,$(BUILD)/equiv_place,$(RESULTS)/3_3_place.v,$(RESULTS)/synth.v) \
	  > $(BUILD)/logs/equiv_place.log 2>&1 || { tail -20 $(BUILD)/logs/equiv_place.log; exit 1; }
	@tail -1 $(BUILD)/logs/equiv_place.log
	@touch $@

equiv: $(BUILD)/equiv_synth/pass $(BUILD)/equiv_place/pass

early: $(BUILD)/3_3_place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/3_3_place.def

check-floorplan: $(BUILD)/3_3_place.odb
	FLOORPLAN_DEF=$(BUILD)/1_floorplan.def PLACED_DEF=$(BUILD)/3_3_place.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep -v INFO $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -v INFO $(BUILD)/logs/check_floorplan.log

# SURVIVING MUTANTS
# The bench runs with a monitor that fails if any of the five surviving mutants' differences would be stored
# or read, then once more with one condition inverted, which must fail.
survivors:
	tests/survivors/run.sh $(abspath $(BUILD))/survivors
	tests/survivors/run.sh --self-test $(abspath $(BUILD))/survivors_self_test

ci: place equiv early check-floorplan

# SIGN-OFF
# The routed base with its views, the project's own checks of what sign-off does not measure, then sign-off.
signoff: finish check-floorplan check-clocks check-reset-arcs scan-sim xcheck survivors
	signoff run $(SIGNOFF)
	$(MAKE) eco-signoff

clean:
	rm -rf $(BUILD)
