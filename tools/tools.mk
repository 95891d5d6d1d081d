# Tool calls for synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck).
# Every stage redoes only when the content of its inputs changes: a stage depends on a .sig file
# that holds the SHA-256 of its inputs and is rewritten only when one of them differs.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

BUILD ?= build
export FLOW_BUILD := $(BUILD)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_THREADS ?= 4
MAP_DEPTH ?= 12

# The partition's slow timing view, which the top's synthesis and layout read
PARTITION_VIEW = $(BUILD)/roi_partition/roi_partition_slow.lib
PARTITION_LIBS = $(PARTITION_VIEW) $(BUILD)/roi_partition/roi_partition_fast.lib

.PHONY: FORCE
FORCE:

# $(call content_sig,SIG,INPUTS)
define content_sig
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Synthesis
COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
PARTITION_RTL = $(sort $(wildcard rtl/partition/*.sv))
TOP_RTL = $(sort $(wildcard rtl/top/*.sv))

# $(call synthesize,LEVEL,CLOCK,UNCERTAINTY,FILES,BLACKBOXES,PARAMETERS,BLOCK_LIBS[,FOLDER])
# FOLDER, by default LEVEL, is the folder under $(BUILD) for the results.
define synthesize
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(or $(8),$(1)) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CLOCK=$(2) SYNTH_UNCERTAINTY=$(3) SYNTH_FILES="$(4)" SYNTH_BLACKBOX="$(5)" \
	SYNTH_PARAMETERS="$(6)" SYNTH_INCLUDE="" SYNTH_BLOCK_LIBS="$(7)" \
	SYNTH_SDC=constraints/$(1)/func_a.sdc \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$(or $(8),$(1))/synth.log 2>&1 || (tail -20 $(BUILD)/$(or $(8),$(1))/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/$(or $(8),$(1))/synth.log || true
endef

$(BUILD)/roi_partition/synth.sig: FORCE
	$(call content_sig,$@,$(COMMON_RTL) $(PARTITION_RTL) tools/synth.tcl constraints/roi_partition/func_a.sdc)

$(BUILD)/roi_partition/synth.v: $(BUILD)/roi_partition/synth.sig
	$(call synthesize,roi_partition,clk,0.25,$(COMMON_RTL) $(PARTITION_RTL),,)

$(BUILD)/fraser_roi/synth.sig: $(PARTITION_VIEW) FORCE
	$(call content_sig,$@,$(COMMON_RTL) $(TOP_RTL) rtl/partition/roi_partition.sv $(PARTITION_VIEW) tools/synth.tcl constraints/fraser_roi/func_a.sdc)
	@echo "MAP_DEPTH=$(MAP_DEPTH)" | cmp -s - $@.depth || echo "MAP_DEPTH=$(MAP_DEPTH)" > $@.depth

$(BUILD)/fraser_roi/synth.v: $(BUILD)/fraser_roi/synth.sig $(BUILD)/fraser_roi/synth.sig.depth
	$(call synthesize,fraser_roi,clk_a,0.25,$(COMMON_RTL) $(TOP_RTL) rtl/partition/roi_partition.sv,roi_partition,MAP_DEPTH=$(MAP_DEPTH),$(PARTITION_VIEW))

$(BUILD)/fraser_roi/synth.sig.depth: $(BUILD)/fraser_roi/synth.sig

# Layout stages
# The placed-design check, the picture script and the mode slack script are no inputs of any stage.
FLOW_COMMON = $(sort $(filter-out flow/common/placed_checks.tcl flow/common/picture.tcl flow/common/mode_slack.tcl,$(wildcard flow/common/*.tcl)))

# $(call layout_stage,LEVEL,STAGE[,FLOW]); the stage's wall time goes to STAGE.time. FLOW names the
# released level whose stage scripts a respin level runs, with the respin's settings (FLOW_LEVEL).
# The old database goes first, so that a stage that fails leaves none behind for the next one, and
# a failure ends the recipe (and the sig is dropped, so that make runs the stage again).
define layout_stage
	@echo "$(if $(3),FLOW_LEVEL=$(1) )$(LAYPNR) -exit flow/$(or $(3),$(1))/$(2).tcl"
	@mkdir -p $(BUILD)/$(1); rm -f $(BUILD)/$(1)/$(2).def; \
	start=$$(date +%s.%N); \
	if ! $(if $(3),FLOW_LEVEL=$(1) )$(LAYPNR) -exit flow/$(or $(3),$(1))/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1; then \
	    tail -20 $(BUILD)/$(1)/$(2).log; rm -f $(BUILD)/$(1)/$(2).sig; exit 1; \
	fi; \
	test -s $(BUILD)/$(1)/$(2).def || { echo "$(2) of $(1) wrote no database"; rm -f $(BUILD)/$(1)/$(2).sig; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f s\n", end - start }' > $(BUILD)/$(1)/$(2).time
endef

# $(call stage_rules,LEVEL,STAGE,INPUTS)
define stage_rules
$(BUILD)/$(1)/$(2).sig: $(3) FORCE
	$$(call content_sig,$$@,$(3) $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(wildcard flow/stages/$(2).tcl) constraints/$(1)/func_a.sdc)

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).sig
	$$(call layout_stage,$(1),$(2))
endef

$(eval $(call stage_rules,roi_partition,floorplan,$(BUILD)/roi_partition/synth.v flow/roi_partition/pins.tcl))
$(eval $(call stage_rules,roi_partition,pdn,$(BUILD)/roi_partition/floorplan.def))
$(eval $(call stage_rules,roi_partition,place,$(BUILD)/roi_partition/pdn.def))
$(eval $(call stage_rules,roi_partition,scan,$(BUILD)/roi_partition/place.def))
$(eval $(call stage_rules,roi_partition,cts,$(BUILD)/roi_partition/scan.def))
$(eval $(call stage_rules,roi_partition,grt,$(BUILD)/roi_partition/cts.def))
$(eval $(call stage_rules,roi_partition,route,$(BUILD)/roi_partition/grt.def))
$(eval $(call stage_rules,roi_partition,eco,$(BUILD)/roi_partition/route.def))
$(eval $(call stage_rules,roi_partition,finish,$(BUILD)/roi_partition/eco.def))

# Hand-off views of the partition: abstract and one Liberty view a corner. They come from the routed
# block; VIEW_STAGE=place gives views of the placed block, for the top's first floorplan.
VIEW_STAGE ?= finish
export VIEW_STAGE
PARTITION_SOURCE = $(BUILD)/roi_partition/$(VIEW_STAGE).def

$(BUILD)/roi_partition/view.sig: $(PARTITION_SOURCE) FORCE
	$(call content_sig,$@,$(PARTITION_SOURCE) $(FLOW_COMMON) flow/roi_partition/setup.tcl flow/roi_partition/view.tcl flow/roi_partition/abstract.tcl constraints/roi_partition/func_a.sdc)

$(BUILD)/roi_partition/roi_partition.lef: $(BUILD)/roi_partition/view.sig
	$(LAYPNR) -exit flow/roi_partition/abstract.tcl > $(BUILD)/roi_partition/abstract.log 2>&1 || (tail -20 $(BUILD)/roi_partition/abstract.log; exit 1)

$(BUILD)/roi_partition/roi_partition_%.lib: $(BUILD)/roi_partition/view.sig
	VIEW_CORNER=$* $(LAYPNR) -exit flow/roi_partition/view.tcl > $(BUILD)/roi_partition/view_$*.log 2>&1 || (tail -20 $(BUILD)/roi_partition/view_$*.log; exit 1)

views-roi_partition: $(BUILD)/roi_partition/roi_partition.lef $(foreach corner,slow typ fast,$(BUILD)/roi_partition/roi_partition_$(corner).lib)

$(eval $(call stage_rules,fraser_roi,floorplan,$(BUILD)/fraser_roi/synth.v $(BUILD)/roi_partition/roi_partition.lef $(PARTITION_VIEW)))
$(eval $(call stage_rules,fraser_roi,pdn,$(BUILD)/fraser_roi/floorplan.def))
$(eval $(call stage_rules,fraser_roi,place,$(BUILD)/fraser_roi/pdn.def))
$(eval $(call stage_rules,fraser_roi,scan,$(BUILD)/fraser_roi/place.def))
$(eval $(call stage_rules,fraser_roi,cts,$(BUILD)/fraser_roi/scan.def $(PARTITION_LIBS)))
$(eval $(call stage_rules,fraser_roi,grt,$(BUILD)/fraser_roi/cts.def))
$(eval $(call stage_rules,fraser_roi,balance,$(BUILD)/fraser_roi/grt.def constraints/fraser_roi/scan_shift.sdc))
$(eval $(call stage_rules,fraser_roi,route,$(BUILD)/fraser_roi/balance.def))
$(eval $(call stage_rules,fraser_roi,eco,$(BUILD)/fraser_roi/route.def))
$(eval $(call stage_rules,fraser_roi,finish,$(BUILD)/fraser_roi/eco.def))

# Hand-off views of the top: abstract and one Liberty view a corner, from the routed block
TOP_VIEW_INPUTS = $(BUILD)/fraser_roi/finish.def $(BUILD)/roi_partition/roi_partition.lef \
	$(foreach corner,slow typ fast,$(BUILD)/roi_partition/roi_partition_$(corner).lib)

$(BUILD)/fraser_roi/view.sig: $(TOP_VIEW_INPUTS) FORCE
	$(call content_sig,$@,$(TOP_VIEW_INPUTS) $(FLOW_COMMON) flow/fraser_roi/setup.tcl flow/fraser_roi/view.tcl flow/fraser_roi/abstract.tcl constraints/fraser_roi/func_a.sdc)

$(BUILD)/fraser_roi/fraser_roi.lef: $(BUILD)/fraser_roi/view.sig
	$(LAYPNR) -exit flow/fraser_roi/abstract.tcl > $(BUILD)/fraser_roi/abstract.log 2>&1 || (tail -20 $(BUILD)/fraser_roi/abstract.log; exit 1)

$(BUILD)/fraser_roi/fraser_roi_%.lib: $(BUILD)/fraser_roi/view.sig
	VIEW_CORNER=$* $(LAYPNR) -exit flow/fraser_roi/view.tcl > $(BUILD)/fraser_roi/view_$*.log 2>&1 || (tail -20 $(BUILD)/fraser_roi/view_$*.log; exit 1)

views-fraser_roi: $(BUILD)/fraser_roi/fraser_roi.lef $(foreach corner,slow typ fast,$(BUILD)/fraser_roi/fraser_roi_$(corner).lib)

# Early sign-off of each level's constraints on its placed layout
early-%: $(BUILD)/%/place.def
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def --out $(BUILD)/$*/early

# Constraint, macro and supply checks of each placed level
.PHONY: placed-checks
placed-checks: $(foreach level,roi_partition fraser_roi,placed-checks-$(level))
placed-checks-%: $(BUILD)/%/place.def
	@mkdir -p $(BUILD)/$*/checks
	CHECK_LEVEL=$* CHECK_OUT=$(BUILD)/$*/checks $(LAYPNR) -exit flow/common/placed_checks.tcl > $(BUILD)/$*/checks/placed.log 2>&1 \
	|| (grep -A 12 '^FAIL' $(BUILD)/$*/checks/placed.log; exit 1)
	@tail -1 $(BUILD)/$*/checks/placed.log

# Equivalence of the placed partition with its RTL, scan flops included
.PHONY: equiv equiv-roi_partition
equiv: equiv-roi_partition
equiv-roi_partition: $(BUILD)/roi_partition/place.def
	GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) BUILD=$(BUILD) EQUIV_DIR=$(BUILD)/equiv/roi_partition \
	tools/equiv.sh roi_partition $< $(COMMON_RTL) $(PARTITION_RTL)

# Release 2.0: the respin's partition RTL against release 1.1's. The respin's sources (LP_EQUIV_SRC) are
# synthesized and the netlist is proved equal to release 1.1's RTL from a reset of two cycles.
# LP_EQUIV_FOLDER, under $(BUILD), holds the netlist and the proof.
LP_EQUIV_SRC ?= $(BUILD)/lp/src
LP_EQUIV_FOLDER ?= equiv/lp_rtl
.PHONY: equiv-lp-rtl
equiv-lp-rtl: lp-sources
	@mkdir -p $(BUILD)/$(LP_EQUIV_FOLDER)
	$(call synthesize,roi_partition,clk,0.25,$(addprefix $(LP_EQUIV_SRC)/,$(COMMON_RTL) $(PARTITION_RTL)),,,,$(LP_EQUIV_FOLDER))
	GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) BUILD=$(BUILD) EQUIV_DIR=$(BUILD)/$(LP_EQUIV_FOLDER)/check \
	EQUIV_STAGES=$(BUILD)/$(LP_EQUIV_FOLDER)/stages EQUIV_RESET=rst_n=0 \
	tools/equiv.sh roi_partition $(BUILD)/$(LP_EQUIV_FOLDER)/synth.v $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(PARTITION_RTL))

