proc fail {message} {
  puts "ERROR hold-correlation: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} { fail "missing input: '$path'" }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

# endpoint tables
#
# one line an endpoint: name, kind, netlist signature of its cone, the same with placement, then the hold
# slack at FF with scan_en held at 0 and with scan_en free ("-" where the end is not timed in that mode)

proc endpoint_term {name} {
  set pin $::end_pin($name)
  if {[$pin is_top_level_port]} {
    set term [sta::sta_to_db_port [get_ports $name]]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL" || $term eq ""} { fail "no database object for endpoint $name" }
  return $term
}

proc endpoint_kind {name} {
  set pin $::end_pin($name)
  if {[$pin is_top_level_port]} { return port }
  set iterm [endpoint_term $name]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* [$master getName]]} { return gate }
  switch -- [[$iterm getMTerm] getName] {
    D { return data }
    SI { return scan }
    SE { return scan_enable }
  }
  return other
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend iterms $iterm
  }
  return $iterms
}

proc cell_entry {inst} {
  return [list [$inst getName] [[$inst getMaster] getName]]
}

proc place_entry {inst} {
  return [list [$inst getLocation] [$inst getOrient]]
}

# a net's signature covers its driver, every load, and the cone behind the driver: combinational cells
# are followed through their inputs, registers, clock gates and macros through their clock pin only
proc net_signature {net} {
  if {[info exists ::net_signature($net)]} { return $::net_signature($net) }
  set ::net_signature($net) {loop loop}

  set cells {}
  set places {}
  set behind {}
  foreach bterm [$net getBTerms] {
    lappend cells [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend cells [concat [cell_entry $inst] [[$iterm getMTerm] getName]]
    lappend places [place_entry $inst]
    if {![$iterm isOutputSignal]} continue
    set master [$inst getMaster]
    set sequential [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
    foreach input [signal_iterms $inst] {
      if {[$input isOutputSignal]} continue
      set pin [[$input getMTerm] getName]
      if {$sequential && $pin ni {CLK clk}} continue
      lappend behind [net_signature [$input getNet]]
    }
  }

  set cells [lsort $cells]
  set places [lsort $places]
  set netlist [list $cells [lsort [lmap pair $behind { lindex $pair 0 }]]]
  set placed [list $cells $places [lsort [lmap pair $behind { lindex $pair 1 }]]]
  set ::net_signature($net) [list [digest $netlist] [digest $placed]]
  return $::net_signature($net)
}

proc digest {text} {
  return [format %08x%08x [zlib crc32 $text] [zlib adler32 $text]]
}

# the endpoint's own clock pin joins the signature of its data pin
proc endpoint_signature {name} {
  set term [endpoint_term $name]
  if {[$term getNet] eq "NULL"} { fail "no net on endpoint $name" }
  set parts [list [net_signature [$term getNet]]]
  if {![$::end_pin($name) is_top_level_port]} {
    foreach input [signal_iterms [$term getInst]] {
      if {[[$input getMTerm] getName] in {CLK clk}} { lappend parts [net_signature [$input getNet]] }
    }
  }
  return [list [digest [lmap pair $parts { lindex $pair 0 }]] [digest [lmap pair $parts { lindex $pair 1 }]]]
}

proc hold_slacks {} {
  set slacks [dict create]
  set paths [find_timing_paths -path_delay min -corner ff -group_path_count 10000000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set ::end_pin($name) $pin
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { fail "no slack on $name: '$slack'" }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
  }
  return $slacks
}

proc write_endpoints {} {
  set ::timing_corners {ff FF}
  source flow/libraries.tcl
  read_db [require_file [setting HOLD_DB]]
  set ::clock_tree_built 1
  source flow/constraints.tcl
  set_propagated_clock [all_clocks]

  set parasitics [setting HOLD_PARASITICS]
  switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef -corner ff [require_file $parasitics] }
  }

  set held [hold_slacks]
  unset_case_analysis [get_ports scan_en]
  set free [hold_slacks]
  set_case_analysis 0 [get_ports scan_en]
  if {[dict size $held] < 1000 || [dict size $free] < [dict size $held]} {
    fail "too few timed endpoints: [dict size $held] with scan_en at 0, [dict size $free] with it free"
  }

  interp recursionlimit {} 100000
  set table [setting HOLD_TABLE]
  file mkdir [file dirname $table]
  set channel [open $table.next w]
  puts $channel "# [setting HOLD_DB] $parasitics"
  foreach name [lsort [dict keys $free]] {
    set kind [endpoint_kind $name]
    lassign [endpoint_signature $name] netlist placed
    set slack_held [expr {[dict exists $held $name] ? [format %.3f [dict get $held $name]] : "-"}]
    puts $channel [join [list $name $kind $netlist $placed $slack_held [format %.3f [dict get $free $name]]] \t]
  }
  close $channel

  # hold buffers by name, so that the stage that added each one can be told
  set channel [open $table.buffers w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { puts $channel [$inst getName] }
  }
  close $channel
  file rename -force $table.next $table
  puts "hold-correlation: [dict size $held] ends with scan_en at 0, [dict size $free] with it free, written to $table"
}

