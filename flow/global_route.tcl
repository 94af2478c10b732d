source flow/libraries.tcl
source flow/report.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# clock trunks keep to their layers; the procedure comes from the tool folder, since the per-net layer
# range is the router's own command
source $::env(ROUTE_HOOKS)
clock_trunk_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

global_route -congestion_report_file $::env(FLOW_DIR)/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair against the routed wires, scan shift paths included for hold
global_route -start_incremental
repair_design
repair_setup_after_tree $::env(SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_hold_to_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
check_endpoints
report_stage 5_grt
write_db $::env(FLOW_DIR)/5_grt.odb
write_def $::env(FLOW_DIR)/5_grt.def