# Four-state simulation: no control output unknown after reset
.PHONY: xcheck
xcheck:
	BUILD=$(BUILD) tools/xcheck.sh

# Hand-off sessions of each level, for make handoff
include tools/handoff.mk

# Release 1.1: the channel-mask ECO on the released top, from the patched sources in ECO_SRC (the
# Makefile applies eco/*.patch there and writes the edit list)
ECO_SRC = $(BUILD)/eco/src
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(TOP_RTL) rtl/partition/roi_partition.sv)

$(BUILD)/fraser_roi_eco/synth.sig: $(ECO_SRC)/applied.sig $(PARTITION_VIEW) FORCE
	$(call content_sig,$@,$(ECO_TOP_RTL) $(PARTITION_VIEW) tools/synth.tcl constraints/fraser_roi/func_a.sdc)

$(BUILD)/fraser_roi_eco/synth.v: $(BUILD)/fraser_roi_eco/synth.sig
	$(call synthesize,fraser_roi,clk_a,0.25,$(ECO_TOP_RTL),roi_partition,MAP_DEPTH=$(MAP_DEPTH),$(PARTITION_VIEW),fraser_roi_eco)

# ECO stages on the released top's final layout: patch (cones, places, clock leaves, scan), route,
# eco (repair against sign-off's extraction and cell views), shift (hold in scan shift) and finish
ECO_FLOW = $(FLOW_COMMON) flow/fraser_roi/setup.tcl flow/fraser_roi_eco/setup.tcl constraints/fraser_roi/func_a.sdc

