set check_name repair-causes
source scripts/check_kit.tcl

set part $::env(CHECK_PART)
switch -- $part {
  placement { set corner SS; set class placement_repair; set layout $::env(CHECK_PLACEMENT_DEF) }
  setup { set corner SS; set class setup_repair; set layout $::env(CHECK_DEF) }
  hold { set corner FF; set class hold_buffers; set layout $::env(CHECK_DEF) }
  default { check_fail "CHECK_PART is '$part', not placement, setup or hold" }
}
foreach input [list $::env(CHECK_PLACEMENT_DEF) $::env(CHECK_DEF) $::env(CHECK_NETLIST) $::env(CHECK_CLASSES)] {
  require_file $input
}
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : ""}]
if {$parasitics ne ""} { require_file $parasitics }

read_kit_lefs
read_kit_liberty $corner
read_def $layout
set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

proc is_port {term} { string match *dbBTerm $term }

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

proc passes {inst} { expr {[cell_kind [$inst getMaster]] in {buffer inverter}} }

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  check_fail "[plain [$inst getName]] has no signal input"
}

proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
  }
  return $outputs
}

proc macro_kind {inst} {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { return mesh }
    fakeram7_128x64 { return stats }
  }
  check_fail "no macro kind for [plain [$inst getName]] ([[$inst getMaster] getName])"
}

proc bus {iterm} { regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} }

proc unit {name} { lindex [split [plain $name] .] 0 }

# synthesized instances, and the instances that global placement added
set synthesized {}
set channel [open $::env(CHECK_NETLIST)]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} continue
  if {$cell ne "module"} { dict set synthesized [plain $name] 1 }
}
close $channel
if {[dict size $synthesized] == 0} { check_fail "no instance found in $::env(CHECK_NETLIST)" }

proc component_names {path} {
  set names {}
  set channel [open $path]
  set section 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS [0-9]+ ;} $line]} { set section 1; continue }
    if {[string match "END COMPONENTS*" $line]} { set section 2; break }
    if {$section == 1 && [regexp {^\s*- (\S+) } $line -> name]} { dict set names [plain $name] 1 }
  }
  close $channel
  if {$section != 2} { check_fail "$path has no COMPONENTS section" }
  return $names
}
set early {}
dict for {name flag} [component_names $::env(CHECK_PLACEMENT_DEF)] {
  if {![dict exists $synthesized $name]} { dict set early $name 1 }
}

# the instances of the class, by the rules of the instance classes
set members {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set kind [cell_kind [$inst getMaster]]
  switch $part {
    placement {
      if {[dict exists $synthesized $name] || $kind eq "tap" || [regexp {^spare_[0-9]{3}_} $name]} continue
      if {![regexp {^rebuffer[0-9]+$} $name] || $kind ni {buffer inverter}} {
        check_fail "global placement added $name ([[$inst getMaster] getName]), which is no repair buffer"
      }
    }
    setup {
      if {[$inst getSourceType] ne "TIMING" || [dict exists $early $name]} continue
      if {!(($kind in {buffer inverter} && [regexp {^rebuffer[0-9]+$} $name]) ||
            ($kind in {logic buffer inverter} && [regexp {^remap[0-9]+$} $name]))} continue
    }
    hold {
      if {$kind ne "buffer" || ![regexp {^hold[0-9]+$} $name]} continue
    }
  }
  dict set members $name $inst
}

# counts of the instance classes on the final layout
set expected ""
set channel [open $::env(CHECK_CLASSES)]
while {[gets $channel line] >= 0} {
  regexp "^$class +(\[0-9\]+) " $line -> expected
}
close $channel
if {$expected eq ""} { check_fail "$::env(CHECK_CLASSES) has no $class line" }

# an empty class is reported only where the instance classes count none too
if {[dict size $members] == 0} {
  if {$expected != 0} { check_fail "no instance of $class in $layout, the instance classes count $expected" }
  set report [open $::env(CHECK_REPORT) w]
  puts $report "$class: no instance in $layout, and the instance classes count none"
  close $report
  puts "$class: no instance in $layout, and the instance classes count none"
  exit 0
}
if {$part eq "placement"} {
  set kept 0
  set final [component_names $::env(CHECK_DEF)]
  dict for {name inst} $members {
    if {[dict exists $final $name]} { incr kept }
  }
} else {
  set kept [dict size $members]
}
if {$kept != $expected} {
  check_fail "$kept instances of $class in [file tail $::env(CHECK_DEF)], the instance classes count $expected"
}

