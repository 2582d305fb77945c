# the flow's KLayout deck on the whole die of each full-size variant, and its markers mapped to cells and nets
DRC_THREADS ?= 4
DRC_BLOCKS := cpu l2 cpu-drop
DRC_BASELINES := base $(foreach seed,$(FLOW_EXTRA_SEEDS),base-seed$(seed))
DRC_VARIANTS ?= $(DRC_BASELINES) $(NDFT_VARIANTS)
DRC_TOOL_STEPS := stitch reorder fixhold eco
DRC_MARKERS := $(FLOW_ROOT)/flow/scripts/drc_markers.py

# a tool branch pairs with the baseline of its placement seed
drc_baseline_of = $(patsubst ndft%,base%,$(1))

# $(call drc_variant,block,variant)
define drc_variant
.PHONY: $(1)-drc-$(2)
$(1)-drc-$(2): $(FLOW_WORK_$(1))/drc/$(2)/markers.json

$(FLOW_WORK_$(1))/drc/$(2)/6_drc.lyrdb: $(call flow_results,$(1),$(2))/6_final.gds $(FLOW_ROOT)/flow/scripts/drc_die.sh
	$(FLOW_ROOT)/flow/scripts/drc_die.sh $$< $$(@D) $(DRC_THREADS)

$(FLOW_WORK_$(1))/drc/$(2)/markers.json: $(FLOW_WORK_$(1))/drc/$(2)/6_drc.lyrdb $(DRC_MARKERS)
	openroad -python -no_splash -exit $(DRC_MARKERS) map --name $(2) --report $$< \
	  --odb $(call flow_results,$(1),$(2))/6_final.odb --out $$(@D) \
	  $(if $(filter ndft%,$(2)),$(foreach step,$(DRC_TOOL_STEPS),--changes $(call flow_results,$(1),$(2))/$(step)/changes.tcl))
endef

# $(call drc_block,block): every variant, then the comparison in the block's drc/compare.md
define drc_block
$(foreach variant,$(DRC_VARIANTS),$(call drc_variant,$(1),$(variant))$(flow_newline))

.PHONY: $(1)-drc
$(1)-drc: $(foreach variant,$(DRC_VARIANTS),$(FLOW_WORK_$(1))/drc/$(variant)/markers.json)
	$(FLOW_PYTHON) $(DRC_MARKERS) compare --out $(FLOW_WORK_$(1))/drc/compare.md \
	  $(foreach variant,$(DRC_VARIANTS),--summary $(variant)=$(FLOW_WORK_$(1))/drc/$(variant)/markers.json) \
	  $(foreach variant,$(filter $(DRC_BASELINES),$(DRC_VARIANTS)),--baseline $(variant)) \
	  $(foreach variant,$(filter ndft%,$(DRC_VARIANTS)),$(if $(filter $(call drc_baseline_of,$(variant)),$(DRC_VARIANTS)),--pair $(variant)=$(call drc_baseline_of,$(variant))))
endef
$(foreach block,$(DRC_BLOCKS),$(eval $(call drc_block,$(block))))
