source flow/libraries.tcl
source flow/report.tcl
read_db $::env(FLOW_DIR)/2_pdn.odb
source flow/constraints.tcl

# the placer's own repair runs at an overflow of 0.34, and its buffers were a fifth of the layout's instances;
# repaired at the placement stage on the final places instead, the layout came to global route with 106 to
# 263 um2 less cell area at the same setup slack
source $::env(ROUTE_HOOKS)
repairs_spend_slack
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
source flow/spares.tcl
source flow/scan_stitch.tcl
global_connect
check_supplies -floorplanning

estimate_parasitics -placement
check_endpoints
report_stage 3_gpl
write_db $::env(FLOW_DIR)/3_gpl.odb
write_def $::env(FLOW_DIR)/3_gpl.def
