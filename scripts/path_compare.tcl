proc fail {message} {
  puts "ERROR path-compare: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} { fail "missing input: '$path'" }
  return $path
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  fail "$name is not set"
}

proc plain {name} { string map {\\ {}} $name }

proc repair_cell {name} {
  return [regexp {^(rebuffer|remap|load_slew|hold)} $name]
}

# the nearest leaf buffer and clock gate above a register's clock pin
proc clock_parents {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf ""
  set gate none
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {$leaf eq ""} { set leaf [plain [$inst getName]] }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [plain [$inst getName]]
      break
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getSigType] in {POWER GROUND}} continue
      set net [$input getNet]
    }
  }
  if {$leaf eq ""} { fail "no clock driver above [get_full_name $pin]" }
  return [list $gate $leaf]
}

proc register_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} { return $candidate }
  }
  fail "no clock pin on the register of [get_full_name $pin]"
}

# one line an endpoint, in ps: slack, start, launch and capture latency, the credit for the common clock
# path, setup time, uncertainty, data path delay and its cell and wire parts, and the repair cells on it
proc path_row {path_end} {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set launch_pin [register_clock_pin $start]
  set capture_pin [register_clock_pin $end]
  set launch [get_property $launch_pin arrival_max_rise]
  if {![string is double -strict $launch]} { fail "no launch clock arrival at [get_full_name $launch_pin]" }

  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set crpr [expr {[$path_end check_crpr] * 1e12}]
  set setup [expr {[$path_end margin] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set uncertainty [expr {[$path_end target_clk_time] * 1e12 + $capture + $crpr - $setup - $required}]

  set cells 0.0
  set wires 0.0
  set previous $launch
  set repairs {}
  set kinds [dict create setup 0 slew 0 hold 0 SL 0 L 0 R 0]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "input"} {
      set wires [expr {$wires + $time - $previous}]
    } else {
      set cells [expr {$cells + $time - $previous}]
      set inst [get_full_name [get_property $pin instance]]
      if {[repair_cell $inst]} {
        lappend repairs $inst
        dict incr kinds [expr {[string match load_slew* $inst] ? "slew" : ([string match hold* $inst] ? "hold" : "setup")}]
      }
      set master [get_full_name [get_property [get_property $pin instance] liberty_cell]]
      if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr kinds $flavour }
    }
    set previous $time
  }
  if {abs($arrival - $launch - $cells - $wires) > 0.01} { fail "path to [get_full_name $end] does not add up" }

  lassign [clock_parents $launch_pin] launch_gate launch_leaf
  lassign [clock_parents $capture_pin] capture_gate capture_leaf
  set values [lmap value [list [get_property $path_end slack] $launch $capture $crpr $setup $uncertainty \
    [expr {$arrival - $launch}] $cells $wires] { format %.2f $value }]
  return [join [concat [list [get_full_name $end] [get_full_name [get_property $start instance]]] $values \
    [list [llength $repairs] {*}[lmap kind {setup slew hold SL L R} { dict get $kinds $kind }] \
    [expr {[llength $repairs] ? [join $repairs ,] : "-"}] \
    $launch_gate $launch_leaf $capture_gate $capture_leaf]] \t]
}

proc write_paths {} {
  set ::timing_corners {ss SS}
  source flow/libraries.tcl
  read_db [require_file [setting PATH_DB]]
  set ::clock_tree_built 1
  source flow/constraints.tcl
  set_propagated_clock [all_clocks]
  read_spef -corner ss [require_file [setting PATH_SPEF]]

  set launch [all_registers -clock_pins -clock pix_clk]
  set capture [all_registers -data_pins -clock pix_clk]
  set rows {}
  if {[info exists ::env(PATH_ENDPOINTS)] && $::env(PATH_ENDPOINTS) ne ""} {
    set channel [open [require_file $::env(PATH_ENDPOINTS)]]
    set names {}
    while {[gets $channel line] >= 0} {
      if {[string match "#*" $line]} continue
      lappend names [lindex [split $line \t] 0]
    }
    close $channel
    foreach name $names {
      set pin [get_pins -quiet $name]
      set path_end ""
      if {[llength $pin] == 1} {
        set path_end [find_timing_paths -path_delay max -corner ss -from $launch -to $pin -path_group pix_clk \
          -group_path_count 1 -endpoint_path_count 1]
      }
      if {[llength $path_end] == 1} { lappend rows [path_row $path_end] } else { lappend rows "$name\tmissing" }
    }
  } else {
    set count [setting PATH_COUNT 200]
    foreach path_end [find_timing_paths -path_delay max -corner ss -from $launch -to $capture -path_group pix_clk \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      lappend rows [path_row $path_end]
    }
    if {[llength $rows] != $count} { fail "[llength $rows] register paths of pix_clk found, $count asked for" }
  }

  set table [setting PATH_TABLE]
  file mkdir [file dirname $table]
  set channel [open $table.next w]
  puts $channel "# [setting PATH_DB] [setting PATH_SPEF]"
  puts $channel [join $rows \n]
  close $channel
  file rename -force $table.next $table
  puts "path-compare: [llength $rows] endpoints written to $table"
}

# comparison of the two tables

set columns {end start slack launch capture crpr setup uncertainty data cells wires repairs setup_repairs
  slew_repairs hold_buffers slvt lvt rvt repair_cells
  launch_gate launch_leaf capture_gate capture_leaf}