# back through buffers and inverters to the port or pin that drives the net
proc root_of {inst} {
  if {![passes $inst]} {
    set outputs [signal_outputs $inst]
    if {[llength $outputs] != 1} { check_fail "[plain [$inst getName]] drives [llength $outputs] nets" }
    return [lindex $outputs 0]
  }
  set net [[signal_input $inst] getNet]
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} { check_fail "no tree for [plain [$inst getName]]: an open input on the way back" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { check_fail "no tree for [plain [$inst getName]]: net [plain [$net getName]] is undriven" }
    if {![passes [$driver getInst]]} { return $driver }
    set net [[signal_input [$driver getInst]] getNet]
  }
  check_fail "no tree for [plain [$inst getName]]: a loop of buffers"
}

proc root_net {root} {
  set net [$root getNet]
  if {$net eq "NULL"} { check_fail "the root [root_name $root] has no net" }
  return $net
}

proc root_name {root} {
  if {[is_port $root]} { return [$root getName] }
  return "[plain [[$root getInst] getName]]/[[$root getMTerm] getName]"
}

proc root_kind {root} {
  if {[is_port $root]} {
    set port [$root getName]
    if {[string match s_pix_* $port]} { return "port s_pix" }
    if {$port eq "scan_en"} { return "port scan_en" }
    if {$port in {pix_rst_n noc_rst_n}} { return "port reset" }
    return "port other"
  }
  set inst [$root getInst]
  switch [cell_kind [$inst getMaster]] {
    block { return "[macro_kind $inst] [bus $root]" }
    register { return register }
    gate { return "clock gate" }
    tie { return tie }
    logic { return logic }
  }
  check_fail "the root [root_name $root] is of no known kind"
}

proc load_kind {term} {
  if {[is_port $term]} { return [expr {[string match scan_out* [$term getName]] ? "scan_out" : "output port"}] }
  set inst [$term getInst]
  switch [cell_kind [$inst getMaster]] {
    block { return "[macro_kind $inst] [bus $term]" }
    register {
      switch [[$term getMTerm] getName] {
        D { return "register D" }
        SI { return "scan SI" }
        SE { return "scan SE" }
      }
      return "register [[$term getMTerm] getName]"
    }
    gate { return "clock gate" }
    logic { return logic }
  }
  check_fail "the load [root_name $term] is of no known kind"
}

proc term_xy {term} {
  if {[is_port $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# forward from the root through buffers and inverters: the nets, the cells passed and the final loads
proc tree_of {root} {
  set nets {}
  set passed {}
  set loads {}
  set front [list [root_net $root]]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    if {[dict exists $nets [$net getId]]} { check_fail "a loop of buffers below [root_name $root]" }
    dict set nets [$net getId] $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes $inst]} {
        lappend passed $inst
        foreach output [signal_outputs $inst] { lappend front [$output getNet] }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list [dict values $nets] $passed $loads]
}

# the pins that a hold buffer delays, past any further buffers and inverters
proc ends_behind {insts} {
  set ends {}
  set front $insts
  while {[llength $front] > 0} {
    set front [lassign $front inst]
    foreach output [signal_outputs $inst] {
      set net [$output getNet]
      foreach bterm [$net getBTerms] { dict set ends $bterm 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[passes [$iterm getInst]]} { lappend front [$iterm getInst] } else { dict set ends $iterm 1 }
      }
    }
  }
  dict keys $ends
}

