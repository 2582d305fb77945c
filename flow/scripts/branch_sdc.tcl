# the branch's constraints: the committed SDC read in the branch's mode (FLOW_SDC_MODE) on its stitched database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc
