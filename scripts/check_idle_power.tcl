set check_name check-idle-power
source scripts/check_kit.tcl

set idle_limit_pct 15.0

# release 2.0 holds release 1.1's energy a pixel: its 17.84 mW (10% under release 1.0's 19.823 mW) scaled from
# 909 to 800 ps
set load_goal_mw 20.27
if {[info exists ::env(CHECK_LOAD_GOAL_MW)]} { set load_goal_mw $::env(CHECK_LOAD_GOAL_MW) }
set annotation_floor_pct 95.0

read_kit_lefs
read_kit_liberty TT
read_def [require_file $::env(CHECK_DEF)]
read_sdc [require_file $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]

# extracted parasitics, or the placement estimate for an unrouted layout in development
if {$::env(CHECK_PARASITICS) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: placement estimate of the parasitics, not an extraction"
} else {
  read_spef [require_file $::env(CHECK_PARASITICS)]
}

# standard-cell power of one window, macros and pads left out
proc window_power {saif} {
  with_output_to_variable annotation { report_activity_annotation }
  set annotated ""
  set unannotated ""
  foreach line [split $annotation \n] {
    regexp {^saif\s+([0-9]+)$} [string trim $line] -> annotated
    regexp {^unannotated\s+([0-9]+)$} [string trim $line] -> unannotated
  }
  if {$annotated eq "" || $unannotated eq ""} { check_fail "unparsed activity annotation report for $saif" }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$coverage < $::annotation_floor_pct} {
    check_fail [format "%s annotates %.1f%% of the pins, under %.0f%%" $saif $coverage $::annotation_floor_pct]
  }

  with_output_to_variable report { report_power -digits 6 }
  set cells 0.0
  set groups {}
  foreach line [split $report \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match -* [lindex $words 0]] || [lindex $words 0] in {Group Power}
        || [regexp {^[0-9.]+%$} [lindex $words 0]]} {
      continue
    }
    lassign $words group internal switching leakage total
    if {![string is double -strict $total]} { check_fail "unparsed power report line: $line" }
    switch $group {
      Sequential - Combinational - Clock { set cells [expr {$cells + $total}] }
      Macro - Pad - Total {}
      default { check_fail "unknown power group $group" }
    }
    lappend groups $group
  }
  foreach group {Sequential Combinational Clock Macro Total} {
    if {$group ni $groups} { check_fail "the power report has no $group row" }
  }

  # spare registers hang on leaf nets and take clock power whenever their gate is open, so the spares stay in
  # the figure and are given apart
  set spares 0.0
  set scene [sta::cmd_scene]
  foreach cell [get_cells -quiet spare_*] {
    set spares [expr {$spares + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  return [list [expr {$cells * 1000.0}] $coverage [expr {$spares * 1000.0}]]
}

# one window a session, because activities read from a SAIF stay on pins that a later one leaves out.
# The idle session compares with the full-load figure written before it.
set window $::env(CHECK_WINDOW)
read_saif -scope $::env(CHECK_SCOPE) [require_file $::env(CHECK_SAIF)]
lassign [window_power $::env(CHECK_SAIF)] power_mw coverage spare_mw
puts [format "%s window: standard cells %.3f mW at TT, macros left out, %.1f%% of pins annotated" $window $power_mw $coverage]
set spare_registers [lsearch -all -glob [lmap cell [all_registers -cells] {get_full_name $cell}] spare_*]
puts [format "%s window: spare cells %.3f mW of it (%d cells, %d registers)" $window $spare_mw \
  [llength [get_cells -quiet spare_*]] [llength $spare_registers]]
set figure [open $::env(CHECK_FIGURE) w]
puts $figure [format %.6f $power_mw]
close $figure
if {$window ne "idle"} {
  puts [format "full load %.3f mW (goal at most %.2f)" $power_mw $load_goal_mw]
  if {$power_mw > $load_goal_mw} {
    puts [format "MISS load_power %.3f mW" $power_mw]
    exit 1
  }
  exit 0
}

set channel [open [require_file $::env(CHECK_LOAD_FIGURE)]]
set load_mw [string trim [read $channel]]
close $channel
if {![string is double -strict $load_mw] || $load_mw <= 0} { check_fail "no full-load figure in $::env(CHECK_LOAD_FIGURE)" }
set ratio [expr {100.0 * $power_mw / $load_mw}]
puts [format "full load %.3f mW, idle %.3f mW, idle_power_pct %.1f (limit %.0f)" $load_mw $power_mw $ratio $idle_limit_pct]
if {$ratio > $idle_limit_pct} {
  puts [format "MISS idle_power %.1f%% of full load" $ratio]
  exit 1
}
