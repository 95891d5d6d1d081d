# fraser-roi build: synthesis and layout of roi_partition and the top fraser_roi

include tools/tools.mk

LEVELS = roi_partition fraser_roi

.PHONY: all synth floorplan pdn place early check views-roi_partition
.PHONY: cts route finish views signoff

all: place

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn: $(foreach level,$(LEVELS),pdn-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

define level_targets
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.def
pdn-$(1): $(BUILD)/$(1)/pdn.def
place-$(1): $(BUILD)/$(1)/place.def
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# Floorplan and scan targets of each placed level
check: place
	python3 scripts/check_floorplan.py roi_partition $(BUILD)/roi_partition/place.def
	python3 scripts/check_floorplan.py fraser_roi $(BUILD)/fraser_roi/place.def

early: $(foreach level,$(LEVELS),early-$(level))
early-fraser_roi: views-roi_partition

# Later stages
cts route finish views signoff:
	@echo "$@: not in the flow yet" >&2
	@exit 1
