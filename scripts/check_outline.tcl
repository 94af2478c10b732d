set check_name check-outline
source scripts/check_kit.tcl

set aspect_target 1.5
set utilization_target $::env(CORE_UTILIZATION)
set utilization_margin 1.0
set margin_um $::env(CORE_MARGIN)

# the level's locked area goal
set limits [open [require_file $::env(CHECK_LIMITS)]]
set text [read $limits]
close $limits
if {![regexp {\[\[goal\]\]\s*figure = "die_area_um2"\s*max = ([0-9.]+)} $text -> die_limit]} {
  check_fail "$::env(CHECK_LIMITS) has no die_area_um2 goal"
}

# cells with taps, and macros, over a core CORE_MARGIN inside the die, with fill and decap left out
proc measure {path placed} {
  set channel [open [require_file $path]]
  set dbu ""
  set die ""
  set section ""
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;$} $line -> x1 y1 x2 y2]} {
      set die [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      continue
    }
    if {[regexp {^COMPONENTS [0-9]+ ;$} $line]} { set section components; continue }
    if {$line eq "END COMPONENTS"} { set section ""; continue }
    if {$section ne "components"} continue
    if {[regexp {^- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( -?[0-9]+ -?[0-9]+ \) [NSEWF]+( \+ .*)? ;$} $line -> name cell]} {
    } elseif {!$placed && [regexp {^- (\S+) (\S+)( \+ SOURCE \S+)? ;$} $line -> name cell]} {
    } else {
      check_fail "$path:$line_number: unparsed or unplaced component: $line"
    }
    if {[string match FILLER* $cell] || [string match DECAP* $cell]} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { check_fail "$path:$line_number: no LEF for $cell" }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  close $channel
  if {$dbu eq "" || $die eq ""} { check_fail "$path has no UNITS or DIEAREA" }
  if {$cells == 0} { check_fail "$path has no placed cell" }

  # LEF sizes are in the database's units, which are the DEF's here
  set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set to_um2 [expr {1.0 / $lef_dbu / $lef_dbu}]
  lassign $die width height
  set die_width [expr {double($width) / $dbu}]
  set die_height [expr {double($height) / $dbu}]
  set core_width [expr {$die_width - 2 * $::margin_um}]
  set core_height [expr {$die_height - 2 * $::margin_um}]
  if {$core_width <= 0 || $core_height <= 0} { check_fail "$path: the die is smaller than twice the core margin" }
  set cell_area [expr {$cell_area * $to_um2}]
  set macro_area [expr {$macro_area * $to_um2}]
  return [dict create die_width $die_width die_height $die_height core_width $core_width core_height $core_height \
    cells $cells cell_area $cell_area macro_area $macro_area \
    utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

read_kit_lefs
set floorplan [measure $::env(CHECK_FLOORPLAN_DEF) 0]
set final [measure $::env(CHECK_DEF) 1]

puts [format "%-10s %10s %10s %10s %10s %8s %12s %12s %8s" layout die_w_um die_h_um core_w_um core_h_um ratio cell_um2 macro_um2 util_pct]
foreach {label figures} [list floorplan $floorplan final $final] {
  dict with figures {
    puts [format "%-10s %10.3f %10.3f %10.3f %10.3f %8.4f %12.1f %12.1f %8.2f" $label $die_width $die_height \
      $core_width $core_height [expr {$die_width / $die_height}] $cell_area $macro_area $utilization]
  }
}
puts "utilization: cells with taps, and macros, over a core [format %.2f $margin_um] um inside the die"

set misses {}
set ratio [expr {[dict get $final die_width] / [dict get $final die_height]}]
if {abs($ratio - $aspect_target) > 0.005 * $aspect_target} {
  lappend misses [format "outline_ratio %.4f" $ratio]
}
if {[dict get $final die_width] != [dict get $floorplan die_width] || [dict get $final die_height] != [dict get $floorplan die_height]} {
  lappend misses [format "outline_changed %.3fx%.3f" [dict get $final die_width] [dict get $final die_height]]
}
set die_area [expr {[dict get $final die_width] * [dict get $final die_height]}]
if {$die_area > $die_limit} {
  lappend misses [format "die_area %.1f um2 over %s" $die_area $die_limit]
}
set start [dict get $floorplan utilization]
if {abs($start - $utilization_target) > $utilization_margin} {
  lappend misses [format "floorplan_utilization_pct %.2f" $start]
}
foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} { exit 1 }
puts [format "check-outline: %.3f x %.3f um (%.1f um2, at most %s), ratio %.4f, %.2f%% at the floorplan and %.2f%% final" \
  [dict get $final die_width] [dict get $final die_height] $die_area $die_limit $ratio $start \
  [dict get $final utilization]]
