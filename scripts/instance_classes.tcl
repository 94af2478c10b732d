set check_name instance-classes
source scripts/check_kit.tcl

set timed [expr {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""}]
read_kit_lefs
if {$timed} { read_kit_liberty FF }
read_def [require_file $::env(CHECK_DEF)]
set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

# synthesized instances and their cells
array set synthesized {}
set channel [open [require_file $::env(CHECK_NETLIST)]]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} continue
  if {$cell eq "module"} continue
  if {[$db findMaster $cell] eq "NULL"} { check_fail "$::env(CHECK_NETLIST): no LEF for $cell in: $line" }
  set synthesized([plain $name]) $cell
}
close $channel
if {[array size synthesized] == 0} { check_fail "no instance found in $::env(CHECK_NETLIST)" }

# instances that global placement added, from its DEF
array set placed {}
set channel [open [require_file $::env(CHECK_PLACEMENT_DEF)]]
set section 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS [0-9]+ ;} $line]} { set section 1; continue }
  if {[string match "END COMPONENTS*" $line]} { set section 2; break }
  if {$section == 1 && [regexp {^\s*- (\S+) } $line -> name]} {
    set name [plain $name]
    if {![info exists synthesized($name)]} { set placed($name) 1 }
  }
}
close $channel
if {$section != 2} { check_fail "$::env(CHECK_PLACEMENT_DEF) has no COMPONENTS section" }

proc cell_kind {master} {
  set cell [$master getName]
  if {[info exists ::kinds($cell)]} { return $::kinds($cell) }
  set type [$master getType]
  if {[$master isBlock]} {
    set kind block
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} {
    set kind tie
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $cell]} {
    set kind register
  } elseif {[string match ICG* $cell]} {
    set kind gate
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $cell]} {
    set kind inverter
  } else {
    set kind logic
  }
  set ::kinds($cell) $kind
  return $kind
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# a port buffer carries the port's name, with its bus brackets as underscores, and sits on the port's net, or behind
# hold, limit or setup buffers that a later repair put between the port and it (a pin across a macro row needs the
# second)
proc port_buffer {inst name} {
  if {![regexp {^(.+)_buffer[0-9]*$} $name -> base]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
      foreach bterm [$net getBTerms] {
        if {[string map {[ _ ] _} [$bterm getName]] eq $base} { return 1 }
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(hold|load_slew|wire|rebuffer)[0-9]+$} [[$driver getInst] getName]]} break
        set net [[signal_input [$driver getInst]] getNet]
        continue
      }

      # toward an output port: the net's one load, if it is such a buffer
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend loads [$load getInst] }
      }
      if {[llength $loads] != 1 || ![regexp {^(hold|load_slew|wire|rebuffer)[0-9]+$} [[lindex $loads 0] getName]]} break
      set net NULL
      foreach output [[lindex $loads 0] getITerms] {
        if {[$output isOutputSignal]} { set net [$output getNet] }
      }
    }
  }
  return 0
}

