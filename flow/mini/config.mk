FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = mini
export DESIGN_NICKNAME = mini
export VERILOG_FILES = $(FLOW_ROOT)/tests/cases/mini/mini.sv
export SDC_FILE = $(FLOW_ROOT)/tests/cases/mini/mini.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

include $(FLOW_ROOT)/flow/common.mk

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 500

# floorplan
export CORE_UTILIZATION = 35
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/place_srams.tcl
export SRAM_COLUMNS = {right u_sram}
export SYNCHRONIZER_FLOPS = u_toggle_sync.*
export DONT_TOUCH_FLOPS = spare_q_reg
export SCAN_CHAINS = 4
