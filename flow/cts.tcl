source flow/libraries.tcl
source flow/report.tcl
read_db $::env(FLOW_DIR)/3_place.odb
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# root gates: the clock gates on the pix_clk port net
set root_net [[$block findBTerm pix_clk] getNet]
set root_gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend root_gates $inst }
}
if {[llength $root_gates] == 0} { error "no clock gate on the pix_clk net" }

# order the gates by the mean x of their registers, so that their trunks leave the row without crossing
proc mean_x {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum [expr {$sum + $x}]
    incr count
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}
set ranked {}
foreach gate $root_gates {
  lappend ranked [list [mean_x [[$gate findITerm GCLK] getNet]] $gate]
}
set root_gates [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]

# the gate row stands in the root gap of the south macro row, one row above its macros
set south_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$die yCenter] && [$box yMax] > $south_top} { set south_top [$box yMax] }
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_origin [lindex [$first_row getOrigin] 1]
set row_y [expr {$row_origin + (($south_top - $row_origin) / $row_height + 2) * $row_height}]
set pitch [expr {$::env(CTS_GATE_PITCH) * $dbu}]
set x [expr {[$die xCenter] - $pitch * ([llength $root_gates] - 1) / 2}]
foreach gate $root_gates {
  set gate_x [expr {int($x / $site_width) * $site_width}]
  place_inst -name [$gate getName] -location [list [expr {double($gate_x) / $dbu}] [expr {double($row_y) / $dbu}]]
  puts [format "root gate %s at %.3f %.3f" [$gate getName] [expr {double($gate_x) / $dbu}] [expr {double($row_y) / $dbu}]]
  set x [expr {$x + $pitch}]
}
detailed_placement

# tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUFFERS)

# timing against the built tree
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
source $::env(ROUTE_HOOKS)
repair_setup_after_tree $::env(SETUP_SLACK_MARGIN)

# the constraints hold scan_en low, so it is lifted for hold repair to cover the shift paths too
unset_case_analysis [get_ports scan_en]
repair_hold_to_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_endpoints
report_clock_latency
report_clock_skew
report_stage 4_cts
write_db $::env(FLOW_DIR)/4_cts.odb
write_def $::env(FLOW_DIR)/4_cts.def
