# fraser-roi build: synthesis and layout of roi_partition and the top fraser_roi

# make alone builds both levels to GDS with their views, the channel-mask ECO of the top (release
# 1.1), the low-power respin of both levels (release 2.0), the repaired levels (release 2.1) and
# the hand-off sets. The include below defines a target first, which would otherwise be the default.
.DEFAULT_GOAL := all

include tools/tools.mk

LEVELS = roi_partition fraser_roi

.PHONY: all synth floorplan pdn place early check views-roi_partition views-fraser_roi
.PHONY: scan cts grt route eco finish views gds pictures signoff

all: gds views eco-layout lp r21 handoff

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn: $(foreach level,$(LEVELS),pdn-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

scan: $(foreach level,$(LEVELS),scan-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
grt: $(foreach level,$(LEVELS),grt-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
eco: $(foreach level,$(LEVELS),eco-$(level))
finish: $(foreach level,$(LEVELS),finish-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
views: views-roi_partition views-fraser_roi

define level_targets
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) scan-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1) signoff-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.def
pdn-$(1): $(BUILD)/$(1)/pdn.def
place-$(1): $(BUILD)/$(1)/place.def
scan-$(1): $(BUILD)/$(1)/scan.def
cts-$(1): $(BUILD)/$(1)/cts.def
grt-$(1): $(BUILD)/$(1)/grt.def
route-$(1): $(BUILD)/$(1)/route.def
eco-$(1): $(BUILD)/$(1)/eco.def
finish-$(1): $(BUILD)/$(1)/finish.def
gds-$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# GDS of each level: the routed DEF streamed out with the kit's layer map, and the layouts of the
# standard cells, SRAMs and partition merged in, by KLayout. Each cell comes from its own layout
# once; the SRAM layouts name bit-cell kit cells they do not draw, which may stay empty.
PYTHON_EXE ?= python3
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
GDS_EMPTY = RM_IHPSG13_2P_BITKIT_16x2_.*
roi_partition_GDS_LEFS = $(GDS_LEFS) $(foreach m,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lef/$(m).lef)
roi_partition_GDS_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/gds/$(m).gds)
fraser_roi_GDS_LEFS = $(GDS_LEFS) $(BUILD)/roi_partition/roi_partition.lef
fraser_roi_GDS_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(BUILD)/roi_partition/final.gds

define gds_rules
$(BUILD)/$(1)/gds.sig: $(BUILD)/$(1)/finish.def $$($(1)_GDS_CELLS) $$($(1)_GDS_LEFS) FORCE
	$$(call content_sig,$$@,$(BUILD)/$(1)/final.def $$($(1)_GDS_LEFS) $$($(1)_GDS_CELLS) scripts/gds_merge.py)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sig
	$(PYTHON_EXE) scripts/gds_merge.py --lyt $(PLATFORM)/sg13g2.lyt $$(foreach f,$$($(1)_GDS_LEFS),--lef $$(f)) \
	  --def $(BUILD)/$(1)/final.def $$(foreach f,$$($(1)_GDS_CELLS),--gds $$(f)) --allow-empty '$(GDS_EMPTY)' \
	  --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || (grep -v '^Warning: No mapping' $(BUILD)/$(1)/gds.log | tail -20; exit 1)
	@grep '^gds_merge: [0-9]' $(BUILD)/$(1)/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Hand-off set of each level in $(HANDOFF)/LEVEL, from the final layout: GDS, abstract, netlists,
# SPEF of each corner, and Liberty and SDC of every mode and corner, with a manifest. HANDOFF_RUN
# names the run in the manifest.
.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.tsv)
HANDOFF_RUN ?= $(abspath $(BUILD))

# The cell Liberty that sign-off reads, and with it every hand-off session (flow/handoff/setup.tcl)
# and the manifest
HANDOFF_CELL_LIBERTY = $(PLATFORM)/lib

# Sign-off's parasitic corners: the nominal extraction with every capacitance scaled by 1.12 at
# slow and 0.88 at fast, and resistance nominal at all three
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ = 1.0
SPEF_SCALE_fast = 0.88