# $(call eco_stage_rules,STAGE,INPUTS)
define eco_stage_rules
$(BUILD)/fraser_roi_eco/$(1).sig: $(2) FORCE
	$$(call content_sig,$$@,$(2) $(ECO_FLOW) flow/fraser_roi_eco/$(1).tcl)

$(BUILD)/fraser_roi_eco/$(1).def: $(BUILD)/fraser_roi_eco/$(1).sig
	$$(call layout_stage,fraser_roi_eco,$(1))
endef

$(eval $(call eco_stage_rules,patch,$(BUILD)/fraser_roi/final.def $(BUILD)/fraser_roi_eco/edits.tsv $(PARTITION_LIBS) $(BUILD)/roi_partition/roi_partition.lef))
$(eval $(call eco_stage_rules,route,$(BUILD)/fraser_roi_eco/patch.def))
$(eval $(call eco_stage_rules,eco,$(BUILD)/fraser_roi_eco/route.def))
$(eval $(call eco_stage_rules,shift,$(BUILD)/fraser_roi_eco/eco.def constraints/fraser_roi/scan_shift.sdc $(BUILD)/roi_partition/roi_partition_typ.lib))
$(eval $(call eco_stage_rules,finish,$(BUILD)/fraser_roi_eco/shift.def))

# Release 2.0: the respin levels, synthesized from $(LP_SRC) and laid out by the released levels'
# stage scripts with the respin's settings (flow/LEVEL_lp/setup.tcl)
LP_SRC = $(BUILD)/lp/src
LP_COMMON_RTL = $(addprefix $(LP_SRC)/,$(COMMON_RTL))
LP_PARTITION_RTL = $(LP_COMMON_RTL) $(addprefix $(LP_SRC)/,$(PARTITION_RTL))
LP_TOP_RTL = $(LP_COMMON_RTL) $(addprefix $(LP_SRC)/,$(TOP_RTL) rtl/partition/roi_partition.sv)
LP_PARTITION_VIEW = $(BUILD)/roi_partition_lp/roi_partition_lp_slow.lib
LP_PARTITION_LIBS = $(LP_PARTITION_VIEW) $(BUILD)/roi_partition_lp/roi_partition_lp_fast.lib
LP_PARTITION_LEF = $(BUILD)/roi_partition_lp/roi_partition_lp.lef

