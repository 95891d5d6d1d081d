# fraser-roi build: synthesis and layout of roi_partition and the top fraser_roi

include tools/tools.mk

LEVELS = roi_partition fraser_roi

.PHONY: all synth floorplan pdn place early check views-roi_partition
.PHONY: scan cts grt route eco finish views gds signoff

all: place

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
views: views-roi_partition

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

# Floorplan and scan targets of each placed level
check: place
	python3 scripts/check_floorplan.py roi_partition $(BUILD)/roi_partition/place.def
	python3 scripts/check_floorplan.py fraser_roi $(BUILD)/fraser_roi/place.def

early: $(foreach level,$(LEVELS),early-$(level))
early-fraser_roi: views-roi_partition

# Whole sign-off, partition first, since the top reads its run
signoff: signoff-roi_partition signoff-fraser_roi
signoff-roi_partition: gds-roi_partition views-roi_partition
signoff-fraser_roi: gds-fraser_roi signoff-roi_partition
signoff-%:
	$(SIGNOFF) run signoff/$*.toml --out $(BUILD)/signoff/$*