define handoff_rules
$(1)_HANDOFF_FILES = $(1).gds $(1).lef $(1).v $(1).pg.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib $(1)_$(mode)_$(corner).sdc))

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/finish.def
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

# Extraction by OpenROAD, as at sign-off
$(BUILD)/$(1)/handoff/extract.sig: $(BUILD)/$(1)/finish.def $(HANDOFF_BLOCK_LEFS_$(1)) FORCE
	$$(call content_sig,$$@,$(BUILD)/$(1)/final.def $(HANDOFF_BLOCK_LEFS_$(1)) $(HANDOFF_FLOW) $(HANDOFF_SETTINGS_$(1)) flow/handoff/parasitics.tcl)

$(BUILD)/$(1)/handoff/nominal.spef: $(BUILD)/$(1)/handoff/extract.sig
	$$(call handoff_session,$(1),parasitics,parasitics,$$@,,$$(OPENROAD) -no_splash)

$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/handoff/nominal.spef scripts/spef_corner.py
	@mkdir -p $$(@D)
	python3 scripts/spef_corner.py $$< $$@ --corner $$* --scale $$(SPEF_SCALE_$$*)

$(HANDOFF)/$(1)/MANIFEST.tsv: $$(addprefix $(HANDOFF)/$(1)/,$$($(1)_HANDOFF_FILES)) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF)/$(1) $$($(1)_HANDOFF_FILES) --run '$(HANDOFF_RUN)' --layout $(BUILD)/$(1)/final.def \
	  --cell-liberty $(HANDOFF_CELL_LIBERTY)
endef

# $(call handoff_sdc_rules,LEVEL,MODE,CORNER)
define handoff_sdc_rules
$(BUILD)/$(1)/handoff/arrival_$(2)_$(3).sig: $(BUILD)/$(1)/finish.def $(HANDOFF)/$(1)/$(1)_$(3).spef \
		$(HANDOFF_BLOCK_LEFS_$(1)) $(call HANDOFF_BLOCK_LIBS_$(1),$(2),$(3)) FORCE
	$$(call content_sig,$$@,$$($(1)_$(2)_$(3)_INPUTS) $(SIGNOFF_SDC) flow/handoff/arrival.tcl)

# Clock arrival by OpenROAD with sign-off's own views, so that the budgets count from the
# register that sign-off counts from
$(BUILD)/$(1)/handoff/arrival_$(2)_$(3).tsv: $(BUILD)/$(1)/handoff/arrival_$(2)_$(3).sig
	$$(call handoff_session,$(1),arrival,arrival_$(2)_$(3),$$@,HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3),$$(OPENROAD) -no_splash)

# A level may add lines for a plain timer to the hand-off SDC alone (constraints/LEVEL/handoff/MODE.sdc)
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_CONSTRAINTS_$(1))/$(2).sdc $(BUILD)/$(1)/handoff/arrival_$(2)_$(3).tsv scripts/handoff_sdc.py \
		$(wildcard $(HANDOFF_CONSTRAINTS_$(1))/handoff/$(2).sdc)
	python3 scripts/handoff_sdc.py $(HANDOFF_CONSTRAINTS_$(1))/$(2).sdc $(BUILD)/$(1)/handoff/arrival_$(2)_$(3).tsv $$@ --corner $(3) \
	  $(addprefix --add ,$(wildcard $(HANDOFF_CONSTRAINTS_$(1))/handoff/$(2).sdc))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# Each level's set in plain timing sessions, held to its sign-off run's figures. A top needs its
# partition's set and run too.
HANDOFF_TIMING_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_TIMING_SETS = $(sort $(foreach level,$(HANDOFF_TIMING_LEVELS),$(level) $(HANDOFF_PARTITION_$(level))))
.PHONY: handoff-timing
handoff-timing: $(foreach level,$(HANDOFF_TIMING_SETS),$(HANDOFF)/$(level)/MANIFEST.tsv)
	python3 scripts/handoff_timing.py --set $(HANDOFF) --signoff $(SIGNOFF_RUN) --out $(BUILD)/handoff_timing \
	  $(addprefix --level ,$(HANDOFF_TIMING_LEVELS))

