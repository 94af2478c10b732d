# before stitching, the open scan inputs (pattern */SI) may be left out
proc check_endpoints {{unstitched ""}} {
  with_output_to_variable found { check_setup -verbose -unconstrained_endpoints }
  set endpoints {}
  set other {}
  foreach line [split $found \n] {
    if {[string trim $line] eq ""} continue
    if {[string match " *" $line]} {
      if {$unstitched eq "" || ![string match $unstitched [string trim $line]]} { lappend endpoints $line }
    } else {
      lappend other $line
    }
  }
  if {[llength $endpoints] > 0 || ([llength $other] > 0 && $unstitched eq "")} {
    puts [join [concat $other $endpoints] \n]
    error "unconstrained endpoints"
  }
}

proc slack_sum {clock delay corner} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq ""} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return "none 0" }
  return [format "%.1f %.1f" $worst $total]
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

  # cell counts and areas
  set cells 0
  set taps 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] * $to_um * $to_um}]
  set die [$block getDieArea]

  set lines {}
  lappend lines "stage $stage"
  lappend lines [format "die_um %.3f %.3f" [expr {[$die dx] * $to_um}] [expr {[$die dy] * $to_um}]]
  lappend lines [format "core_um %.3f %.3f" [expr {[$core dx] * $to_um}] [expr {[$core dy] * $to_um}]]
  lappend lines "instances [expr {$cells + $taps + $macros}]"
  lappend lines "standard_cells $cells"
  lappend lines "tap_cells $taps"
  lappend lines "macros $macros"
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "macro_area_um2 %.1f" $macro_area]
  lappend lines [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [format "utilization_with_taps_pct %.2f" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  lappend lines [format "slvt_share_pct %.2f" [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0}]]

  # timing, setup at ss and hold at ff, in ps
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    lassign [slack_sum $name max ss] wns tns
    lappend lines "setup_ss_ps $name wns $wns tns $tns"
    lassign [slack_sum $name min ff] wns tns
    lappend lines "hold_ff_ps $name wns $wns tns $tns"
  }

  if {[info exists ::scan_summary]} {
    lappend lines {*}$::scan_summary
  }

  set report [open $::env(FLOW_DIR)/$stage.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 20} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
