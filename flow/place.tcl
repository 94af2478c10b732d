source flow/libraries.tcl
source flow/report.tcl
read_db $::env(FLOW_DIR)/3_gpl.odb
source flow/constraints.tcl

# ports that drive logic get their buffer here, so that every repair sees it
source flow/ports.tcl
set ports [concat [unbuffered_inputs] [unbuffered_outputs]]
puts "unbuffered ports: {$ports}"
buffer_ports_named $ports

estimate_parasitics -placement

# the constraints hold scan_en low, and repair leaves a constant net unbuffered, so the case is lifted
# while repair_design builds the scan enable tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

# spare cells stay where legalization put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_endpoints
report_stage 3_place
write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
write_verilog $::env(FLOW_DIR)/3_place.v