# repair names a buffer on a tie cell's net after the pin that it serves (u_macro_72721 on a tied wd_in pin of a
# statistics macro whose tie stands beyond the limits)
proc tie_buffer {inst} {
  set input [signal_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  set driver [[$input getNet] getFirstOutput]
  expr {$driver ne "NULL" && [cell_kind [[$driver getInst] getMaster]] eq "tie"}
}

proc clock_driven {inst} {
  set input [signal_input $inst]
  expr {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"}
}

# each class with the stage that adds it and its rule, and every instance must meet exactly one rule
set classes {
  logic "synthesis" {$synth && $kind in {logic buffer inverter} && $source eq "NONE"}
  registers "synthesis, scan swap" {$synth && $kind eq "register" && $source eq "NONE"}
  clock_gates "synthesis" {$synth && $kind eq "gate" && $source eq "NONE"}
  macros "synthesis" {$synth && $kind eq "block"}
  taps "floorplan" {$kind eq "tap" && [regexp {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} $name] && $source eq "DIST"}
  placement_repair "global placement" {$kind in {buffer inverter} && [regexp {^rebuffer[0-9]+$} $name] && $early}
  spares "global placement" {[regexp {^spare_[0-9]{3}_} $name]}
  tie_cells "synthesis, placement" {$kind eq "tie" && ![string match spare_* $name]}
  limit_repair "placement to eco" {$kind in {buffer inverter} && ([regexp {^(load_slew|wire)[0-9]+$} $name] ||
    ($source eq "TIMING" && [regexp {_[0-9]+$} $name] && [tie_buffer $inst]))}
  setup_repair "placement, clock tree" {$source eq "TIMING" && !$early &&
    (($kind in {buffer inverter} && [regexp {^rebuffer[0-9]+$} $name]) ||
     ($kind in {logic buffer inverter} && [regexp {^remap[0-9]+$} $name]))}
  clock_tree "clock tree" {$kind in {buffer inverter} && [regexp {^clk(buf|inv)_} $name] && [clock_driven $inst]}
  hold_buffers "clock tree to eco" {$kind eq "buffer" && [regexp {^hold[0-9]+$} $name]}
  port_buffers "placement, eco" {$kind eq "buffer" && $source eq "TIMING" && [port_buffer $inst $name]}
  fill_decap "final, eco" {$kind eq "fill" && [string match FILLER_* $name] && $source eq "DIST"}
}

array set count {}
array set area {}
array set resized {}
array set class_of {}
array set by_name {}
set unclassified {}
set ambiguous {}
foreach {class stage rule} $classes {
  set count($class) 0
  set area($class) 0.0
  set resized($class) 0
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set by_name($name) $inst
  set cell [[$inst getMaster] getName]
  set kind [cell_kind [$inst getMaster]]
  set source [$inst getSourceType]
  set synth [info exists synthesized($name)]
  set early [info exists placed($name)]
  set found {}
  foreach {class stage rule} $classes {
    if $rule { lappend found $class }
  }
  if {[llength $found] == 0} {
    lappend unclassified "$name ($cell, $source)"
    continue
  }
  if {[llength $found] > 1} {
    lappend ambiguous "$name ($cell): [join $found {, }]"
    continue
  }
  set class [lindex $found 0]
  set class_of($name) $class
  incr count($class)
  set master [$inst getMaster]
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight]}]

  # flops became their scan twins at the floorplan, which is no resizing
  if {$synth} {
    set expected $synthesized($name)
    regsub {^DFFHQNx([0-9])_} $expected {SDFHx\1_} expected
    if {$cell ne $expected} { incr resized($class) }
  }
}
foreach item [lrange $unclassified 0 19] { puts "unclassified $item" }
foreach item [lrange $ambiguous 0 19] { puts "ambiguous $item" }
if {[llength $unclassified] > 0 || [llength $ambiguous] > 0} {
  check_fail "[llength $unclassified] instances meet no rule and [llength $ambiguous] meet more than one"
}

set total 0
foreach {class stage rule} $classes { incr total $count($class) }
set instances [llength [$block getInsts]]
if {$total != $instances} { check_fail "the classes hold $total instances, the database $instances" }
set removed 0
foreach name [array names synthesized] {
  if {![info exists by_name($name)]} { incr removed }
}

# back from a pin through buffers and inverters to the port or cell that drives it
proc trace_back {net} {
  set passed {}
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} { return [list open $passed] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $passed] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list undriven $passed] }
    set inst [$driver getInst]
    if {[cell_kind [$inst getMaster]] ni {buffer inverter}} { return [list [plain [$inst getName]] $passed] }
    lappend passed [plain [$inst getName]]
    set input [signal_input $inst]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return [list loop $passed]
}

# the leaf net at a clock pin, and the clock gate or port above it
proc clock_domain {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {open open} }
  set leaf [plain [$net getName]]
  for {set step 0} {$step < 100} {incr step} {
    if {[llength [$net getBTerms]] > 0} { return [list $leaf [[lindex [$net getBTerms] 0] getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list $leaf undriven] }
    set inst [$driver getInst]
    if {[cell_kind [$inst getMaster]] eq "gate"} { return [list $leaf [plain [$inst getName]]] }
    set input [signal_input $inst]
    if {$input eq "NULL"} { return [list $leaf [plain [$inst getName]]] }
    set net [$input getNet]
  }
  return [list $leaf loop]
}

# scan chains as global placement listed them
array unset chain
set channel [open [require_file $::env(CHECK_CHAINS)]]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {![regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> index position name]} {
    check_fail "$::env(CHECK_CHAINS):$line_number: unparsed line: $line"
  }
  lappend chain($index) [list $position $name]
}
close $channel
if {[array size chain] == 0} { check_fail "no scan chain in $::env(CHECK_CHAINS)" }