# comparison

proc read_table {path} {
  set channel [open [require_file $path]]
  set rows [dict create]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    lassign $fields name kind netlist placed held free
    if {[llength $fields] != 6 || $kind ni {port macro gate data scan scan_enable other}
        || ![regexp {^[0-9a-f]{16}$} $netlist] || ![regexp {^[0-9a-f]{16}$} $placed]
        || !($held eq "-" || [string is double -strict $held]) || ![string is double -strict $free]} {
      fail "$path:$number: unparsed line: $line"
    }
    dict set rows $name [list $kind $netlist $placed $held $free]
  }
  close $channel
  if {[dict size $rows] < 1000} { fail "$path holds [dict size $rows] endpoints" }
  return $rows
}

proc read_names {path} {
  set channel [open [require_file $path]]
  set names [dict create]
  while {[gets $channel line] >= 0} {
    if {![regexp {^hold\S*$} $line]} { fail "$path: unparsed line: $line" }
    dict set names $line 1
  }
  close $channel
  return $names
}

# nearest rank
proc percentile {sorted fraction} {
  set count [llength $sorted]
  set rank [expr {max(1, int(ceil($fraction * $count)))}]
  return [lindex $sorted [expr {$rank - 1}]]
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} { return "count 0" }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / $count}]
  set squares 0.0
  foreach value $values { set squares [expr {$squares + ($value - $mean) ** 2}] }
  set deviation [expr {$count > 1 ? sqrt($squares / ($count - 1)) : 0.0}]
  set line [format "count %d mean %.2f sd %.2f" $count $mean $deviation]
  foreach {label fraction} {p0.1 0.001 p1 0.01 p5 0.05 p50 0.5 p95 0.95} {
    append line [format " %s %.2f" $label [percentile $sorted $fraction]]
  }
  append line [format " worst %.2f" [lindex $sorted 0]]
  return $line
}

# sign-off minus estimate, by mode, by cone state, by class of end, for ends under 20 ps and for all
proc compare {out label estimate final} {
  set values [dict create]
  set worst [dict create]
  set matched 0
  set changed_netlist 0
  set changed_placement 0
  foreach mode {held free} column {3 4} {
    foreach name [dict keys $estimate] {
      if {![dict exists $final $name]} continue
      lassign [dict get $estimate $name] kind netlist placed
      lassign [dict get $final $name] - final_netlist final_placed
      set before [lindex [dict get $estimate $name] $column]
      set after [lindex [dict get $final $name] $column]
      if {$before eq "-" || $after eq "-"} continue
      if {$mode eq "free"} {
        incr matched
        if {$netlist ne $final_netlist} { incr changed_netlist } elseif {$placed ne $final_placed} { incr changed_placement }
      }
      set cone [expr {$netlist ne $final_netlist ? "netlist" : ($placed ne $final_placed ? "placement" : "same")}]
      set difference [expr {$after - $before}]
      foreach group [list all $kind] {
        foreach near [expr {$before < 20.0 ? {under20 all} : {all}}] {
          dict lappend values "$mode $cone $group $near" $difference
          if {$cone ne "netlist"} { dict lappend values "$mode placed_or_same $group $near" $difference }
          dict lappend values "$mode any $group $near" $difference
          if {![dict exists $worst "$mode $cone $group $near"] ||
              $difference < [lindex [dict get $worst "$mode $cone $group $near"] 0]} {
            dict set worst "$mode $cone $group $near" [list $difference $name $before $after]
          }
        }
      }
    }
  }

  set most [expr {max([dict size $estimate], [dict size $final])}]
  if {$matched < 0.95 * $most} { fail "$label: $matched ends matched of $most" }
  puts $out [format "%s matched %d netlist_changed %d placement_changed %d unchanged %d" \
    $label $matched $changed_netlist $changed_placement [expr {$matched - $changed_netlist - $changed_placement}]]
  foreach mode {held free} {
    foreach cone {same placed_or_same any} {
      foreach group {all data scan macro scan_enable gate port other} {
        foreach near {under20 all} {
          set key "$mode $cone $group $near"
          if {![dict exists $values $key]} continue
          puts $out "$label $key [statistics [dict get $values $key]]"
        }
      }
    }
    foreach near {under20 all} {
      set key "$mode same all $near"
      if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] difference name before after
        puts $out [format "%s worst %s same %s %.2f at %s (estimate %.2f, final %.2f)" \
          $label $mode $near $difference $name $before $after]
      }
    }
  }
}

