# the CPU core after a netlist drop that adds a third data-cache way: the baseline is the stock stitcher on the
# new netlist, and the tool's branch restitches from the SCANDEF and STIL released with the core before the
# drop (CPU_DROP_PREVIOUS names another folder of scan.def and scan.stil)

FLOW_CONFIG_cpu-drop := $(FLOW_ROOT)/flow/cpu/config.mk
FLOW_WORK_cpu-drop := $(FLOW_BUILD)/cpu/drop
FLOW_DESIGN_cpu-drop := cpu_core
FLOW_SETTINGS_cpu-drop := CPU_CONFIG=full CPU_DROP=dc3
FLOW_BLOCK_SDC_cpu-drop := $(FLOW_ROOT)/flow/cpu/cpu_core.sdc

CPU_DROP_PREVIOUS ?= $(FLOW_ROOT)/flow/cpu/release-1.0

$(foreach variant,$(NDFT_VARIANTS),$(eval FLOW_BLOCK_VARIANT_SETTINGS_cpu-drop_$(variant) := \
	FLOW_SDC=$(FLOW_ROOT)/flow/scripts/ndft_flow.sdc NDFT_BLOCK_SDC=$(FLOW_BLOCK_SDC_cpu-drop) \
	NDFT_FUNC_PATHS=$(call flow_results,cpu-drop,$(variant))/stitch/func_paths.sdc))

# the drop's stitch stages are restitches; every other block keeps the plain stitch
cpu_drop_saved_command := $(NDFT_STITCH_COMMAND)
cpu_drop_saved_inputs := $(NDFT_STITCH_INPUTS)
NDFT_STITCH_COMMAND := restitch --scandef $(CPU_DROP_PREVIOUS)/scan.def --stil $(CPU_DROP_PREVIOUS)/scan.stil
NDFT_STITCH_INPUTS := $(CPU_DROP_PREVIOUS)/scan.def $(CPU_DROP_PREVIOUS)/scan.stil
$(eval $(call flow_block,cpu-drop))
NDFT_STITCH_COMMAND := $(cpu_drop_saved_command)
NDFT_STITCH_INPUTS := $(cpu_drop_saved_inputs)

$(eval $(call ndft_block,cpu-drop,$(FLOW_ROOT)/flow/cpu/scan.tcl,$(FLOW_BLOCK_SDC_cpu-drop)))