proc dbu_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# the trees, each with its root, members, loads and the span of the unbuffered net
set trees {}
dict for {name inst} $members {
  set root [root_of $inst]
  dict lappend trees $root $name
}
array set tree {}
foreach root [dict keys $trees] {
  lassign [tree_of $root] nets passed loads
  set own {}
  set area 0.0
  foreach inst $passed {
    set name [plain [$inst getName]]
    if {![dict exists $members $name]} continue
    lappend own $name
    set master [$inst getMaster]
    set area [expr {$area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
  }
  if {![is_port $root] && ![passes [$root getInst]] && [dict exists $members [plain [[$root getInst] getName]]]} {
    set inst [$root getInst]
    lappend own [plain [$inst getName]]
    set area [expr {$area + [dbu_um [[$inst getMaster] getWidth]] * [dbu_um [[$inst getMaster] getHeight]]}]
  }
  if {[lsort [dict get $trees $root]] ne [lsort -unique $own]} { check_fail "the tree of [root_name $root] differs forward and back" }
  if {$part eq "hold"} { set loads [ends_behind [lmap name $own { dict get $members $name }]] }
  if {[llength $loads] == 0} { check_fail "the tree of [root_name $root] has no load" }

  lassign [term_xy $root] x0 y0
  set x1 $x0
  set y1 $y0
  set load_kinds {}
  set units {}
  foreach load $loads {
    lassign [term_xy $load] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
    dict set load_kinds [load_kind $load] 1
    dict incr units [expr {[is_port $load] ? "ports" : [unit [[$load getInst] getName]]}]
  }
  if {[is_port $root] || [string first . [plain [[$root getInst] getName]]] < 0} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  } else {
    set unit [unit [[$root getInst] getName]]
  }
  set tree($root) [dict create kind [root_kind $root] loads [join [lsort [dict keys $load_kinds]] +] unit $unit \
    members [lsort -unique $own] area $area fanout [llength $loads] span [dbu_um [expr {$x1 - $x0 + $y1 - $y0}]] \
    nets $nets load_terms $loads]
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

proc spread {values} {
  if {[llength $values] == 0} { return "mean - p10 - p50 - p90 - max -" }
  format "mean %.1f p10 %.1f p50 %.1f p90 %.1f max %.1f" [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}] \
    [quantile $values 0.1] [quantile $values 0.5] [quantile $values 0.9] [tcl::mathfunc::max {*}$values]
}

set lines {}
lappend lines "$class of [file tail $layout]: [dict size $members] instances in [dict size $trees] trees,\
 $kept of them in [file tail $::env(CHECK_DEF)] as the instance classes count"

# trees by root and by load, with their fanout and span
proc by_field {field} {
  set groups {}
  foreach root [array names ::tree] { dict lappend groups [dict get $::tree($root) $field] $root }
  set rows {}
  dict for {key roots} $groups {
    set count 0
    set area 0.0
    set fanouts {}
    set spans {}
    foreach root $roots {
      incr count [llength [dict get $::tree($root) members]]
      set area [expr {$area + [dict get $::tree($root) area]}]
      lappend fanouts [dict get $::tree($root) fanout]
      lappend spans [dict get $::tree($root) span]
    }
    lappend rows [list $key $count [llength $roots] $area $fanouts $spans]
  }
  return [lsort -integer -decreasing -index 1 $rows]
}

foreach {field label} {kind root loads load unit unit} {
  set rows [by_field $field]
  if {$field eq "unit"} { set rows [lrange $rows 0 9] }
  foreach row $rows {
    lassign $row key count roots area fanouts spans
    lappend lines [format "%s_%s {%s} instances %d trees %d area_um2 %.1f" $part $label $key $count $roots $area]
    if {$field ne "unit"} {
      lappend lines "    fanout [spread $fanouts]"
      lappend lines "    span_um [spread $spans]"
    }
  }
}

proc write_report {} {
  set report [open $::env(CHECK_REPORT).next w]
  puts $report [join $::lines \n]
  close $report
  file rename -force $::env(CHECK_REPORT).next $::env(CHECK_REPORT)
  puts [join $::lines \n]
}

# the mode files source the grade from build/, so a copy of the mode names the grade of this layout
proc read_mode {} {
  require_file $::env(CHECK_GRADE)
  set channel [open [require_file $::env(CHECK_SDC)]]
  set text [read $channel]
  close $channel
  if {[regsub -line {^source\s+\S*grade\.tcl\s*$} $text "source [file normalize $::env(CHECK_GRADE)]" text] != 1} {
    check_fail "$::env(CHECK_SDC) does not source the grade once"
  }
  set copy [file rootname $::env(CHECK_REPORT)].sdc
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_sdc $copy
}

proc sta_pin {term} {
  if {[is_port $term]} {
    set pin [get_ports -quiet [$term getName]]
  } else {
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
  if {[llength $pin] != 1} { check_fail "the timer finds no pin [root_name $term]" }
  return $pin
}

# a port held by a case reads a slack from its input delay alone, so ports take their slack from a path
proc slack_ps {term bound} {
  if {[is_port $term]} {
    set paths [find_timing_paths -through [sta_pin $term] -path_delay $bound -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return unconstrained }
    return [get_property [lindex $paths 0] slack]
  }
  set slack [get_property [sta_pin $term] slack_$bound]
  if {![string is double -strict $slack]} { check_fail "no $bound slack at [root_name $term]: '$slack'" }
  expr {abs($slack) > 1e6 ? "unconstrained" : $slack}
}

# pins over a limit, from the timer's own report of violators
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set found {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {[regexp {^\s*$|^Pin\s+Limit|^-+$} $line]} continue
    if {$section ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin]} {
      dict lappend found $section $pin
      continue
    }
    check_fail "unparsed line of the limit report: $line"
  }
  return $found
}

