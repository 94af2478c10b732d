source flow/libraries.tcl
source flow/report.tcl
read_db $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# fill and decap
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# the router's own check, run again on the filled rows
check_routing $::env(FLOW_DIR)/6_final_drc.rpt

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v

# timing on extracted wires, once the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
check_endpoints
report_clock_latency
report_clock_skew
report_stage 6_final [concat [global_route_overflow $::env(FLOW_DIR)/5_grt.log] \
  [list "drc_markers $::drc_markers"] [clock_summary]]