# every link of a chain: the SI pin, the cell that drives it and the buffers between them
array set on_scan {}
set links {}
set broken {}
set flops 0
foreach index [lsort -integer [array names chain]] {
  set expected "scan_in\[$index\]"
  set position 0
  foreach entry [lsort -integer -index 0 $chain($index)] {
    lassign $entry listed name
    if {$listed != [incr position]} { check_fail "chain $index lists position $listed where $position belongs" }
    if {![info exists by_name($name)]} { check_fail "chain $index position $position: no instance $name" }
    set inst $by_name($name)
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} { check_fail "chain $index position $position: $name has no SI pin" }
    lassign [trace_back [$scan_input getNet]] source passed
    if {$source ne $expected} {
      lappend broken "chain $index position $position: $name takes SI from $source, the list names $expected"
    }
    foreach buffer $passed { set on_scan($buffer) 1 }
    set on_scan($name) 1
    lappend links [list $index $position $expected $name $passed]
    set expected $name
    incr flops
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} { check_fail "no port scan_out\[$index\]" }
  lassign [trace_back [$port getNet]] source passed
  if {$source ne $expected} {
    lappend broken "chain $index: scan_out\[$index\] comes from $source, the list ends with $expected"
  }
  foreach buffer $passed { set on_scan($buffer) 1 }
}
foreach item [lrange $broken 0 19] { puts "broken $item" }
if {[llength $broken] > 0} { check_fail "[llength $broken] scan links differ from $::env(CHECK_CHAINS)" }

# the scan enable tree, from every SE pin back to scan_en
array set on_enable {}
array set seen_net {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
  set net [$enable getNet]
  if {[info exists seen_net([$net getName])]} continue
  set seen_net([$net getName]) 1
  lassign [trace_back $net] source passed
  if {$source ne "scan_en"} continue
  foreach buffer $passed { set on_enable($buffer) 1 }
}

array set scan_count {}
array set enable_count {}
foreach {class stage rule} $classes {
  set scan_count($class) 0
  set enable_count($class) 0
}
foreach name [array names on_scan] { incr scan_count($class_of($name)) }
foreach name [array names on_enable] { incr enable_count($class_of($name)) }

# hold buffers by the pins that they end at, through buffers and inverters
proc end_kinds {inst} {
  set kinds {}
  set seen {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set front [lassign $front driver]
    foreach output [$driver getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        dict set kinds [expr {[string match scan_out* [$bterm getName]] ? "shift" : "functional"}] 1
      }
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set load [$iterm getInst]
        if {[cell_kind [$load getMaster]] in {buffer inverter}} {
          lappend front $load
          continue
        }
        switch [[$iterm getMTerm] getName] {
          SI { dict set kinds shift 1 }
          SE { dict set kinds enable 1 }
          default { dict set kinds functional 1 }
        }
      }
    }
  }
  set kinds [lsort [dict keys $kinds]]
  if {[llength $kinds] == 1} { return [lindex $kinds 0] }
  if {[llength $kinds] == 0} { return unloaded }
  return shared
}
array set hold_ends {shift 0 enable 0 functional 0 shared 0 unloaded 0}
foreach name [array names class_of] {
  if {$class_of($name) eq "hold_buffers"} { incr hold_ends([end_kinds $by_name($name)]) }
}

# links by the clock relation of their two flops, with the hold buffers on them
array set relation_links {same_leaf 0 same_gate 0 other_gate 0 port 0}
array set relation_holds {same_leaf 0 same_gate 0 other_gate 0 port 0}
set related {}
foreach link $links {
  lassign $link index position source name passed
  set holds 0
  foreach buffer $passed {
    if {$class_of($buffer) eq "hold_buffers"} { incr holds }
  }
  if {![info exists by_name($source)]} {
    set relation port
  } else {
    lassign [clock_domain [$by_name($source) findITerm CLK]] launch_leaf launch_gate
    lassign [clock_domain [$by_name($name) findITerm CLK]] capture_leaf capture_gate
    if {$launch_leaf eq $capture_leaf} {
      set relation same_leaf
    } elseif {$launch_gate eq $capture_gate} {
      set relation same_gate
    } else {
      set relation other_gate
    }
  }
  incr relation_links($relation)
  incr relation_holds($relation) $holds
  lappend related [list $index $position $source $name $relation $holds]
}

set lines {}
lappend lines "instance classes of [file tail $::env(CHECK_DEF)]"
lappend lines [format "%-18s %9s %7s %10s %10s %11s %8s  %s" class instances share area_um2 scan_path scan_enable \
  resized added_by]