# Hand-off SPEF against the SPEF of a sign-off run of the same layout, net by net
SIGNOFF_RUN ?= $(BUILD)/signoff
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
.PHONY: handoff-compare
handoff-compare: handoff
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),python3 scripts/spef_compare.py \
	  $(HANDOFF)/$(level)/$(level)_$(corner).spef $(SIGNOFF_RUN)/$(level)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef &&)) true

# Release 1.1: the channel-mask ECO on the released top. The RTL, bench and model changes are
# patches in eco/, applied to a copy of the released sources in $(ECO_SRC); rtl/ stays at release 1.0.

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE = design.json $(COMMON_RTL) $(PARTITION_RTL) $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/cells/*.v model/*.py sim/*.v))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied.sig
$(BUILD)/eco/sources.sig: FORCE
	$(call content_sig,$@,$(ECO_BASE) $(ECO_PATCHES))

$(ECO_SRC)/applied.sig: $(BUILD)/eco/sources.sig
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model sim design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

# The edit list: the patched registers' cones against the released layout's netlist
ECO_CELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef
ECO_CELL_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$(BUILD)/fraser_roi_eco/edits.tsv: $(BUILD)/fraser_roi_eco/synth.v $(BUILD)/fraser_roi/finish.def eco/changed_registers.txt \
		scripts/eco_cones.py scripts/eco_netlist.py
	python3 scripts/eco_cones.py --new $< --layout $(BUILD)/fraser_roi/final.v --lef $(ECO_CELL_LEF) \
	  --lef $(BUILD)/roi_partition/roi_partition.lef --liberty $(ECO_CELL_LIB) --macro roi_partition \
	  --changed eco/changed_registers.txt --inserted-port 'scan_out*' --edits $@ --report $(BUILD)/fraser_roi_eco/cones.tsv

# The ECO top's GDS: its final layout with the cells' and the released partition's layouts
fraser_roi_eco_GDS_LEFS = $(fraser_roi_GDS_LEFS)
fraser_roi_eco_GDS_CELLS = $(fraser_roi_GDS_CELLS)
$(eval $(call gds_rules,fraser_roi_eco))

.PHONY: eco-layout eco-frozen-list eco-frozen-check
eco-layout: $(BUILD)/fraser_roi_eco/final.gds

# The ECO sign-off's list of removed start cells, committed; the check fails when the layout's differs
eco-frozen-list: $(BUILD)/fraser_roi_eco/finish.def
	python3 scripts/eco_frozen.py $(BUILD)/fraser_roi_eco/patch_cells.tsv signoff/fraser_roi_eco.frozen.toml
eco-frozen-check: $(BUILD)/fraser_roi_eco/finish.def
	python3 scripts/eco_frozen.py $(BUILD)/fraser_roi_eco/patch_cells.tsv signoff/fraser_roi_eco.frozen.toml --check

# Floorplan and scan targets of each placed level, the respin levels held to the released ones'
.PHONY: check-roi_partition check-fraser_roi check-lp check-roi_partition_lp check-fraser_roi_lp
check: check-roi_partition check-fraser_roi
check-lp: check-roi_partition_lp check-fraser_roi_lp
# Static pattern rules, since make gives a phony target no recipe from a plain pattern rule
$(foreach level,$(LEVELS) roi_partition_lp fraser_roi_lp,check-$(level)): check-%: $(BUILD)/%/place.def
	python3 scripts/check_floorplan.py $* --build $(BUILD)

early: $(foreach level,$(LEVELS),early-$(level))
early-fraser_roi: views-roi_partition

# Layout pictures for the documents, drawn by OpenROAD and cut down to a small palette
OPENROAD ?= openroad
pictures: doc/images/roi_partition.png doc/images/fraser_roi.png doc/images/fraser_roi_eco.png doc/images/fraser_roi_lp.png \
	doc/images/fraser_roi_r21.png
doc/images/%.png: $(BUILD)/%/finish.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=$* PICTURE_WIDTH=1200 PICTURE_FILE=$(BUILD)/$*/picture.png \
	$(OPENROAD) -exit flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || (tail -20 $(BUILD)/$*/picture.log; exit 1)
	convert $(BUILD)/$*/picture.png -resize 640x -colors 64 PNG8:$@

