# constraints of the tool's branch: the block's own, and in functional mode the false paths to the scan data
# inputs that ndft func-paths proved on the stitched netlist (scan enable held at 0 reaches every scan cell)
source $::env(NDFT_BLOCK_SDC)

if {![info exists ::env(FLOW_SDC_MODE)] || $::env(FLOW_SDC_MODE) ne "func"} {
  error "ndft_flow.sdc is read in functional mode only, with FLOW_SDC_MODE=func"
}
source $::env(NDFT_FUNC_PATHS)
