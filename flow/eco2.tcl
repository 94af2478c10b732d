source flow/libraries.tcl
source flow/report.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set out $::env(ECO_FLOW_DIR)
set func_sdc $::env(FUNC_SDC)

proc csv_rows {path} {
  set rows {}
  set handle [open $path]
  while {[gets $handle header] >= 0 && [string index $header 0] eq "#"} {}
  set keys [split $header ,]
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {[llength $fields] != [llength $keys]} { error "$path: unparsed line: $line" }
    set row {}
    foreach key $keys field $fields { dict set row $key $field }
    lappend rows $row
  }
  close $handle
  return $rows
}

proc find_iterm {reference} {
  set slash [string last / $reference]
  set name [string range $reference 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $reference" }
  return $iterm
}

# a net given by name, by a pin of the routed database, or one of the eco's own nets, made on first use
proc find_net {reference} {
  set block [ord::get_db_block]
  if {[string match eco2_* $reference]} {
    set net [$block findNet $reference]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $reference] }
    return $net
  }
  if {[string first / $reference] >= 0} {
    set net [[find_iterm $reference] getNet]
  } else {
    set net [$block findNet $reference]
  }
  if {$net eq "NULL"} { error "no net $reference" }
  return $net
}

set touched {}
# a spare's tie is dont_touch so that repair leaves it alone; it is lifted for the move and set again after
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set held [$old isDoNotTouch]
    if {$held} { $old setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $old setDoNotTouch 1 }
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# every cell stays where it is, so the fill stays too; only connections and wires change
global_route -start_incremental

# spare pins off their ties and onto the function
set spares [csv_rows $::env(ECO_SPARES)]
set reconnects [csv_rows $::env(ECO_RECONNECT)]
set pins 0
foreach row $spares {
  set inst [$block findInst [dict get $row instance]]
  if {$inst eq "NULL"} { error "no spare [dict get $row instance]" }
  if {![string match "[dict get $row cell]*" [[$inst getMaster] getName]]} {
    error "[dict get $row instance] is a [[$inst getMaster] getName], not a [dict get $row cell]"
  }
  foreach connection [dict get $row connections] {
    lassign [split $connection =] pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on [dict get $row instance]" }
    move_pin $iterm [find_net $reference]
    incr pins
  }
}

# pins of the routed netlist that move onto the eco's nets
foreach row $reconnects {
  set iterm [find_iterm [dict get $row pin]]
  if {[[$iterm getNet] getName] ne [[find_net [dict get $row from]] getName]} {
    error "[dict get $row pin] is on [[$iterm getNet] getName], not on [dict get $row from]"
  }
  move_pin $iterm [find_net [dict get $row to]]
}
puts "eco2: [llength $spares] spares, $pins spare pins and [llength $reconnects] routed pins connected again"
write_verilog $out/eco2_connected.v

# the touched nets, spare ties among them, are routed again from the global router's guides
set rerouted 0
dict for {name net} $touched {
  if {[$net isSpecial]} { error "special net $name touched" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco2: $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $out/eco2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1

check_placement -verbose
check_routing $out/eco2_drc.rpt
write_db $out/eco2.odb
write_def $out/eco2.def
write_verilog $out/eco2.v

# timing of the routed change, from its own extraction, in both modes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco2.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco2.spef
}
set ::env(FUNC_SDC) $::env(SHIFT_SDC)
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set shift_setup [lindex [slack_sum "" max ss] 0]
set shift_hold [expr {min([lindex [slack_sum "" min ss] 0], [lindex [slack_sum "" min ff] 0])}]
set_mode func
set ::env(FUNC_SDC) $func_sdc
source flow/constraints.tcl
set_propagated_clock [all_clocks]
# the sign-off's slew limit, on every pin, at the slow corner
set_max_transition 80 [current_design]
report_check_types -max_slew -max_capacitance -violators -corner ss > $out/eco2_limits.rpt
set slew_violations [sta::max_slew_violation_count]
puts "eco2: $slew_violations pins over the slew limit of 80 ps at the slow corner"
report_checks -path_delay max -corner ss -through [get_nets eco2_*] -format full_clock_expanded -digits 1 \
  > $out/eco2_paths_setup.rpt
report_checks -path_delay min -corner ff -through [get_nets eco2_*] -format full_clock_expanded -digits 1 \
  > $out/eco2_paths_hold.rpt
check_endpoints
report_stage eco2 [concat [list "spares_used [llength $spares]"] [list "pins_reconnected [llength $reconnects]"] \
  [list "nets_routed_again $rerouted"] [list "slew_violations_ss $slew_violations"] [list [format "shift_mode setup %s hold %s" $shift_setup $shift_hold]] \
  [list "drc_markers $::drc_markers"] [clock_summary]]
