FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# full or reduced (CPU_REDUCED); the SDC reads it too, for the core clock period
export CPU_CONFIG ?= full

export DESIGN_NAME = cpu_core
export DESIGN_NICKNAME = cpu_core
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/cpu/*.sv))
export SDC_FILE = $(FLOW_ROOT)/flow/cpu/cpu_core.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

include $(FLOW_ROOT)/flow/common.mk

# synthesis
ifeq ($(CPU_CONFIG),reduced)
export VERILOG_DEFINES = -DCPU_REDUCED
endif
# ABC's area script maps for delay against its own target, which is set below the clock: at full size it
# gave 160 ps more slack at placement than the speed script, for 14% more cell area
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan: instruction-cache ways on the left and in the west half of a central spine, data-cache ways in
# its east half and on the right, each tag array above its data array
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/place_srams.tcl
export SRAM_GAP = 2
ifeq ($(CPU_CONFIG),reduced)
export CORE_ASPECT_RATIO = 1.2
export SRAM_COLUMNS = {left u_fetch.u_icache.g_way[0].u_data u_fetch.u_icache.g_way[0].u_tag} \
                      {right u_dcache.g_way[0].u_data u_dcache.g_way[0].u_tag}
else
export CORE_ASPECT_RATIO = 1.6
export SRAM_COLUMNS = {left u_fetch.u_icache.g_way[0].u_data u_fetch.u_icache.g_way[0].u_tag \
                        u_fetch.u_icache.g_way[1].u_data u_fetch.u_icache.g_way[1].u_tag} \
                      {west u_fetch.u_icache.g_way[2].u_data u_fetch.u_icache.g_way[2].u_tag} \
                      {east u_fetch.u_icache.g_way[3].u_data u_fetch.u_icache.g_way[3].u_tag} \
                      {right u_dcache.g_way[0].u_data u_dcache.g_way[0].u_tag \
                        u_dcache.g_way[1].u_data u_dcache.g_way[1].u_tag}
endif

# the netlist drop: a third data-cache way, whose arrays stand under the fourth instruction-cache way in the east
# half of the spine, pins towards the data cache, since a third way on the right is taller than the core
ifeq ($(CPU_DROP),dc3)
export VERILOG_DEFINES = -DCPU_THIRD_DC_WAY
export SRAM_COLUMNS = {left u_fetch.u_icache.g_way[0].u_data u_fetch.u_icache.g_way[0].u_tag \
                        u_fetch.u_icache.g_way[1].u_data u_fetch.u_icache.g_way[1].u_tag} \
                      {west u_fetch.u_icache.g_way[2].u_data u_fetch.u_icache.g_way[2].u_tag} \
                      {east u_fetch.u_icache.g_way[3].u_data u_fetch.u_icache.g_way[3].u_tag \
                        u_dcache.g_way[2].u_data u_dcache.g_way[2].u_tag} \
                      {right u_dcache.g_way[0].u_data u_dcache.g_way[0].u_tag \
                        u_dcache.g_way[1].u_data u_dcache.g_way[1].u_tag}
endif

# scan: the FIFO pointers' and the core-domain resets' synchronizer stages stay plain flops, the spare register stays as it is
export SYNCHRONIZER_FLOPS = *.u_sync_rptr.* *.u_sync_wptr.* u_core_reset_sync.* u_link_reset_sync.*
export DONT_TOUCH_FLOPS = u_spare.spare_q_reg*
export SCAN_CHAINS = 16