# the stage log's hold repair tables, to tell the slack of the ends it started from
proc log_repairs {out path} {
  set channel [open [require_file $path]]
  set found 0
  set expect ""
  while {[gets $channel line] >= 0} {
    if {[regexp {Found ([0-9]+) endpoints with hold violations} $line -> ends]} {
      set expect header
      continue
    }
    if {$expect eq "header"} {
      if {![string match "Iteration | Resized | Buffers*" $line]} { fail "$path: unparsed hold table: $line" }
      set expect rule
      continue
    }
    if {$expect eq "rule"} { set expect first; continue }
    if {$expect eq "first"} {
      if {![regexp {^\s+0 \|\s+0 \|\s+0 \|\s+0 \|\s+\S+ \|\s+(-?[0-9.]+) \|\s+(-?[0-9.]+) \|\s+(\S+)} $line -> wns tns end]} {
        fail "$path: unparsed hold table row: $line"
      }
      set expect final
      continue
    }
    if {$expect eq "final"} {
      if {![regexp {^\s+final \|\s+([0-9]+) \|\s+([0-9]+) \|} $line -> resized buffers]} { continue }
      puts $out [format "stage_log hold_repair ends %d start_wns %.3f start_tns %.3f resized %d buffers %d" \
        $ends $wns $tns $resized $buffers]
      incr found
      set expect ""
    }
  }
  close $channel
  if {$expect ne ""} { fail "$path: a hold repair table has no final row" }
  if {$found == 0} { fail "$path: no hold repair table" }
}

proc write_comparison {} {
  set cts [read_table [setting HOLD_CTS_TABLE]]
  set grt [read_table [setting HOLD_GRT_TABLE]]
  set signoff [read_table [setting HOLD_SIGNOFF_TABLE]]
  set extracted [read_table [setting HOLD_EXTRACTED_TABLE]]

  set report [setting HOLD_REPORT]
  set out [open $report.next w]
  compare $out cts_signoff $cts $signoff
  compare $out grt_signoff $grt $signoff
  compare $out cts_extracted $cts $extracted
  compare $out grt_extracted $grt $extracted
  compare $out extracted_signoff $extracted $signoff

  set at_cts [read_names [setting HOLD_CTS_TABLE].buffers]
  set at_grt [read_names [setting HOLD_GRT_TABLE].buffers]
  set at_eco [read_names [setting HOLD_SIGNOFF_TABLE].buffers]
  set added_grt [llength [lmap name [dict keys $at_grt] { if {[dict exists $at_cts $name]} continue; set name }]]
  set added_eco [llength [lmap name [dict keys $at_eco] { if {[dict exists $at_grt $name]} continue; set name }]]
  set removed [llength [lmap name [dict keys $at_cts] { if {[dict exists $at_eco $name]} continue; set name }]]
  puts $out "hold_buffers cts [dict size $at_cts] grt [dict size $at_grt] added_grt $added_grt final [dict size $at_eco]\
    added_eco $added_eco cts_buffers_gone $removed"
  log_repairs $out [setting HOLD_GRT_LOG]
  close $out
  file rename -force $report.next $report
  puts "hold-correlation: report written to $report"
}

switch -- [setting HOLD_STEP] {
  endpoints { write_endpoints }
  compare { write_comparison }
  default { fail "HOLD_STEP must be endpoints or compare" }
}
