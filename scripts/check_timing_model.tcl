set check_name check-timing-model
source scripts/check_kit.tcl

set step $::env(CHECK_STEP)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlist [require_file $::env(CHECK_NETLIST)]
set table $::env(CHECK_TABLE)
set port_sdc $::env(CHECK_PORT_SDC)

# the block's name and ports from the header of its netlist, as {direction name range} and bit by bit
proc netlist_ports {path} {
  set channel [open $path]
  set module ""
  set ports {}
  set bits {}
  while {[gets $channel line] >= 0} {
    if {$module eq ""} {
      regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} \
        $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports [list $direction $name ""]
        lappend bits $name
      } else {
        lappend ports [list $direction $name "\[$high:$low\]"]
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend bits "$name\[$bit\]" }
      }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $channel
  if {$module eq "" || ![llength $ports]} { check_fail "$path has no module header with ports" }
  return [list $module $ports $bits]
}

proc compare_pins {label found expected} {
  set missing [lmap bit $expected {expr {$bit in $found ? [continue] : $bit}}]
  set extra [lmap bit $found {expr {$bit in $expected ? [continue] : $bit}}]
  if {[llength $missing] || [llength $extra]} {
    check_fail "the $label's pins differ from the netlist: missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
  }
}

proc clock_sources {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend names [list [get_full_name $source] [get_name $clock]] }
  }
  return $names
}