# The ECO top's logic band, with the ECO's cells in colour
doc/images/fraser_roi_eco.png: $(BUILD)/fraser_roi_eco/finish.def $(BUILD)/fraser_roi/finish.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $(BUILD)/fraser_roi_eco/final.def $(BUILD)/fraser_roi/final.def $@ \
	  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --width 2000

# Our own checks of the final layouts, which sign-off does not make
STA ?= sta
.PHONY: own-checks scan-shift-roi_partition scan-shift-fraser_roi flat-timing clock-tree tm2-spacing
own-checks: scan-shift-roi_partition scan-shift-fraser_roi flat-timing clock-tree tm2-spacing xcheck
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: gds-%
	scripts/scan_shift.sh $*
scan-shift-fraser_roi: gds-roi_partition
flat-timing: gds
	$(STA) -no_splash -exit scripts/flat_timing.tcl
clock-tree: gds
	$(STA) -no_splash -exit scripts/clock_tree.tcl
tm2-spacing: gds-fraser_roi
	python3 scripts/tm2_spacing.py $(BUILD)/fraser_roi/final.def

# The same checks of the ECO top's final layout
.PHONY: own-checks-eco scan-shift-eco flat-timing-eco clock-tree-eco tm2-spacing-eco xcheck-eco
own-checks-eco: scan-shift-eco flat-timing-eco clock-tree-eco tm2-spacing-eco xcheck-eco
scan-shift-eco: eco-layout gds-roi_partition
	SHIFT_OUT=$(BUILD)/scan_shift_eco scripts/scan_shift.sh fraser_roi $(BUILD)/fraser_roi_eco/final.v
flat-timing-eco: eco-layout gds
	FLAT_TOP=fraser_roi_eco FLAT_OUT=$(BUILD)/flat_timing_eco $(STA) -no_splash -exit scripts/flat_timing.tcl
clock-tree-eco: eco-layout gds
	FLAT_TOP=fraser_roi_eco FLAT_OUT=$(BUILD)/clock_tree_eco $(STA) -no_splash -exit scripts/clock_tree.tcl
tm2-spacing-eco: eco-layout
	python3 scripts/tm2_spacing.py $(BUILD)/fraser_roi_eco/final.def
xcheck-eco: eco-sources
	XCHECK_ROOT=$(ECO_SRC) BUILD=$(BUILD)/eco tools/xcheck.sh

# The same checks of each respin release: its partition alone and its top with four of them, each
# level read with its release's constraints (constraints/LEVEL plus the suffix; release 2.0 has the
# released levels'). Their clock networks are held to a slew limit, which the released levels only
# report.
LP_CLOCK_SLEW_LIMIT = 0.4

# $(call respin_checks,RELEASE,SOURCES,CONSTRAINTS_SUFFIX)
define respin_checks
.PHONY: own-checks-$(1) scan-shift-roi_partition_$(1) scan-shift-fraser_roi_$(1) flat-timing-$(1) clock-tree-$(1)
.PHONY: clock-tree-roi_partition_$(1) tm2-spacing-$(1) xcheck-$(1)
own-checks-$(1): scan-shift-roi_partition_$(1) scan-shift-fraser_roi_$(1) flat-timing-$(1) clock-tree-$(1) \
	clock-tree-roi_partition_$(1) tm2-spacing-$(1) xcheck-$(1)
scan-shift-roi_partition_$(1): $(BUILD)/roi_partition_$(1)/final.gds
	SHIFT_OUT=$(BUILD)/scan_shift_$(1) scripts/scan_shift.sh roi_partition $(BUILD)/roi_partition_$(1)/final.v
