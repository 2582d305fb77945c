FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# full or reduced (L2_REDUCED); the SDC reads it too, for the slice clock period
export L2_CONFIG ?= full

export DESIGN_NAME = l2_slice
export DESIGN_NICKNAME = l2_slice
export VERILOG_FILES = $(FLOW_ROOT)/rtl/l2/l2_pkg.sv \
  $(filter-out $(FLOW_ROOT)/rtl/l2/l2_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/l2/*.sv))) \
  $(FLOW_ROOT)/rtl/cpu/clock_mux.sv $(FLOW_ROOT)/rtl/cpu/clock_gate.sv $(FLOW_ROOT)/rtl/cpu/reset_sync.sv
export SDC_FILE = $(FLOW_ROOT)/flow/l2/l2_slice.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

include $(FLOW_ROOT)/flow/common.mk

# synthesis, with the CPU core's ABC settings
ifeq ($(L2_CONFIG),reduced)
export VERILOG_DEFINES = -DL2_REDUCED
endif
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# flops named count_q[3]_reg, so that signoff pairs each one with its RTL register by name
export FLOP_NAMES = bit_reg

# floorplan: two ways in a column on each side, each tag array above its data array, pins towards the logic
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/place_srams.tcl
export SRAM_GAP = 2
ifeq ($(L2_CONFIG),reduced)
export CORE_ASPECT_RATIO = 1.0
export SRAM_COLUMNS = {left u_lookup.g_way[0].u_data u_lookup.g_way[0].u_tag} \
                      {right u_lookup.g_way[1].u_data u_lookup.g_way[1].u_tag}
else
export CORE_ASPECT_RATIO = 1.7
export SRAM_COLUMNS = {left u_lookup.g_way[0].u_data u_lookup.g_way[0].u_tag \
                        u_lookup.g_way[1].u_data u_lookup.g_way[1].u_tag} \
                      {right u_lookup.g_way[2].u_data u_lookup.g_way[2].u_tag \
                        u_lookup.g_way[3].u_data u_lookup.g_way[3].u_tag}
endif

# scan: the reset synchronizer has no scan twin, the spare register stays as it is
export DONT_TOUCH_FLOPS = u_spare.spare_q*_reg
export SCAN_CHAINS = 8
