source flow/libraries.tcl
source flow/report.tcl
read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set func_sdc $::env(FUNC_SDC)

proc extracted_parasitics {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_DIR)/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLOW_DIR)/$name.spef
  }
}

proc read_mode {sdc} {
  set ::env(FUNC_SDC) $sdc
  source flow/constraints.tcl
  set_propagated_clock [all_clocks]
}

proc worst_slack {delay corner} {
  set slack [lindex [slack_sum "" $delay $corner] 0]
  return [expr {$slack eq "none" ? 0.0 : $slack}]
}

source flow/ports.tcl
source $::env(ROUTE_HOOKS)

# every cell as it stands, to find the new, resized and moved ones once the repairs are done
set started 0
proc snapshot {} {
  array unset ::before
  foreach inst [[ord::get_db_block] getInsts] {
    set ::before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

proc start_eco {} {
  if {$::started} return
  set ::started 1
  remove_fillers
  snapshot
  global_route -start_incremental
}

# parasitics of the sign-off run where they are given, else extracted here
if {$::env(ECO_SPEF_SS) ne "" && $::env(ECO_SPEF_FF) ne ""} {
  read_spef -corner ss $::env(ECO_SPEF_SS)
  read_spef -corner ff $::env(ECO_SPEF_FF)
} else {
  extracted_parasitics 7_eco_before
}

# shift mode first: the crossings that the functional constraints leave out of hold are timed there, and the
# first change of mode keeps the corners, so that the session ends in the functional mode
read_mode $::env(SHIFT_SDC)

# port buffers come first, since they add to the hold of the paths behind them
set ports [concat [unbuffered_inputs] [unbuffered_outputs]]
puts "unbuffered ports: {$ports}"
if {[llength $ports] > 0} {
  start_eco
  buffer_ports_named $ports
}

# a tie holds a constant output's net, and this timer reads no slew on such a net where sign-off does, so the
# buffer between the tie and the pin takes the port buffer's cell once it stands beyond CONSTANT_PORT_REACH
set far_constants {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set inst [$driver getInst]
  set tied 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [[$iterm getNet] getFirstOutput]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied} continue
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set reach [expr {(abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2.0) \
    + abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2.0)) / [$block getDbUnitsPerMicron]}]
  if {$reach > $::env(CONSTANT_PORT_REACH)} {
    lappend far_constants [$inst getName]
    puts [format "constant output %s: %s %.1f um from its pin" [$bterm getName] [$inst getName] $reach]
  }
}
if {[llength $far_constants] > 0} {
  start_eco
  foreach name $far_constants {
    replace_cell [get_cells $name] $::env(PORT_BUFFER_CELL)
  }
}

set shift_hold [expr {min([worst_slack min ss], [worst_slack min ff])}]
set shift_hold_after $shift_hold
if {$shift_hold < 0} {
  start_eco
  repair_hold_to_margin $::env(ECO_HOLD_SLACK_MARGIN)
  set shift_hold_after [expr {min([worst_slack min ss], [worst_slack min ff])}]
}
puts [format "shift mode hold: %.1f ps before the eco, %.1f ps after its repair" $shift_hold $shift_hold_after]

# functional mode, with scan_en free for the limits and for hold, as in the layout stages
proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
set_mode func
read_mode $func_sdc
set setup [worst_slack max ss]
unset_case_analysis [get_ports scan_en]
set hold [worst_slack min ff]
set_case_analysis 0 [get_ports scan_en]
set limits [limit_violations]
puts [format "functional mode: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

# the layout stages give slack beyond their target back for area, which at the last repair would leave the
# few ends that it cannot reach behind
repairs_keep_slack

# limits first, then setup against the loads and buffers that their repair brought: in the other order the limit
# buffers took 43 ps from a path that setup repair had left at +12 ps, with nothing left to mend it
if {$limits > 0} {
  start_eco
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
if {[worst_slack max ss] < 0} {
  start_eco
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
}
unset_case_analysis [get_ports scan_en]
set hold [worst_slack min ff]
set_case_analysis 0 [get_ports scan_en]
if {$hold < 0} {
  start_eco
  unset_case_analysis [get_ports scan_en]
  repair_hold_to_margin $::env(ECO_HOLD_SLACK_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}

# hold buffers load the nets that they join, so the limits are read once more
if {$started && [limit_violations] > 0} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}

# new and changed cells are legalized with the rest locked where they stand, and every net on them is routed
# again; the changed cells are returned
proc route_changes {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)] && [lindex $::before($name) 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set edits {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)] &&
        $::before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    lappend edits $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $edits] cells new, resized or moved, [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DIR)/7_eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1
  filler_placement $::env(FILL_CELLS)
  return $edits
}

set edits {}
if {$started} {
  set edits [route_changes]

  # a rerouted net can come out over its limit where the estimate held it under (a hold buffer's 32 um wire to a
  # macro pin read 81 ps against 80), so the routed layout is extracted and any such net gets one more round
  extracted_parasitics 7_eco_routed
  set routed_limits [limit_violations]
  puts "limit violations on the routed wires: $routed_limits"
  if {$routed_limits > 0} {
    remove_fillers
    snapshot
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
    set edits [lsort -unique [concat $edits [route_changes]]]
    extracted_parasitics 7_eco_routed
  }

  # setup repair times the nets that it changes by their estimate, and a statistics write pin that it left at
  # its margin came out 22 ps short once those nets were routed, so the routed layout gets up to two more rounds
  for {set round 1} {$round <= 2 && [worst_slack max ss] < 0} {incr round} {
    puts [format "setup on the routed wires, round %d: %.1f ps" $round [worst_slack max ss]]
    remove_fillers
    snapshot
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
    set edits [lsort -unique [concat $edits [route_changes]]]
    extracted_parasitics 7_eco_routed
  }

  # the hold repair works on estimates, and a scan link that it left at its margin came out at 2.0 ps once the
  # changed nets were routed (run r30-3), so hold under the margin on the routed wires gets one more round
  unset_case_analysis [get_ports scan_en]
  set routed_hold [worst_slack min ff]
  if {$routed_hold < $::env(ECO_HOLD_SLACK_MARGIN)} {
    puts [format "hold on the routed wires: %.1f ps" $routed_hold]
    remove_fillers
    snapshot
    global_route -start_incremental
    repair_hold_to_margin $::env(ECO_HOLD_SLACK_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
    set edits [lsort -unique [concat $edits [route_changes]]]
    extracted_parasitics 7_eco_routed
  }
  set_case_analysis 0 [get_ports scan_en]
}

global_connect
check_placement -verbose
check_supplies
check_routing $::env(FLOW_DIR)/7_eco_drc.rpt

write_db $::env(FLOW_DIR)/7_eco.odb
write_def $::env(FLOW_DIR)/7_eco.def
write_verilog $::env(FLOW_DIR)/7_eco.v

extracted_parasitics 7_eco
check_endpoints
report_stage 7_eco [concat [list "eco_cells_changed [llength $edits]"] \
  [list [format "hold_shift_ps before %.1f after_repair %.1f" $shift_hold $shift_hold_after]] \
  [list "limit_violations before $limits after [limit_violations]"] \
  [list "drc_markers $::drc_markers"] [clock_summary]]
