FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7

# the first flavour gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(FLOW_ROOT)/flow/scripts/rename_flops.tcl

# floorplan
export CORE_UTILIZATION ?= 65
export CORE_MARGIN ?= 2
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/scripts/set_rc.tcl
# the SRAMs are placed by MACRO_PLACEMENT_TCL; the halo keeps cells a little off their pin edge
export MACRO_PLACE_HALO = 2 2
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/dont_touch.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export PDN_TCL = $(FLOW_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/scripts/post_pdn.tcl

# placement
export PLACE_DENSITY ?= 0.70

# clock tree and repair after it
export HOLD_SLACK_MARGIN ?= 15
export SETUP_SLACK_MARGIN ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/scripts/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# final
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/scripts/final_corners.tcl
export SKIP_REPORT_METRICS ?= 0