scan-shift-fraser_roi_$(1): $(BUILD)/fraser_roi_$(1)/final.gds $(BUILD)/roi_partition_$(1)/final.gds
	SHIFT_OUT=$(BUILD)/scan_shift_$(1) SHIFT_PARTITION=$(BUILD)/roi_partition_$(1)/final.v \
	scripts/scan_shift.sh fraser_roi $(BUILD)/fraser_roi_$(1)/final.v
flat-timing-$(1): $(BUILD)/fraser_roi_$(1)/final.gds $(BUILD)/roi_partition_$(1)/final.gds
	FLAT_TOP=fraser_roi_$(1) FLAT_PARTITION=roi_partition_$(1) FLAT_SDC_DIR=constraints/fraser_roi$(3) \
	FLAT_OUT=$(BUILD)/flat_timing_$(1) $(STA) -no_splash -exit scripts/flat_timing.tcl
clock-tree-$(1): $(BUILD)/fraser_roi_$(1)/final.gds $(BUILD)/roi_partition_$(1)/final.gds
	FLAT_TOP=fraser_roi_$(1) FLAT_PARTITION=roi_partition_$(1) FLAT_SDC_DIR=constraints/fraser_roi$(3) \
	FLAT_OUT=$(BUILD)/clock_tree_$(1) CLOCK_SLEW_LIMIT=$(LP_CLOCK_SLEW_LIMIT) $(STA) -no_splash -exit scripts/clock_tree.tcl
clock-tree-roi_partition_$(1): $(BUILD)/roi_partition_$(1)/final.gds
	FLAT_TOP=fraser_roi_$(1) FLAT_PARTITION=roi_partition_$(1) FLAT_LEVEL=partition FLAT_SDC_DIR=constraints/roi_partition$(3) \
	FLAT_OUT=$(BUILD)/clock_tree_roi_partition_$(1) CLOCK_SLEW_LIMIT=$(LP_CLOCK_SLEW_LIMIT) $(STA) -no_splash -exit scripts/clock_tree.tcl
tm2-spacing-$(1): $(BUILD)/fraser_roi_$(1)/final.gds
	python3 scripts/tm2_spacing.py $(BUILD)/fraser_roi_$(1)/final.def
xcheck-$(1): $(1)-sources
	XCHECK_ROOT=$(2) XCHECK_DESIGN=$(1)/fraser_roi.json BUILD=$(BUILD)/$(1) tools/xcheck.sh
endef
$(eval $(call respin_checks,lp,$(LP_SRC),))
$(eval $(call respin_checks,r21,$(R21_SRC),_r21))

# Landing checks, the test command of the README
.PHONY: ci
ci:
	bash scripts/ci.sh

# Whole sign-off, then our own checks, SIGNOFF_JOBS runs side by side. The layouts and sources that
# the runs read are built first, one step at a time as make builds them. Each top's run waits for
# its partition's, since it reads that run, and is left out when the partition's run fails. Every
# other run goes on when one fails, so that one make signoff reports every miss.
SIGNOFF_JOBS ?= 2
SIGNOFF_LEVELS = roi_partition fraser_roi fraser_roi_eco roi_partition_lp fraser_roi_lp roi_partition_r21 fraser_roi_r21
SIGNOFF_INPUTS = gds views eco-layout eco-frozen-check eco-sources lp lp-partition lp-sources lp-reference \
	r21 r21-partition r21-sources r21-reference
signoff:
	status=0; \
	$(MAKE) $(SIGNOFF_INPUTS) || status=1; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=target SIGNOFF_WHOLE=1 $(addprefix signoff-,$(SIGNOFF_LEVELS)) || status=1; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=target own-checks own-checks-eco own-checks-lp own-checks-r21 || status=1; \
	exit $$status
ifdef SIGNOFF_WHOLE
signoff-fraser_roi signoff-fraser_roi_eco: | signoff-roi_partition
signoff-fraser_roi_lp: | signoff-roi_partition_lp
signoff-fraser_roi_r21: | signoff-roi_partition_r21
endif
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: gds-% views-%
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*
# The ECO top, whose configuration reads the partition's run like the released top's
.PHONY: signoff-fraser_roi_eco
signoff-fraser_roi_eco: eco-layout eco-frozen-check eco-sources views-roi_partition
	$(SIGNOFF) run signoff/fraser_roi_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fraser_roi_eco

# Release 2.0: the low-power respin of both levels. Its sources are release 1.1's patched sources
# with the power changes, whole replacement files in lp/rtl, copied over them in $(LP_SRC).
LP_FILES = $(sort $(shell find lp/rtl -type f -name '*.sv'))

.PHONY: lp-sources
lp-sources: $(LP_SRC)/applied.sig
$(BUILD)/lp/sources.sig: $(ECO_SRC)/applied.sig FORCE
	$(call content_sig,$@,$(ECO_SRC)/applied.sig $(LP_FILES))

$(LP_SRC)/applied.sig: $(BUILD)/lp/sources.sig
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/sim $(LP_SRC)/
	cp -r lp/rtl $(LP_SRC)/
	cp $< $@

# Reference copies for the comparison benches, every module renamed: release 1.1's partition and
# top for release 2.0's, and release 2.0's partition for release 2.1's
# $(call reference_rules,FOLDER,SUFFIX,SOURCES,FOLDERS)
define reference_rules
$(1)/copied.sig: $(3)/applied.sig scripts/reference_copy.py
	rm -rf $(1)
	python3 scripts/reference_copy.py --suffix $(2) --out $(1) \
	  --keep 'RM_IHPSG13_*' --keep 'sg13g2_*' $(addprefix $(3)/rtl/,$(4))
	cp $$< $$@
endef

LP_REFERENCE = $(BUILD)/lp/reference
.PHONY: lp-reference
lp-reference: $(LP_REFERENCE)/copied.sig
$(eval $(call reference_rules,$(LP_REFERENCE),_r11,$(ECO_SRC),common partition top))

# Release 2.0's top against release 1.1's, cycle by cycle on random inputs, four seeds. DUT_ROOT
# points the bench at another copy of release 2.0's sources, for a trial of a fault.
DUT_ROOT ?= $(LP_SRC)
.PHONY: compare-top
compare-top: lp-sources lp-reference
	DUT_ROOT=$(DUT_ROOT) REFERENCE_ROOT=$(LP_REFERENCE) BUILD_DIR=$(BUILD)/top_compare bash scripts/run_top_compare.sh

# The respin levels' GDS: each final layout with the cells', SRAMs' and respin partition's layouts
roi_partition_lp_GDS_LEFS = $(roi_partition_GDS_LEFS)
roi_partition_lp_GDS_CELLS = $(roi_partition_GDS_CELLS)
fraser_roi_lp_GDS_LEFS = $(GDS_LEFS) $(LP_PARTITION_LEF)
fraser_roi_lp_GDS_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(BUILD)/roi_partition_lp/final.gds
$(eval $(call gds_rules,roi_partition_lp))
$(eval $(call gds_rules,fraser_roi_lp))

.PHONY: lp lp-partition place-lp signoff-roi_partition_lp signoff-fraser_roi_lp
lp: $(BUILD)/fraser_roi_lp/final.gds views-fraser_roi_lp
lp-partition: $(BUILD)/roi_partition_lp/final.gds views-roi_partition_lp
place-lp: $(BUILD)/roi_partition_lp/place.def $(BUILD)/fraser_roi_lp/place.def

signoff-roi_partition_lp: lp-partition lp-sources lp-reference
	$(SIGNOFF) run signoff/roi_partition_lp.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/roi_partition_lp
# The respin top's power counts its partitions at their own sign-off run's figure
signoff-fraser_roi_lp: lp lp-sources lp-reference
	$(SIGNOFF) run signoff/fraser_roi_lp.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fraser_roi_lp