proc tree_of_pins {} {
  set owner {}
  foreach root [array names ::tree] {
    foreach net [dict get $::tree($root) nets] {
      foreach iterm [$net getITerms] {
        dict set owner "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" $root
      }
      foreach bterm [$net getBTerms] { dict set owner [$bterm getName] $root }
    }
  }
  return $owner
}

if {$part eq "placement"} {
  read_mode
  source $platform/setRC.tcl
  estimate_parasitics -placement

  # with the repair in place
  unset_case_analysis [get_ports scan_en]
  set violations [limit_violations]
  set_case_analysis 0 [get_ports scan_en]
  set owner [tree_of_pins]
  set still {}
  dict for {limit pins} $violations {
    foreach pin $pins {
      if {[dict exists $owner $pin]} { dict set still $limit [dict get $owner $pin] 1 }
    }
  }
  set slacks {}
  foreach root [array names tree] {
    set slack [slack_ps $root max]
    dict set tree($root) repaired_slack $slack
    if {$slack ne "unconstrained"} { lappend slacks $slack }
  }
  lappend lines "with the repair, placement estimate at $corner"
  lappend lines "    root_setup_slack_ps [spread $slacks] unconstrained [expr {[array size tree] - [llength $slacks]}]"
  foreach limit {slew capacitance fanout} {
    lappend lines "    trees_over_$limit [expr {[dict exists $still $limit] ? [dict size [dict get $still $limit]] : 0}]"
  }

  # take the repair out again: buffers by the resizer, by explicit name, inverters by joining their nets
  set buffers {}
  set inverters {}
  dict for {name inst} $members {
    if {[cell_kind [$inst getMaster]] eq "buffer"} { lappend buffers [$inst getName] } else { lappend inverters $inst }
  }
  set before [llength [$block getInsts]]
  if {[llength $buffers] > 0} { remove_buffers {*}$buffers }
  if {[llength [$block getInsts]] != $before - [llength $buffers]} {
    check_fail "remove_buffers took [expr {$before - [llength [$block getInsts]]}] instances for [llength $buffers] listed"
  }
  dict for {name inst} $members {
    if {[cell_kind [$inst getMaster]] eq "buffer" && [$block findInst [$inst getName]] ne "NULL"} {
      check_fail "remove_buffers left $name"
    }
  }
  foreach inst $inverters {
    set input [[signal_input $inst] getNet]
    foreach output [signal_outputs $inst] {
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $input
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
    }
    odb::dbInst_destroy $inst
  }

  # the nets of each tree without the repair
  foreach root [array names tree] {
    lassign [tree_of $root] nets passed loads
    if {[llength $loads] != [dict get $tree($root) fanout]} { check_fail "the tree of [root_name $root] lost loads" }
    foreach inst $passed {
      if {[dict exists $members [plain [$inst getName]]]} { check_fail "[plain [$inst getName]] is still in place" }
    }
    dict set tree($root) nets $nets
  }
  estimate_parasitics -placement

  # limits with scan_en free, as the placement repair builds its tree, and setup with it held
  unset_case_analysis [get_ports scan_en]
  set violations [limit_violations]
  set_case_analysis 0 [get_ports scan_en]
  set owner [tree_of_pins]
  foreach root [array names tree] {
    dict set tree($root) broken {}
  }
  foreach limit {slew capacitance fanout} {
    if {![dict exists $violations $limit]} continue
    foreach pin [dict get $violations $limit] {
      if {![dict exists $owner $pin]} continue
      set root [dict get $owner $pin]
      if {$limit ni [dict get $tree($root) broken]} { dict lappend tree($root) broken $limit }
    }
  }
  set slacks {}
  foreach root [array names tree] {
    set slack [slack_ps $root max]
    dict set tree($root) slack $slack
    if {$slack ne "unconstrained"} { lappend slacks $slack }
    if {$slack ne "unconstrained" && $slack < 0} { dict lappend tree($root) broken setup }
  }
  lappend lines "without the repair, placement estimate at $corner, limits with scan_en free, setup with scan_en held"
  lappend lines "    root_setup_slack_ps [spread $slacks] unconstrained [expr {[array size tree] - [llength $slacks]}]"

  # each tree counts under the first limit that it breaks
  set reasons {slew capacitance fanout setup none}
  foreach reason $reasons {
    set reason_trees($reason) 0
    set reason_members($reason) 0
  }
  set overlaps {}
  set overlap_trees {}
  set by_root {}
  foreach root [array names tree] {
    set broken [dict get $tree($root) broken]
    set reason none
    foreach candidate $reasons {
      if {$candidate in $broken} { set reason $candidate; break }
    }
    set count [llength [dict get $tree($root) members]]
    incr reason_trees($reason)
    incr reason_members($reason) $count
    dict set tree($root) reason $reason
    if {[llength $broken] > 1} {
      dict incr overlap_trees [join [lsort $broken] +]
      dict incr overlaps [join [lsort $broken] +] $count
    }
    dict set by_root [dict get $tree($root) kind] $reason [expr {[dict exists $by_root [dict get $tree($root) kind] $reason] ?
      [dict get $by_root [dict get $tree($root) kind] $reason] + $count : $count}]
  }
  set total_trees 0
  set total_members 0
  foreach reason $reasons {
    lappend lines "placement_reason $reason trees $reason_trees($reason) instances $reason_members($reason)"
    incr total_trees $reason_trees($reason)
    incr total_members $reason_members($reason)
  }
  if {$total_trees != [array size tree] || $total_members != [dict size $members]} {
    check_fail "the reasons hold $total_trees trees and $total_members instances"
  }
  dict for {overlap count} $overlaps {
    lappend lines "placement_overlap $overlap trees [dict get $overlap_trees $overlap] instances $count"
  }
  dict for {kind counts} $by_root {
    set row "placement_reason_by_root {$kind}"
    foreach reason $reasons {
      append row " $reason [expr {[dict exists $counts $reason] ? [dict get $counts $reason] : 0}]"
    }
    lappend lines $row
  }
}