proc read_table {path} {
  set channel [open [require_file $path]]
  set rows [dict create]
  set order {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] == 2 && [lindex $fields 1] eq "missing"} continue
    if {[llength $fields] != [llength $::columns]} { fail "$path:$number: unparsed line: $line" }
    set row [dict create]
    foreach column $::columns value $fields { dict set row $column $value }
    foreach column {slack launch capture crpr setup uncertainty data cells wires repairs setup_repairs slew_repairs
        hold_buffers slvt lvt rvt} {
      if {![string is double -strict [dict get $row $column]]} { fail "$path:$number: unparsed line: $line" }
    }
    dict set rows [dict get $row end] $row
    lappend order [dict get $row end]
  }
  close $channel
  return [list $rows $order]
}

proc unit {name} {
  regsub {\.[^.]*$} $name {} scope
  return $scope
}

proc mean {values} {
  if {[llength $values] == 0} { return 0.0 }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc write_comparison {} {
  lassign [read_table [setting PATH_LAYOUT_TABLE]] layout order
  lassign [read_table [setting PATH_BASE_TABLE]] base
  if {[llength $order] < 100} { fail "[llength $order] endpoints in [setting PATH_LAYOUT_TABLE]" }
  set matched [lmap name $order { if {![dict exists $base $name]} continue; set name }]
  if {[llength $matched] < 0.9 * [llength $order]} {
    fail "[llength $matched] of [llength $order] endpoints found in [setting PATH_BASE_TABLE]"
  }

  set change [dict create]
  set totals [dict create]
  set crossing [dict create]
  set capture_gates [dict create]
  set units [dict create]
  set out [open [setting PATH_REPORT].next w]
  puts $out "endpoints [llength $order] matched [llength $matched]"

  # slack and its parts, layout minus base
  foreach name $matched {
    set new [dict get $layout $name]
    set old [dict get $base $name]
    foreach column {slack launch capture crpr setup data cells wires repairs setup_repairs slew_repairs hold_buffers
        slvt lvt rvt} {
      dict lappend change $column [expr {[dict get $new $column] - [dict get $old $column]}]
      dict lappend totals "new $column" [dict get $new $column]
      dict lappend totals "old $column" [dict get $old $column]
    }
    set clock_new [expr {[dict get $new capture] + [dict get $new crpr] - [dict get $new launch]}]
    set clock_old [expr {[dict get $old capture] + [dict get $old crpr] - [dict get $old launch]}]
    dict lappend change clock [expr {$clock_new - $clock_old}]
    dict lappend totals "new clock" $clock_new
    dict lappend totals "old clock" $clock_old
    foreach side {new old} row [list $new $old] {
      if {[dict get $row launch_gate] ne [dict get $row capture_gate]} { dict incr crossing "$side gate" }
      if {[dict get $row launch_leaf] ne [dict get $row capture_leaf]} { dict incr crossing "$side leaf" }
      dict incr capture_gates "$side [dict get $row capture_gate]"
    }
    if {[dict get $new slack] < [dict get $old slack]} { dict incr crossing lost }
    dict incr units [unit $name]
  }
  foreach column {slack clock launch capture crpr setup data cells wires repairs setup_repairs slew_repairs hold_buffers
      slvt lvt rvt} {
    puts $out [format "mean %-13s layout %9.2f base %9.2f change %8.2f" $column \
      [mean [dict get $totals "new $column"]] [mean [dict get $totals "old $column"]] [mean [dict get $change $column]]]
  }
  foreach key {lost "new gate" "old gate" "new leaf" "old leaf"} {
    puts $out "paths $key [expr {[dict exists $crossing $key] ? [dict get $crossing $key] : 0}]"
  }
  foreach {scope count} [lsort -stride 2 -index 1 -integer -decreasing $units] { puts $out "unit $scope $count" }
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $capture_gates] {
    puts $out "capture_gate $key $count"
  }

  # the worst of the layout, side by side
  set detail [setting PATH_DETAIL 20]
  puts $out "worst $detail"
  foreach name [lrange $order 0 [expr {$detail - 1}]] {
    if {![dict exists $base $name]} {
      puts $out "$name layout [dict get $layout $name slack] base missing"
      continue
    }
    foreach side {layout base} rows [list $layout $base] {
      set row [dict get $rows $name]
      puts $out [format "%s %-6s slack %7.2f launch %7.2f capture %7.2f crpr %6.2f setup %5.2f data %7.2f cells %7.2f\
        wires %6.2f repairs %2d setup %2d slew %d hold %d vt %d/%d/%d start %s gates %s %s leaves %s %s" $name $side \
        {*}[lmap column {slack launch capture crpr setup data cells wires repairs setup_repairs slew_repairs hold_buffers
          slvt lvt rvt} { dict get $row $column }] \
        [dict get $row start] [dict get $row launch_gate] [dict get $row capture_gate] \
        [dict get $row launch_leaf] [dict get $row capture_leaf]]
    }
  }
  close $out
  file rename -force [setting PATH_REPORT].next [setting PATH_REPORT]
  puts "path-compare: report written to [setting PATH_REPORT]"
}

switch -- [setting PATH_STEP] {
  paths { write_paths }
  compare { write_comparison }
  default { fail "PATH_STEP must be paths or compare" }
}
