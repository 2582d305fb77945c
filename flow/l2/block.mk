# the L2 cache slice: full-size flow, baseline and tool branches on every placement seed

FLOW_CONFIG_l2 := $(FLOW_ROOT)/flow/l2/config.mk
FLOW_WORK_l2 := $(FLOW_BUILD)/l2/full
FLOW_DESIGN_l2 := l2_slice
FLOW_SETTINGS_l2 := L2_CONFIG=full
FLOW_BLOCK_SDC_l2 := $(FLOW_ROOT)/flow/l2/l2_slice.sdc

$(foreach variant,$(NDFT_VARIANTS),$(eval FLOW_BLOCK_VARIANT_SETTINGS_l2_$(variant) := \
	FLOW_SDC=$(FLOW_ROOT)/flow/scripts/ndft_flow.sdc NDFT_BLOCK_SDC=$(FLOW_BLOCK_SDC_l2) \
	NDFT_FUNC_PATHS=$(call flow_results,l2,$(variant))/stitch/func_paths.sdc))

$(eval $(call flow_block,l2))
$(eval $(call ndft_block,l2,$(FLOW_ROOT)/flow/l2/scan.tcl,$(FLOW_BLOCK_SDC_l2)))