proc bins {values edges} {
  set row ""
  set low -inf
  foreach high [concat $edges inf] {
    set count 0
    foreach value $values {
      if {$value >= $low && $value < $high} { incr count }
    }
    append row " from $low to $high $count"
    set low $high
  }
  string trim $row
}

if {$part in {setup hold} && $parasitics eq ""} {
  lappend lines "no parasitics given, so the $part part is not timed"
} elseif {$part in {setup hold}} {
  set ::clock_tree_built 1
  read_mode
  set_propagated_clock [all_clocks]
  read_spef $parasitics
  lappend lines "with the repair in place, [file tail $parasitics] at $corner"
}

if {$part eq "setup" && $parasitics ne ""} {
  set groups {}
  foreach root [array names tree] {
    set slack [slack_ps $root max]
    set kind [dict get $tree($root) kind]
    if {$slack eq "unconstrained"} {
      dict lappend groups $kind unconstrained
    } else {
      dict lappend groups $kind $slack
    }
  }
  dict for {kind values} $groups {
    set timed [lsearch -all -inline -not -exact $values unconstrained]
    lappend lines "setup_root_slack {$kind} trees [llength $values] unconstrained [expr {[llength $values] - [llength $timed]}]"
    lappend lines "    slack_ps [spread $timed]"
    lappend lines "    [bins $timed {0 10 25 50 100}]"
  }
}

# hold at the ends behind the buffers, with scan_en free as the hold repair had it
if {$part eq "hold" && $parasitics ne ""} {
  if {![info exists ::env(HOLD_SLACK_MARGIN)]} { check_fail "HOLD_SLACK_MARGIN is not set" }
  set margin $::env(HOLD_SLACK_MARGIN)
  unset_case_analysis [get_ports scan_en]
  set ends {}
  set launches {}
  foreach root [array names tree] {
    foreach end [dict get $tree($root) load_terms] {
      if {[dict exists $ends $end]} continue
      dict set ends $end [slack_ps $end min]
      dict set launches $end [dict get $tree($root) kind]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  foreach field {end launch} {
    set groups {}
    dict for {end slack} $ends {
      set key [expr {$field eq "end" ? [load_kind $end] : [dict get $launches $end]}]
      dict lappend groups $key $slack
    }
    dict for {key values} $groups {
      set timed [lsearch -all -inline -not -exact $values unconstrained]
      lappend lines "hold_${field}_slack {$key} ends [llength $values] unconstrained [expr {[llength $values] - [llength $timed]}]"
      lappend lines "    slack_ps [spread $timed]"
      lappend lines "    [bins $timed [list 0 $margin [expr {2 * $margin}] [expr {4 * $margin}]]]"
    }
  }
  set timed [lsearch -all -inline -not -exact [dict values $ends] unconstrained]
  lappend lines "hold_ends [dict size $ends] timed [llength $timed] layout_margin_ps $margin"
  lappend lines "    slack_ps [spread $timed]"
}

write_report
puts "repair-causes: $part, [dict size $members] instances of $class in [array size tree] trees"