$(BUILD)/roi_partition_lp/synth.sig: $(LP_SRC)/applied.sig FORCE
	$(call content_sig,$@,$(LP_PARTITION_RTL) tools/synth.tcl constraints/roi_partition/func_a.sdc)

$(BUILD)/roi_partition_lp/synth.v: $(BUILD)/roi_partition_lp/synth.sig
	$(call synthesize,roi_partition,clk,0.25,$(LP_PARTITION_RTL),,,,roi_partition_lp)

$(BUILD)/fraser_roi_lp/synth.sig: $(LP_SRC)/applied.sig $(LP_PARTITION_VIEW) FORCE
	$(call content_sig,$@,$(LP_TOP_RTL) $(LP_PARTITION_VIEW) tools/synth.tcl constraints/fraser_roi/func_a.sdc)

$(BUILD)/fraser_roi_lp/synth.v: $(BUILD)/fraser_roi_lp/synth.sig
	$(call synthesize,fraser_roi,clk_a,0.25,$(LP_TOP_RTL),roi_partition,MAP_DEPTH=$(MAP_DEPTH),$(LP_PARTITION_VIEW),fraser_roi_lp)

# $(call lp_stage_rules,LEVEL,STAGE,INPUTS): LEVEL is the released level
define lp_stage_rules
$(BUILD)/$(1)_lp/$(2).sig: $(3) FORCE
	$$(call content_sig,$$@,$(3) $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)_lp/setup.tcl flow/$(1)/$(2).tcl $(wildcard flow/stages/$(2).tcl) constraints/$(1)/func_a.sdc)

$(BUILD)/$(1)_lp/$(2).def: $(BUILD)/$(1)_lp/$(2).sig
	$$(call layout_stage,$(1)_lp,$(2),$(1))
endef

$(eval $(call lp_stage_rules,roi_partition,floorplan,$(BUILD)/roi_partition_lp/synth.v flow/roi_partition/pins.tcl))
$(eval $(call lp_stage_rules,roi_partition,pdn,$(BUILD)/roi_partition_lp/floorplan.def))
$(eval $(call lp_stage_rules,roi_partition,place,$(BUILD)/roi_partition_lp/pdn.def))
$(eval $(call lp_stage_rules,roi_partition,scan,$(BUILD)/roi_partition_lp/place.def))
$(eval $(call lp_stage_rules,roi_partition,cts,$(BUILD)/roi_partition_lp/scan.def))
$(eval $(call lp_stage_rules,roi_partition,grt,$(BUILD)/roi_partition_lp/cts.def))
$(eval $(call lp_stage_rules,roi_partition,route,$(BUILD)/roi_partition_lp/grt.def))
$(eval $(call lp_stage_rules,roi_partition,eco,$(BUILD)/roi_partition_lp/route.def))
$(eval $(call lp_stage_rules,roi_partition,finish,$(BUILD)/roi_partition_lp/eco.def))

