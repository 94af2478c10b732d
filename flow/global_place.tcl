source flow/libraries.tcl
source flow/report.tcl
read_db $::env(FLOW_DIR)/2_pdn.odb
source flow/constraints.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl
global_connect
check_supplies -floorplanning

estimate_parasitics -placement
check_endpoints
report_stage 3_gpl
write_db $::env(FLOW_DIR)/3_gpl.odb
write_def $::env(FLOW_DIR)/3_gpl.def
