# Hand-off sessions in laypnr: abstract and supply-connected netlist of each level, and its Liberty
# view of every mode and corner, from the final layout and the hand-off SPEF of that corner. The
# top's sessions read the partition's hand-off views of the same mode and corner.

HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func_a func_b scan_shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_FLOW = $(FLOW_COMMON) flow/handoff/setup.tcl
SIGNOFF_SDC = /opt/signoff/sdc.tcl

HANDOFF_BLOCK_LEFS_roi_partition =
HANDOFF_BLOCK_LEFS_fraser_roi = $(HANDOFF)/roi_partition/roi_partition.lef
HANDOFF_BLOCK_LIBS_roi_partition =
HANDOFF_BLOCK_LIBS_fraser_roi = $(HANDOFF)/roi_partition/roi_partition_$(1)_$(2).lib
HANDOFF_BLOCK_LEFS_fraser_roi_eco = $(HANDOFF_BLOCK_LEFS_fraser_roi)
HANDOFF_BLOCK_LIBS_fraser_roi_eco = $(HANDOFF)/roi_partition/roi_partition_$(1)_$(2).lib
HANDOFF_BLOCK_LEFS_roi_partition_lp =
HANDOFF_BLOCK_LEFS_fraser_roi_lp = $(HANDOFF)/roi_partition_lp/roi_partition_lp.lef
HANDOFF_BLOCK_LIBS_roi_partition_lp =
HANDOFF_BLOCK_LIBS_fraser_roi_lp = $(HANDOFF)/roi_partition_lp/roi_partition_lp_$(1)_$(2).lib
HANDOFF_BLOCK_LEFS_roi_partition_r21 =
HANDOFF_BLOCK_LEFS_fraser_roi_r21 = $(HANDOFF)/roi_partition_r21/roi_partition_r21.lef
HANDOFF_BLOCK_LIBS_roi_partition_r21 =
HANDOFF_BLOCK_LIBS_fraser_roi_r21 = $(HANDOFF)/roi_partition_r21/roi_partition_r21_$(1)_$(2).lib

# The partition set that a top's sessions read
HANDOFF_PARTITION_fraser_roi = roi_partition
HANDOFF_PARTITION_fraser_roi_eco = roi_partition
HANDOFF_PARTITION_fraser_roi_lp = roi_partition_lp
HANDOFF_PARTITION_fraser_roi_r21 = roi_partition_r21

# Settings files of each level, in order: a release 2.0 level's come after its release's. A
# release 2.1 level's own file reads release 2.0's again, which sets the same values.
HANDOFF_SETTINGS_roi_partition = flow/roi_partition/setup.tcl
HANDOFF_SETTINGS_fraser_roi = flow/fraser_roi/setup.tcl
HANDOFF_SETTINGS_fraser_roi_eco = flow/fraser_roi_eco/setup.tcl
HANDOFF_SETTINGS_roi_partition_lp = flow/roi_partition/setup.tcl flow/roi_partition_lp/setup.tcl
HANDOFF_SETTINGS_fraser_roi_lp = flow/fraser_roi/setup.tcl flow/fraser_roi_lp/setup.tcl
HANDOFF_SETTINGS_roi_partition_r21 = flow/roi_partition/setup.tcl flow/roi_partition_lp/setup.tcl flow/roi_partition_r21/setup.tcl
HANDOFF_SETTINGS_fraser_roi_r21 = flow/fraser_roi/setup.tcl flow/fraser_roi_lp/setup.tcl flow/fraser_roi_r21/setup.tcl

# Constraints of each level's modes: the ECO top and release 2.0 keep the released levels', and
# release 2.1 has its own
HANDOFF_CONSTRAINTS_roi_partition = constraints/roi_partition
HANDOFF_CONSTRAINTS_fraser_roi = constraints/fraser_roi
HANDOFF_CONSTRAINTS_fraser_roi_eco = constraints/fraser_roi
HANDOFF_CONSTRAINTS_roi_partition_lp = constraints/roi_partition
HANDOFF_CONSTRAINTS_fraser_roi_lp = constraints/fraser_roi
HANDOFF_CONSTRAINTS_roi_partition_r21 = constraints/roi_partition_r21
HANDOFF_CONSTRAINTS_fraser_roi_r21 = constraints/fraser_roi_r21
HANDOFF_LEVELS = roi_partition fraser_roi fraser_roi_eco roi_partition_lp fraser_roi_lp roi_partition_r21 fraser_roi_r21

# $(call handoff_session,LEVEL,SCRIPT,LOG,OUTPUTS,VARIABLES,TOOL)
# The old outputs go first, and a session that fails drops its sig too, so that make runs it again.
define handoff_session
	@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/handoff
	@rm -f $(4)
	@echo "$(6) -exit flow/handoff/$(2).tcl ($(1) $(5))"
	@if ! HANDOFF_LEVEL=$(1) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS_$(1)) HANDOFF_CELL_LIBERTY=$(HANDOFF_CELL_LIBERTY) \
	    HANDOFF_PARTITION="$(HANDOFF_PARTITION_$(1))" HANDOFF_SETTINGS="$(HANDOFF_SETTINGS_$(1))" \
	    $(5) $(6) -exit flow/handoff/$(2).tcl > $(BUILD)/$(1)/handoff/$(3).log 2>&1; then \
	    tail -20 $(BUILD)/$(1)/handoff/$(3).log; rm -f $< $(4); exit 1; \
	fi
	@for file in $(4); do test -s $$file || { echo "$(2).tcl wrote no $$file"; rm -f $<; exit 1; }; done
endef

# $(call handoff_layout_rules,LEVEL)
define handoff_layout_rules
$(BUILD)/$(1)/handoff/layout.sig: $(BUILD)/$(1)/finish.def $(HANDOFF_BLOCK_LEFS_$(1)) FORCE
	$$(call content_sig,$$@,$(BUILD)/$(1)/final.def $(HANDOFF_BLOCK_LEFS_$(1)) $(HANDOFF_FLOW) $(HANDOFF_SETTINGS_$(1)) flow/handoff/layout.tcl)

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pg.v &: $(BUILD)/$(1)/handoff/layout.sig
	$$(call handoff_session,$(1),layout,layout,$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pg.v,,$(LAYPNR))
endef

# $(call handoff_view_rules,LEVEL,MODE,CORNER)
define handoff_view_rules
$(1)_$(2)_$(3)_INPUTS = $(BUILD)/$(1)/final.def $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF_CONSTRAINTS_$(1))/$(2).sdc \
	$(HANDOFF_BLOCK_LEFS_$(1)) $(call HANDOFF_BLOCK_LIBS_$(1),$(2),$(3)) $(HANDOFF_FLOW) $(HANDOFF_SETTINGS_$(1))

$(BUILD)/$(1)/handoff/view_$(2)_$(3).sig: $(BUILD)/$(1)/finish.def $(HANDOFF)/$(1)/$(1)_$(3).spef \
		$(HANDOFF_BLOCK_LEFS_$(1)) $(call HANDOFF_BLOCK_LIBS_$(1),$(2),$(3)) FORCE
	$$(call content_sig,$$@,$$($(1)_$(2)_$(3)_INPUTS) $(SIGNOFF_SDC) flow/handoff/view.tcl)

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: $(BUILD)/$(1)/handoff/view_$(2)_$(3).sig
	$$(call handoff_session,$(1),view,view_$(2)_$(3),$$@,HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3),$(LAYPNR))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_layout_rules,$(level))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rules,$(level),$(mode),$(corner))))))