# Views of the respin partition, from its routed block, or from the stage that VIEW_STAGE names
LP_PARTITION_SOURCE = $(BUILD)/roi_partition_lp/$(VIEW_STAGE).def

$(BUILD)/roi_partition_lp/view.sig: $(LP_PARTITION_SOURCE) FORCE
	$(call content_sig,$@,$(LP_PARTITION_SOURCE) $(FLOW_COMMON) flow/roi_partition/setup.tcl flow/roi_partition_lp/setup.tcl flow/roi_partition/view.tcl flow/roi_partition/abstract.tcl constraints/roi_partition/func_a.sdc)

$(LP_PARTITION_LEF): $(BUILD)/roi_partition_lp/view.sig
	FLOW_LEVEL=roi_partition_lp $(LAYPNR) -exit flow/roi_partition/abstract.tcl > $(BUILD)/roi_partition_lp/abstract.log 2>&1 || (tail -20 $(BUILD)/roi_partition_lp/abstract.log; exit 1)

$(BUILD)/roi_partition_lp/roi_partition_lp_%.lib: $(BUILD)/roi_partition_lp/view.sig
	VIEW_CORNER=$* FLOW_LEVEL=roi_partition_lp $(LAYPNR) -exit flow/roi_partition/view.tcl > $(BUILD)/roi_partition_lp/view_$*.log 2>&1 || (tail -20 $(BUILD)/roi_partition_lp/view_$*.log; exit 1)

.PHONY: views-roi_partition_lp views-fraser_roi_lp
views-roi_partition_lp: $(LP_PARTITION_LEF) $(foreach corner,slow typ fast,$(BUILD)/roi_partition_lp/roi_partition_lp_$(corner).lib)

$(eval $(call lp_stage_rules,fraser_roi,floorplan,$(BUILD)/fraser_roi_lp/synth.v $(LP_PARTITION_LEF) $(LP_PARTITION_VIEW)))
$(eval $(call lp_stage_rules,fraser_roi,pdn,$(BUILD)/fraser_roi_lp/floorplan.def))
$(eval $(call lp_stage_rules,fraser_roi,place,$(BUILD)/fraser_roi_lp/pdn.def))
$(eval $(call lp_stage_rules,fraser_roi,scan,$(BUILD)/fraser_roi_lp/place.def))
$(eval $(call lp_stage_rules,fraser_roi,cts,$(BUILD)/fraser_roi_lp/scan.def $(LP_PARTITION_LIBS)))
$(eval $(call lp_stage_rules,fraser_roi,grt,$(BUILD)/fraser_roi_lp/cts.def))
$(eval $(call lp_stage_rules,fraser_roi,balance,$(BUILD)/fraser_roi_lp/grt.def constraints/fraser_roi/scan_shift.sdc))
$(eval $(call lp_stage_rules,fraser_roi,route,$(BUILD)/fraser_roi_lp/balance.def))
$(eval $(call lp_stage_rules,fraser_roi,eco,$(BUILD)/fraser_roi_lp/route.def))
$(eval $(call lp_stage_rules,fraser_roi,finish,$(BUILD)/fraser_roi_lp/eco.def))

# Views of the respin top, from its routed block with the respin partition's views
LP_TOP_VIEW_INPUTS = $(BUILD)/fraser_roi_lp/finish.def $(LP_PARTITION_LEF) \
	$(foreach corner,slow typ fast,$(BUILD)/roi_partition_lp/roi_partition_lp_$(corner).lib)

$(BUILD)/fraser_roi_lp/view.sig: $(LP_TOP_VIEW_INPUTS) FORCE
	$(call content_sig,$@,$(LP_TOP_VIEW_INPUTS) $(FLOW_COMMON) flow/fraser_roi/setup.tcl flow/fraser_roi_lp/setup.tcl flow/fraser_roi/view.tcl flow/fraser_roi/abstract.tcl constraints/fraser_roi/func_a.sdc)

$(BUILD)/fraser_roi_lp/fraser_roi_lp.lef: $(BUILD)/fraser_roi_lp/view.sig
	FLOW_LEVEL=fraser_roi_lp $(LAYPNR) -exit flow/fraser_roi/abstract.tcl > $(BUILD)/fraser_roi_lp/abstract.log 2>&1 || (tail -20 $(BUILD)/fraser_roi_lp/abstract.log; exit 1)

$(BUILD)/fraser_roi_lp/fraser_roi_lp_%.lib: $(BUILD)/fraser_roi_lp/view.sig
	VIEW_CORNER=$* FLOW_LEVEL=fraser_roi_lp $(LAYPNR) -exit flow/fraser_roi/view.tcl > $(BUILD)/fraser_roi_lp/view_$*.log 2>&1 || (tail -20 $(BUILD)/fraser_roi_lp/view_$*.log; exit 1)