set dbu [$block getDbUnitsPerMicron]
set total_area 0.0
foreach {class stage rule} $classes {
  lappend lines [format "%-18s %9d %6.2f%% %10.2f %10d %11d %8d  %s" $class $count($class) \
    [expr {100.0 * $count($class) / $total}] [expr {$area($class) / $dbu / $dbu}] $scan_count($class) \
    $enable_count($class) $resized($class) $stage]
  set total_area [expr {$total_area + $area($class)}]
}
lappend lines [format "%-18s %9d %7s %10.2f" total $total "" [expr {$total_area / $dbu / $dbu}]]
lappend lines "database_instances $instances"
lappend lines "instances_without_fill [expr {$total - $count(fill_decap)}]"
lappend lines "synthesized [array size synthesized] kept [expr {[array size synthesized] - $removed}] removed $removed"
lappend lines "scan_chains [array size chain] flops $flops links [llength $links] all_match [file tail $::env(CHECK_CHAINS)]"
lappend lines "hold_buffers_by_end shift $hold_ends(shift) enable $hold_ends(enable) functional $hold_ends(functional)\
 shared $hold_ends(shared) unloaded $hold_ends(unloaded)"
foreach relation {same_leaf same_gate other_gate port} {
  lappend lines "scan_links $relation $relation_links($relation) hold_buffers $relation_holds($relation)"
}

# clock arrival of the two flops of every link at FF, and the hold slack at SI, with scan_en free
proc rise_arrival {inst bound} {
  set vertex [lindex [sta::Pin_vertices [get_pins "[$inst getName]/CLK"]] 0]
  return [[sta::vertex_worst_arrival_path_rf $vertex rise $bound] arrival]
}

if {$timed} {
  read_sdc [require_file $::env(CHECK_SDC)]
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  if {$::env(CHECK_PARASITICS) eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    lappend lines "note: placement estimate of the parasitics, not an extraction"
  } else {
    read_spef [require_file $::env(CHECK_PARASITICS)]
  }

  set pins {}
  array set link_of {}
  foreach link $related {
    set name [lindex $link 3]
    if {[lindex $link 4] eq "port"} continue
    set pin [get_pins -quiet "[$by_name($name) getName]/SI"]
    if {[llength $pin] != 1} { check_fail "the timer finds no pin $name/SI" }
    lappend pins $pin
    set link_of([get_full_name $pin]) $link
  }
  set ends [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] -endpoint_path_count 1]
  if {[llength $ends] != [llength $pins]} { check_fail "[llength $ends] hold paths for [llength $pins] links" }

  # the hold skew is what the data must outlast: the late capture clock with uncertainty, less the
  # common path, against the early launch clock
  set rows {}
  foreach end $ends {
    lassign $link_of([get_full_name [$end pin]]) index position source name relation holds
    set launch [rise_arrival $by_name($source) min]
    set difference [expr {1e12 * ([rise_arrival $by_name($name) min] - $launch)}]
    set skew [expr {1e12 * ([$end data_required_time] - [$end margin] - $launch)}]
    lappend rows [list $skew $difference [expr {1e12 * [$end slack]}] $holds $relation $index $position $source $name]
  }
  set rows [lsort -real -decreasing -index 0 $rows]

  lappend lines "scan_link_hold_skew at FF in ps, with the SDC's derates, uncertainty and common path credit"
  foreach relation {same_leaf same_gate other_gate} {
    set number 0
    set skew_sum 0.0
    set difference_sum 0.0
    foreach row [lsearch -all -inline -index 4 -exact $rows $relation] {
      incr number
      set skew_sum [expr {$skew_sum + [lindex $row 0]}]
      set difference_sum [expr {$difference_sum + abs([lindex $row 1])}]
    }
    if {$number == 0} continue
    lappend lines [format "scan_link_relation %s links %d mean_hold_skew %.1f mean_arrival_distance %.1f" \
      $relation $number [expr {$skew_sum / $number}] [expr {$difference_sum / $number}]]
  }
  foreach {low high} {-1000 0 0 10 10 20 20 40 40 80 80 1000} {
    set number 0
    set with_holds 0
    set holds 0
    foreach row $rows {
      set skew [lindex $row 0]
      if {$skew < $low || $skew >= $high} continue
      incr number
      if {[lindex $row 3] > 0} { incr with_holds }
      incr holds [lindex $row 3]
    }
    lappend lines "scan_link_hold_skew from $low to $high links $number with_hold_buffers $with_holds hold_buffers $holds"
  }
  foreach row [lrange $rows 0 9] {
    lassign $row skew difference slack holds relation index position source name
    lappend lines [format "scan_link_worst hold_skew %.1f arrival_difference %.1f slack %.1f hold_buffers %d %s\
 chain %d position %d %s -> %s" $skew $difference $slack $holds $relation $index $position $source $name]
  }
}

set report [open $::env(CHECK_REPORT).next w]
puts $report [join $lines \n]
close $report
file rename -force $::env(CHECK_REPORT).next $::env(CHECK_REPORT)
puts [join $lines \n]
puts "instance-classes: $total instances in [expr {[llength $classes] / 3}] classes, each in exactly one"