# Release 2.1: repairs of release 2.0's function. Its sources are release 2.0's with whole
# replacement files from r21/rtl, r21/tb and r21/model copied over them in $(R21_SRC).
R21_FILES = $(sort $(shell find r21/rtl r21/tb r21/model -type f))

.PHONY: r21-sources
r21-sources: $(R21_SRC)/applied.sig
$(BUILD)/r21/sources.sig: $(LP_SRC)/applied.sig FORCE
	$(call content_sig,$@,$(LP_SRC)/applied.sig $(R21_FILES))

$(R21_SRC)/applied.sig: $(BUILD)/r21/sources.sig
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/sim $(R21_SRC)/
	cp -r r21/rtl r21/tb r21/model $(R21_SRC)/
	cp $< $@

# Release 2.1 as its top was first signed off, before the map's relock repair: release 2.1's sources
# with the map of that commit, taken from the repository's history. make r21-released-check runs the
# repair bench's relock judgement run on it, which must fail. It needs the history, so CI leaves it out.
R21_RELEASED_COMMIT = 54e8caa
R21_RELEASED_SRC = $(BUILD)/r21/released
.PHONY: r21-released-sources r21-released-check
r21-released-sources: r21-sources
	rm -rf $(R21_RELEASED_SRC)
	mkdir -p $(R21_RELEASED_SRC)
	cp -r $(R21_SRC)/rtl $(R21_SRC)/sim $(R21_RELEASED_SRC)/
	git show $(R21_RELEASED_COMMIT):r21/rtl/top/coinc_map.sv > $(R21_RELEASED_SRC)/rtl/top/coinc_map.sv
r21-released-check: r21-released-sources
	RTL_ROOT=$(R21_RELEASED_SRC) EXPECT=fail TESTS=relock_judge BUILD_DIR=$(BUILD)/repair_bench_r21_released \
	  bash scripts/run_repair_bench.sh

R21_REFERENCE = $(BUILD)/r21/reference
.PHONY: r21-reference
r21-reference: $(R21_REFERENCE)/copied.sig
$(eval $(call reference_rules,$(R21_REFERENCE),_r20,$(LP_SRC),common partition))

# Release 2.1's expected outputs of the main bench's cases, from its model
.PHONY: r21-expected r21-expected-check
r21-expected: r21-sources
	python3 tests/cases/make_r21_expected.py $(R21_SRC)/model
r21-expected-check: r21-sources
	python3 tests/cases/make_r21_expected.py $(R21_SRC)/model --check

# The repaired levels' GDS: each final layout with the cells', SRAMs' and repaired partition's layouts
roi_partition_r21_GDS_LEFS = $(roi_partition_GDS_LEFS)
roi_partition_r21_GDS_CELLS = $(roi_partition_GDS_CELLS)
fraser_roi_r21_GDS_LEFS = $(GDS_LEFS) $(R21_PARTITION_LEF)
fraser_roi_r21_GDS_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(BUILD)/roi_partition_r21/final.gds
$(eval $(call gds_rules,roi_partition_r21))
$(eval $(call gds_rules,fraser_roi_r21))

.PHONY: r21 r21-partition place-r21 check-r21 signoff-roi_partition_r21 signoff-fraser_roi_r21
r21: $(BUILD)/fraser_roi_r21/final.gds views-fraser_roi_r21
r21-partition: $(BUILD)/roi_partition_r21/final.gds views-roi_partition_r21
place-r21: $(BUILD)/roi_partition_r21/place.def $(BUILD)/fraser_roi_r21/place.def
check-r21: check-roi_partition_r21 check-fraser_roi_r21
check-roi_partition_r21 check-fraser_roi_r21: check-%: $(BUILD)/%/place.def
	python3 scripts/check_floorplan.py $* --build $(BUILD)

signoff-roi_partition_r21: r21-partition r21-sources r21-reference
	$(SIGNOFF) run signoff/roi_partition_r21.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/roi_partition_r21
# The repaired top's power counts its partitions at their own sign-off run's figure
signoff-fraser_roi_r21: r21 r21-sources
	$(SIGNOFF) run signoff/fraser_roi_r21.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fraser_roi_r21
