source flow/libraries.tcl
source flow/report.tcl
read_db $::env(FLOW_DIR)/5_grt.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

source $::env(ROUTE_HOOKS)
clock_trunk_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

detailed_route -output_drc $::env(FLOW_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1

check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
check_endpoints
report_stage 5_route
write_db $::env(FLOW_DIR)/5_route.odb
write_def $::env(FLOW_DIR)/5_route.def