views-fraser_roi_lp: $(BUILD)/fraser_roi_lp/fraser_roi_lp.lef $(foreach corner,slow typ fast,$(BUILD)/fraser_roi_lp/fraser_roi_lp_$(corner).lib)

# The flow's own slack of every mode and corner on a respin level's final layout, for the run
# record's table against sign-off
SLACK_MODES = func_a func_b scan_shift
SLACK_CORNERS = slow typ fast
.PHONY: flow-slack
flow-slack: $(BUILD)/roi_partition_lp/flow_slack.tsv $(BUILD)/fraser_roi_lp/flow_slack.tsv

# $(call slack_rules,LEVEL,RELEASED_LEVEL,INPUTS)
define slack_rules
$(BUILD)/$(1)/flow_slack.tsv: $(BUILD)/$(1)/finish.def $(3) flow/common/mode_slack.tcl
	@rm -f $$@
	@for mode in $(SLACK_MODES); do for corner in $(SLACK_CORNERS); do \
	    FLOW_LEVEL=$(1) SLACK_FLOW=$(2) SLACK_MODE=$$$$mode SLACK_CORNER=$$$$corner \
	    $(LAYPNR) -exit flow/common/mode_slack.tcl > $(BUILD)/$(1)/slack_$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/slack_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(SLACK_MODES),$(foreach corner,$(SLACK_CORNERS),$(BUILD)/$(1)/slack_$(mode)_$(corner).tsv)) > $$@
endef
$(eval $(call slack_rules,roi_partition_lp,roi_partition,))
$(eval $(call slack_rules,fraser_roi_lp,fraser_roi,$(foreach corner,slow typ fast,$(BUILD)/roi_partition_lp/roi_partition_lp_$(corner).lib)))

# Constraint, macro and supply checks of each placed respin level, with the released level's
# settings, then its own, and the released level's constraints
.PHONY: placed-checks-lp placed-checks-roi_partition_lp placed-checks-fraser_roi_lp
placed-checks-lp: placed-checks-roi_partition_lp placed-checks-fraser_roi_lp
placed-checks-roi_partition_lp placed-checks-fraser_roi_lp: placed-checks-%_lp: $(BUILD)/%_lp/place.def
	@mkdir -p $(BUILD)/$*_lp/checks
	CHECK_LEVEL=$* FLOW_LEVEL=$*_lp CHECK_CONSTRAINTS=constraints/$* CHECK_OUT=$(BUILD)/$*_lp/checks \
	$(LAYPNR) -exit flow/common/placed_checks.tcl > $(BUILD)/$*_lp/checks/placed.log 2>&1 \
	|| (grep -A 12 '^FAIL' $(BUILD)/$*_lp/checks/placed.log; exit 1)
	@tail -1 $(BUILD)/$*_lp/checks/placed.log

# Equivalence of the placed respin partition with release 2.0's partition RTL. Its module keeps the
# released name, so the synthesis stages that serve as hints are named apart.
.PHONY: equiv-roi_partition_lp
equiv-roi_partition_lp: $(BUILD)/roi_partition_lp/place.def
	GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) BUILD=$(BUILD) EQUIV_DIR=$(BUILD)/equiv/roi_partition_lp \
	EQUIV_STAGES=$(BUILD)/roi_partition_lp/stages tools/equiv.sh roi_partition $< $(LP_PARTITION_RTL)

# Release 2.1: the repaired levels, synthesized from $(R21_SRC) and laid out by the released levels'
# stage scripts with release 2.0's settings and then the repair's (flow/LEVEL_r21/setup.tcl)
R21_SRC = $(BUILD)/r21/src
R21_COMMON_RTL = $(addprefix $(R21_SRC)/,$(COMMON_RTL))
R21_PARTITION_RTL = $(R21_COMMON_RTL) $(addprefix $(R21_SRC)/,$(PARTITION_RTL))
R21_TOP_RTL = $(R21_COMMON_RTL) $(addprefix $(R21_SRC)/,$(TOP_RTL) rtl/partition/roi_partition.sv)
R21_PARTITION_VIEW = $(BUILD)/roi_partition_r21/roi_partition_r21_slow.lib
R21_PARTITION_LIBS = $(R21_PARTITION_VIEW) $(BUILD)/roi_partition_r21/roi_partition_r21_fast.lib
R21_PARTITION_LEF = $(BUILD)/roi_partition_r21/roi_partition_r21.lef

$(BUILD)/roi_partition_r21/synth.sig: $(R21_SRC)/applied.sig FORCE
	$(call content_sig,$@,$(R21_PARTITION_RTL) tools/synth.tcl constraints/roi_partition/func_a.sdc)

