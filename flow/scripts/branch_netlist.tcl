# the stitched netlist without physical-only cells, for the tool's proof of the functional-mode false paths
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/stitch/3_place.v
