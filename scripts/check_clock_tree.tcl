set check_name check-clock-tree
source scripts/check_kit.tcl
source scripts/clock_tree.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0
set slew_limit 50.0

read_kit_lefs
read_kit_liberty $corner
read_def [require_file $::env(CHECK_DEF)]
read_sdc [require_file $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]
read_spef [require_file $::env(CHECK_SPEF)]

if {[catch {walk_clock_tree [clock_ports]} message]} { check_fail $message }

# in shift mode scan_en holds every clock gate's SE at 1 and the timer then passes no rising edge through
# the gate, so the case is lifted for these measurements. The tree is the same in both modes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "note: case analysis on scan_en lifted, so that clock edges pass the open clock gates"
}

# every clock net must carry extracted parasitics, so the drivers of the tree are looked up in the
# report of drivers without them, or with them on only some of their loads
set block [ord::get_db_block]
array set tree_driver {}
foreach name [array names tree_net] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tree_driver([string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) 1
    }
  }
  foreach bterm [$net getBTerms] { set tree_driver([string map {\\ {}} [$bterm getName]]) 1 }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sections 0
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
  } elseif {[regexp {^ +(\S+)$} $line -> driver]} {
    if {[info exists tree_driver([string map {\\ {}} $driver])]} { lappend unannotated $driver }
  } elseif {[string trim $line] ne ""} {
    check_fail "unparsed line of the parasitics annotation report: $line"
  }
}
if {$sections != 2} { check_fail "the parasitics annotation report has $sections of its 2 sections" }
if {[llength $unannotated]} {
  check_fail "[llength $unannotated] clock tree drivers lack parasitics, for example [lrange $unannotated 0 4]"
}

# insertion delay and skew at the register and macro clock pins of each clock, from late rising arrivals
# late rising arrivals at the register and at the macro clock pins of a clock, and the number of spare registers.
# A spare register hangs on a leaf net and an eco can give it a function, so it counts as a register here.
proc clock_arrivals {clock} {
  set registers {}
  set macros {}
  set unclocked {}
  set spares 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} { lappend macros $arrival } else { lappend registers $arrival }
    if {[string match spare_* [get_full_name $cell]]} { incr spares }
  }
  set name [get_property $clock name]
  if {[llength $unclocked]} {
    check_fail "[llength $unclocked] clock pins of $name have no rising clock arrival, for example [lrange $unclocked 0 2]"
  }
  if {![llength $registers]} { check_fail "$name reaches no register" }
  return [list $registers $macros $spares]
}

# insertion delay over registers and macros, skew over registers
set misses {}
puts "mode $mode, corner $corner, with the SDC's derates; latencies in ps"
puts [format "%-8s %9s %7s %7s %9s %9s %9s %9s %7s" clock registers spares macros reg_min reg_max macro_min \
  insertion skew]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  lassign [clock_arrivals $clock] registers macros spares
  set register_min [tcl::mathfunc::min {*}$registers]
  set register_max [tcl::mathfunc::max {*}$registers]
  set show_macro [expr {[llength $macros] ? [format %.1f [tcl::mathfunc::min {*}$macros]] : "-"}]
  set insertion [tcl::mathfunc::max {*}$registers {*}$macros]
  set skew [expr {$register_max - $register_min}]
  puts [format "%-8s %9d %7d %7d %9.1f %9.1f %9s %9.1f %7.1f" $clock_name [llength $registers] $spares \
    [llength $macros] $register_min $register_max $show_macro $insertion $skew]
  if {$insertion > $insertion_limit} {
    lappend misses [format "clock_insertion_ps %.0f (%s %s %s)" $insertion $clock_name $corner $mode]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "clock_skew_ps %.0f (%s %s %s)" $skew $clock_name $corner $mode]
  }
}

# slew at every pin of the tree, ports and clock pins included
set pins {}
foreach name [array names tree_net] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { check_fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lappend pins $pin
  }
  foreach bterm [$net getBTerms] {
    set pin [sta::find_pin [$bterm getName]]
    if {$pin eq "NULL" || $pin eq ""} { check_fail "no timing pin for port [$bterm getName]" }
    lappend pins $pin
  }
}
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { check_fail "no slew at [get_full_name $pin]" }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} { incr over }
}
puts [format "slew: %d pins on %d clock nets, worst %.1f ps at %s, %d over %.0f ps" \
  [llength $pins] [array size tree_net] $worst_slew $worst_pin $over $slew_limit]
if {$over} {
  lappend misses [format "clock_tree_slew_ps %.1f (%d pins, %s %s)" $worst_slew $over $corner $mode]
}

# the same without derates, for reference only
unset_timing_derate
foreach clock [all_clocks] {
  lassign [clock_arrivals $clock] registers macros
  puts [format "note: without derates %s has %.1f ps insertion and %.1f ps skew" [get_property $clock name] \
    [tcl::mathfunc::max {*}$registers {*}$macros] \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
}

foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} { exit 1 }
puts "check-clock-tree: $mode at $corner within [format %.0f $insertion_limit] ps insertion, [format %.0f $skew_limit] ps skew and [format %.0f $slew_limit] ps slew"