$(BUILD)/roi_partition_r21/synth.v: $(BUILD)/roi_partition_r21/synth.sig
	$(call synthesize,roi_partition,clk,0.25,$(R21_PARTITION_RTL),,,,roi_partition_r21)

$(BUILD)/fraser_roi_r21/synth.sig: $(R21_SRC)/applied.sig $(R21_PARTITION_VIEW) FORCE
	$(call content_sig,$@,$(R21_TOP_RTL) $(R21_PARTITION_VIEW) tools/synth.tcl constraints/fraser_roi/func_a.sdc)

$(BUILD)/fraser_roi_r21/synth.v: $(BUILD)/fraser_roi_r21/synth.sig
	$(call synthesize,fraser_roi,clk_a,0.25,$(R21_TOP_RTL),roi_partition,MAP_DEPTH=$(MAP_DEPTH),$(R21_PARTITION_VIEW),fraser_roi_r21)

# $(call r21_stage_rules,LEVEL,STAGE,INPUTS): LEVEL is the released level
define r21_stage_rules
$(BUILD)/$(1)_r21/$(2).sig: $(3) FORCE
	$$(call content_sig,$$@,$(3) $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)_lp/setup.tcl flow/$(1)_r21/setup.tcl flow/$(1)/$(2).tcl $(wildcard flow/stages/$(2).tcl) constraints/$(1)_r21/func_a.sdc)

$(BUILD)/$(1)_r21/$(2).def: $(BUILD)/$(1)_r21/$(2).sig
	$$(call layout_stage,$(1)_r21,$(2),$(1))
endef

$(eval $(call r21_stage_rules,roi_partition,floorplan,$(BUILD)/roi_partition_r21/synth.v flow/roi_partition/pins.tcl))
$(eval $(call r21_stage_rules,roi_partition,pdn,$(BUILD)/roi_partition_r21/floorplan.def))
$(eval $(call r21_stage_rules,roi_partition,place,$(BUILD)/roi_partition_r21/pdn.def))
$(eval $(call r21_stage_rules,roi_partition,scan,$(BUILD)/roi_partition_r21/place.def))
$(eval $(call r21_stage_rules,roi_partition,cts,$(BUILD)/roi_partition_r21/scan.def))
$(eval $(call r21_stage_rules,roi_partition,grt,$(BUILD)/roi_partition_r21/cts.def))
$(eval $(call r21_stage_rules,roi_partition,route,$(BUILD)/roi_partition_r21/grt.def))
$(eval $(call r21_stage_rules,roi_partition,eco,$(BUILD)/roi_partition_r21/route.def))
$(eval $(call r21_stage_rules,roi_partition,finish,$(BUILD)/roi_partition_r21/eco.def))

# Views of the repaired partition, from its routed block, or from the stage that VIEW_STAGE names
R21_PARTITION_SOURCE = $(BUILD)/roi_partition_r21/$(VIEW_STAGE).def

$(BUILD)/roi_partition_r21/view.sig: $(R21_PARTITION_SOURCE) FORCE
	$(call content_sig,$@,$(R21_PARTITION_SOURCE) $(FLOW_COMMON) flow/roi_partition/setup.tcl flow/roi_partition_lp/setup.tcl flow/roi_partition_r21/setup.tcl flow/roi_partition/view.tcl flow/roi_partition/abstract.tcl constraints/roi_partition_r21/func_a.sdc)

$(R21_PARTITION_LEF): $(BUILD)/roi_partition_r21/view.sig
	FLOW_LEVEL=roi_partition_r21 $(LAYPNR) -exit flow/roi_partition/abstract.tcl > $(BUILD)/roi_partition_r21/abstract.log 2>&1 || (tail -20 $(BUILD)/roi_partition_r21/abstract.log; exit 1)

$(BUILD)/roi_partition_r21/roi_partition_r21_%.lib: $(BUILD)/roi_partition_r21/view.sig
	VIEW_CORNER=$* FLOW_LEVEL=roi_partition_r21 $(LAYPNR) -exit flow/roi_partition/view.tcl > $(BUILD)/roi_partition_r21/view_$*.log 2>&1 || (tail -20 $(BUILD)/roi_partition_r21/view_$*.log; exit 1)

.PHONY: views-roi_partition_r21 views-fraser_roi_r21
views-roi_partition_r21: $(R21_PARTITION_LEF) $(foreach corner,slow typ fast,$(BUILD)/roi_partition_r21/roi_partition_r21_$(corner).lib)