# worst slack of each port's setup, hold and output paths, by the clock of their path group; paths that an
# exception of the block bounds (its path delay group) are kept apart
proc port_slacks {} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set sources [lmap source [clock_sources] {lindex $source 0}]
  set rows {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    foreach {check delay} {setup max hold min} {
      foreach group [concat $clocks [list {path delay}]] {
        set paths [find_timing_paths -from $port -path_delay $delay -path_group [list $group] \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set kind [expr {$group eq "path delay" ? "exception" : $check}]
        lappend rows [list $kind $name [get_name [get_property $path endpoint_clock]] \
          [format %.2f [get_property $path slack]]]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {check delay} {out_max max out_min min} {
      foreach group [concat $clocks [list {path delay}]] {
        set paths [find_timing_paths -to $port -path_delay $delay -path_group [list $group] \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set kind [expr {$group eq "path delay" ? "exception" : $check}]
        lappend rows [list $kind $name [get_name [get_property $path endpoint_clock]] \
          [format %.2f [get_property $path slack]]]
      }
    }
  }
  return $rows
}

# rising-edge insertion delay of each clock, early and late, over every register and macro clock pin
proc flat_insertion {} {
  set rows {}
  foreach source [clock_sources] {
    lassign $source port clock
    with_output_to_variable text [list report_clock_latency -clock [get_clocks $clock]]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $text -> early late]} {
      check_fail "no latency of $clock"
    }
    lappend rows [list insertion_early $port $clock [format %.2f $early]]
    lappend rows [list insertion_late $port $clock [format %.2f $late]]
  }
  return $rows
}

# the model's clock tree arcs, looked up at the transition that reaches its clock pin, after the arrival there
proc model_insertion {model cell} {
  set channel [open $model]
  set text [read $channel]
  close $channel
  foreach {-> name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $text] {
    set template($name) [split [string map {" " ""} $index] ,]
  }
  set rows {}
  foreach source [clock_sources] {
    lassign $source port clock
    set start [regexp -inline -indices "pin\\s*\\(\\s*\"?[regsub -all {\W} $port {\\&}]\"?\\s*\\)" $text]
    if {![llength $start]} { check_fail "$model has no pin $port" }
    set start [lindex $start 0 1]
    set end [string first "pin(" $text $start]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set pin [get_pins $cell/$port]
    foreach {kind type side} {insertion_early min_clock_tree_path min insertion_late max_clock_tree_path max} {
      set pattern [string map [list TYPE $type] \
        {timing_type\s*:\s*TYPE;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*(?:index_1\s*\(\s*"([^"]*)"\s*\);\s*)?values\s*\(\s*"([^"]*)"}]
      if {![regexp $pattern $group -> name index values]} { check_fail "$model gives $port no $type" }
      set delays [split [string map {" " ""} $values] ,]
      if {$name eq "scalar"} {
        set delay [lindex $delays 0]
      } else {
        if {$index ne ""} {
          set slews [split [string map {" " ""} $index] ,]
        } elseif {[info exists template($name)]} {
          set slews $template($name)
        } else {
          check_fail "$model has no template $name"
        }
        if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
          check_fail "$model: the $type table of $port is not one row"
        }
        set slew [get_property $pin slew_${side}_rise]
        set below [llength [lmap value $slews {expr {$value <= $slew ? 1 : [continue]}}]]
        set at [expr {max(1, min([llength $slews] - 1, $below))}]
        lassign [lrange $slews [expr {$at - 1}] $at] x0 x1
        lassign [lrange $delays [expr {$at - 1}] $at] y0 y1
        set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
      }
      lappend rows [list $kind $port $clock [format %.2f [expr {[get_property $pin arrival_${side}_rise] + $delay}]]]
    }
  }
  return $rows
}

lassign [netlist_ports $netlist] top ports bits
read_kit_lefs
read_kit_liberty $corner

switch $step {
  flat {
    read_verilog $netlist
    link_design $top
    read_sdc [require_file $::env(CHECK_SDC)]
    set_propagated_clock [all_clocks]
    read_spef [require_file $::env(CHECK_SPEF)]

    # the model's top gets the port constraints alone: clocks, port delays, drivers and loads, case analysis
    write_sdc -no_timestamp $port_sdc.full
    set channel [open $port_sdc.full]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set kept {}
    set dropped {}
    foreach line [split $text \n] {
      if {[string trim $line] eq "" || [string match #* $line]} continue
      if {![regexp {^(\S+)} $line -> command]} { check_fail "unparsed line in $port_sdc.full: $line" }
      set internal [regexp {\[get_(cells|pins|nets|lib_cells)\M} $line]
      switch $command {
        create_clock - set_clock_uncertainty - set_propagated_clock - set_input_delay - set_output_delay -
        set_driving_cell - set_load - set_case_analysis - set_input_transition - set_clock_groups -
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
          if {$internal} { dict incr dropped $command } else { lappend kept $line }
        }
        current_design - set_timing_derate - set_max_transition - set_max_capacitance - set_max_fanout {
          dict incr dropped $command
        }
        default { check_fail "no rule for the constraint $command in $port_sdc.full" }
      }
    }
    set channel [open $port_sdc w]
    puts $channel [join $kept \n]
    close $channel
    puts "port constraints: [llength $kept] lines kept, left out: [join [lmap {command count} $dropped {string cat "$command $count"}] {, }]"

    # in shift mode scan_en holds every clock gate's SE at 1, and this timer then passes no rising edge through the
    # gate while the model writer does. The case is lifted for the flat figures alone, as in the clock tree check,
    # and the port's own paths are cut, since the model's top keeps scan_en at 1.
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
      set_false_path -from [get_ports scan_en]
    }

    set rows [concat [port_slacks] [flat_insertion]]
    set channel [open $table w]
    puts $channel [join $rows \n]
    close $channel
    puts "flat timing of $top at $corner written to $table"
  }

  model {
    # figures of the functional mode are labelled by the corner alone, those of another mode by both
    set label [expr {$mode eq "func" ? $corner : "$mode $corner"}]
    set model [require_file $::env(CHECK_LIB)]
    set abstract [require_file $::env(CHECK_LEF)]
    read_lef $abstract
    read_liberty $model

    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { check_fail "$abstract has no macro $top" }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
    }
    compare_pins abstract $lef_pins $bits

    # a top that holds the block alone, with the block's own port constraints
    set top_file [file rootname $table].top.v
    set channel [open $top_file w]
    puts $channel "module ${top}_top ([join [lmap port $ports {lindex $port 1}] {, }]);"
    foreach port $ports {
      lassign $port direction name range
      puts $channel "  $direction $range $name;"
    }
    puts $channel "  $top u_block ([join [lmap port $ports {string cat .[lindex $port 1] ( [lindex $port 1] )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top_file
    link_design ${top}_top
    set model_pins {}
    foreach pin [get_pins u_block/*] {
      if {[get_property $pin direction] ni {power ground}} { lappend model_pins [get_property $pin lib_pin_name] }
    }
    compare_pins model $model_pins $bits
    read_sdc [require_file $port_sdc]
    set_propagated_clock [all_clocks]

    set flat {}
    set channel [open [require_file $table]]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 4} { check_fail "unparsed line in $table: $line" }
      lassign $line kind port clock value
      dict set flat [list $kind $port $clock] $value
    }
    close $channel
    if {![dict size $flat]} { check_fail "$table holds no flat timing" }
    set modelled {}
    foreach row [concat [port_slacks] [model_insertion $model u_block]] {
      lassign $row kind port clock value
      dict set modelled [list $kind $port $clock] $value
    }

    # crossings that the block bounds by its own exceptions have no single-clock path to compare
    set crossings {}
    dict for {key value} $flat {
      if {[lindex $key 0] eq "exception"} { dict set crossings [lrange $key 1 2] $value }
    }
    set bound $::env(CHECK_BOUND_PS)
    set rows {}
    set misses {}
    set worst {}
    set compared 0
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $modelled]]] {
      lassign $key kind port clock
      if {$kind eq "exception"} continue
      set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "-"}]
      set model_value [expr {[dict exists $modelled $key] ? [dict get $modelled $key] : "-"}]
      if {$flat_value eq "-" && [dict exists $crossings [list $port $clock]]} {
        lappend rows [format "%-15s %-20s %-8s %9s %9s  %s" $kind $port $clock "-" $model_value \
          "crossing, bounded in the block by an exception (slack [dict get $crossings [list $port $clock]])"]
        continue
      }
      if {$flat_value eq "-" || $model_value eq "-"} {
        lappend rows [format "%-15s %-20s %-8s %9s %9s  %s" $kind $port $clock $flat_value $model_value MISS]
        lappend misses "$kind $port $clock: [expr {$flat_value eq {-} ? {an arc that the block lacks} : {no arc in the model}}]"
        continue
      }
      incr compared
      set difference [expr {$model_value - $flat_value}]
      set result [expr {abs($difference) <= $bound ? "" : "MISS"}]
      lappend rows [format "%-15s %-20s %-8s %9.2f %9.2f %+9.2f %s" $kind $port $clock $flat_value $model_value \
        $difference $result]
      if {$result ne ""} { lappend misses [format "%s %s %s: %+.2f ps" $kind $port $clock $difference] }
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference "$port $clock"]
      }
    }

    if {!$compared} { check_fail "no figure of the model could be compared with flat timing" }
    set timed [lsort -unique [lmap key [concat [dict keys $flat] [dict keys $modelled]] {lindex $key 1}]]
    set untimed [lmap bit $bits {expr {$bit in $timed ? [continue] : $bit}}]

    set report [open $::env(CHECK_REPORT) w]
    puts $report "[file tail $model] against flat timing of [file tail $netlist] with [file tail $::env(CHECK_SPEF)] at $label"
    puts $report "slack of each port's worst path in ps, with port delays counted from the clock edge at the port,"
    puts $report "and insertion delay from the clock port; difference = model - flat, bound $bound ps either way"
    puts $report ""
    puts $report [format "%-15s %-20s %-8s %9s %9s %9s" check port clock flat model difference]
    puts $report [join $rows \n]
    close $report

    puts "bound $bound ps either way, $compared figures compared at $label, listed in $::env(CHECK_REPORT)"
    foreach kind [lsort [dict keys $worst]] {
      lassign [dict get $worst $kind] difference where
      puts [format "largest difference %-15s %+7.2f ps (%s)" $kind $difference $where]
    }
    dict for {key value} $crossings {
      puts "not compared: [join $key { to }], a crossing that the block bounds by an exception"
    }
    if {[llength $untimed]} { puts "ports with no timed path in either analysis: [join $untimed {, }]" }
    if {[llength $misses]} {
      foreach miss $misses { puts "MISS timing_model $label $miss" }
      exit 1
    }
    puts "check-timing-model: [file tail $model] within $bound ps of flat timing at $label"
  }

  default {
    check_fail "unknown step $step"
  }
}
