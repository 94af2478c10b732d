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

# an empty clock takes every path group, the bounds of max_delay among them
proc slack_sum {clock delay corner} {
  set worst ""
  set total 0.0
  set group [expr {$clock eq "" ? {} : [list -path_group [list $clock]]}]
  set paths [find_timing_paths {*}$group -path_delay $delay -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq ""} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return "none 0" }
  return [format "%.1f %.1f" $worst $total]
}

proc report_stage {stage {extra {}}} {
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
  set fill 0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fill
      set fill_area [expr {$fill_area + $area}]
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
  if {$fill > 0} {
    lappend lines "fill_cells $fill"
    lappend lines [format "fill_area_um2 %.1f" $fill_area]
  }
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
  lassign [slack_sum "" max ss] wns tns
  lappend lines "setup_ss_ps all wns $wns tns $tns"
  lassign [slack_sum "" min ff] wns tns
  lappend lines "hold_ff_ps all wns $wns tns $tns"

  if {[info exists ::scan_summary]} {
    lappend lines {*}$::scan_summary
  }
  lappend lines {*}$extra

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

# the router's check on the whole database; every marker fails the stage
proc check_routing {report} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $report
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "the routing check left no markers category"
  }
  set ::drc_markers [$category getMarkerCount]
  if {$::drc_markers == 0 && [file size $report] > 0} {
    error "$report lists violations, but no marker was stored"
  }
  puts "drc_markers $::drc_markers"
  if {$::drc_markers > 0} {
    error "$::drc_markers routing violations, listed in $report"
  }
}

# the overflow of the final congestion table of global routing
proc global_route_overflow {log} {
  set file [open $log]
  set text [read $file]
  close $file
  set table [string first "Final congestion report" $text]
  if {$table < 0 || ![regexp -start $table -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
    $text -> horizontal vertical total]} {
    error "no final congestion table in $log"
  }
  return [list "overflow horizontal $horizontal vertical $vertical total $total"]
}

# insertion delay and skew of each clock, as the timer reports them
proc clock_summary {} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    with_output_to_variable latency { report_clock_latency -clock $clock }
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $latency -> early late]} {
      error "no latency line for $name"
    }
    with_output_to_variable setup { report_clock_skew -setup -clock $clock }
    with_output_to_variable hold { report_clock_skew -hold -clock $clock }
    if {![regexp -line {^\s*([-0-9.]+) setup skew$} $setup -> setup_skew] ||
        ![regexp -line {^\s*([-0-9.]+) hold skew$} $hold -> hold_skew]} {
      error "no skew line for $name"
    }
    lappend lines "clock_latency_ps $name min $early max $late"
    lappend lines "clock_skew_ps $name setup $setup_skew hold $hold_skew"
  }
  return $lines
}