$(eval $(call r21_stage_rules,fraser_roi,floorplan,$(BUILD)/fraser_roi_r21/synth.v $(R21_PARTITION_LEF) $(R21_PARTITION_VIEW)))
$(eval $(call r21_stage_rules,fraser_roi,pdn,$(BUILD)/fraser_roi_r21/floorplan.def))
$(eval $(call r21_stage_rules,fraser_roi,place,$(BUILD)/fraser_roi_r21/pdn.def))
$(eval $(call r21_stage_rules,fraser_roi,scan,$(BUILD)/fraser_roi_r21/place.def))
$(eval $(call r21_stage_rules,fraser_roi,cts,$(BUILD)/fraser_roi_r21/scan.def $(R21_PARTITION_LIBS)))
$(eval $(call r21_stage_rules,fraser_roi,grt,$(BUILD)/fraser_roi_r21/cts.def))
$(eval $(call r21_stage_rules,fraser_roi,balance,$(BUILD)/fraser_roi_r21/grt.def constraints/fraser_roi_r21/scan_shift.sdc))
$(eval $(call r21_stage_rules,fraser_roi,route,$(BUILD)/fraser_roi_r21/balance.def))
$(eval $(call r21_stage_rules,fraser_roi,eco,$(BUILD)/fraser_roi_r21/route.def))
$(eval $(call r21_stage_rules,fraser_roi,finish,$(BUILD)/fraser_roi_r21/eco.def))

# Views of the repaired top, from its routed block with the repaired partition's views
R21_TOP_VIEW_INPUTS = $(BUILD)/fraser_roi_r21/finish.def $(R21_PARTITION_LEF) \
	$(foreach corner,slow typ fast,$(BUILD)/roi_partition_r21/roi_partition_r21_$(corner).lib)

$(BUILD)/fraser_roi_r21/view.sig: $(R21_TOP_VIEW_INPUTS) FORCE
	$(call content_sig,$@,$(R21_TOP_VIEW_INPUTS) $(FLOW_COMMON) flow/fraser_roi/setup.tcl flow/fraser_roi_lp/setup.tcl flow/fraser_roi_r21/setup.tcl flow/fraser_roi/view.tcl flow/fraser_roi/abstract.tcl constraints/fraser_roi_r21/func_a.sdc)

$(BUILD)/fraser_roi_r21/fraser_roi_r21.lef: $(BUILD)/fraser_roi_r21/view.sig
	FLOW_LEVEL=fraser_roi_r21 $(LAYPNR) -exit flow/fraser_roi/abstract.tcl > $(BUILD)/fraser_roi_r21/abstract.log 2>&1 || (tail -20 $(BUILD)/fraser_roi_r21/abstract.log; exit 1)

$(BUILD)/fraser_roi_r21/fraser_roi_r21_%.lib: $(BUILD)/fraser_roi_r21/view.sig
	VIEW_CORNER=$* FLOW_LEVEL=fraser_roi_r21 $(LAYPNR) -exit flow/fraser_roi/view.tcl > $(BUILD)/fraser_roi_r21/view_$*.log 2>&1 || (tail -20 $(BUILD)/fraser_roi_r21/view_$*.log; exit 1)

views-fraser_roi_r21: $(BUILD)/fraser_roi_r21/fraser_roi_r21.lef $(foreach corner,slow typ fast,$(BUILD)/fraser_roi_r21/fraser_roi_r21_$(corner).lib)

.PHONY: flow-slack-r21
flow-slack-r21: $(BUILD)/roi_partition_r21/flow_slack.tsv $(BUILD)/fraser_roi_r21/flow_slack.tsv
$(eval $(call slack_rules,roi_partition_r21,roi_partition,))
$(eval $(call slack_rules,fraser_roi_r21,fraser_roi,$(foreach corner,slow typ fast,$(BUILD)/roi_partition_r21/roi_partition_r21_$(corner).lib)))

# Constraint, macro and supply checks of each placed repaired level, with its own constraints
.PHONY: placed-checks-r21 placed-checks-roi_partition_r21 placed-checks-fraser_roi_r21
placed-checks-r21: placed-checks-roi_partition_r21 placed-checks-fraser_roi_r21
placed-checks-roi_partition_r21 placed-checks-fraser_roi_r21: placed-checks-%_r21: $(BUILD)/%_r21/place.def
	@mkdir -p $(BUILD)/$*_r21/checks
	CHECK_LEVEL=$* FLOW_LEVEL=$*_r21 CHECK_CONSTRAINTS=constraints/$*_r21 CHECK_OUT=$(BUILD)/$*_r21/checks \
	$(LAYPNR) -exit flow/common/placed_checks.tcl > $(BUILD)/$*_r21/checks/placed.log 2>&1 \
	|| (grep -A 12 '^FAIL' $(BUILD)/$*_r21/checks/placed.log; exit 1)
	@tail -1 $(BUILD)/$*_r21/checks/placed.log

# Equivalence of the placed repaired partition with its RTL
.PHONY: equiv-roi_partition_r21
equiv-roi_partition_r21: $(BUILD)/roi_partition_r21/place.def
	GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) BUILD=$(BUILD) EQUIV_DIR=$(BUILD)/equiv/roi_partition_r21 \
	EQUIV_STAGES=$(BUILD)/roi_partition_r21/stages tools/equiv.sh roi_partition $< $(R21_PARTITION_RTL)
