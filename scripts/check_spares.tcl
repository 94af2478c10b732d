set check_name check-spares
source scripts/check_kit.tcl

set share_limit_pct 2.0
set distance_limit_um $::env(CHECK_SPARE_LIMIT_UM)

# the timer's register list takes every flop and latch that the Liberty describes, whatever its name
read_kit_lefs
read_kit_liberty TT
read_def [require_file $::env(CHECK_DEF)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

set misses [dict create]
proc miss {item text} { dict lappend ::misses $item $text }

# contents of a group, named as flow/spares.tcl names them
set contents [dict create]
set kind_count [dict create]
foreach master $::env(CHECK_SPARE_CELLS) {
  set kind [string tolower [lindex [split $master _] 0]]
  dict incr kind_count $kind
  dict set contents ${kind}_[expr {[dict get $kind_count $kind] - 1}] $master
}
set tie_master $::env(CHECK_SPARE_TIE_CELL)
if {[dict size $contents] == 0} { check_fail "no spare cells given" }

# spares by group
set groups [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match spare_* $name]} continue
  lappend spares $inst
  if {![regexp {^spare_([0-9]{3})_(.+)$} $name -> number part]} {
    miss spare_name "$name names no group"
    continue
  }
  dict set groups $number $part $inst
}

# spares that an eco has taken, named in the instance column of a csv list; the cell
# column, where there is one, must name the instance's master
set used [dict create]
set used_list [expr {[info exists ::env(CHECK_SPARE_USED)] ? $::env(CHECK_SPARE_USED) : ""}]
set with_list [expr {$used_list ne ""}]
if {$with_list} {
  package require csv
  set channel [open [require_file $used_list]]
  while {[gets $channel first] >= 0 && [string index $first 0] eq "#"} {}
  set header [csv::split [string trim $first]]
  set instance_column [lsearch -exact $header instance]
  set cell_column [lsearch -exact $header cell]
  if {$instance_column < 0} { check_fail "$used_list has no instance column" }
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [csv::split $line]
    set name [string trim [lindex $fields $instance_column]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_([0-9]{3})_(.+)$} $name -> number part] || $part eq "tie"} {
      miss spare_used "$name is listed, but is no spare gate or flop of the layout"
      continue
    }
    if {[dict exists $used $name]} {
      miss spare_used "$name is listed twice"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$cell_column >= 0 && [lindex [split $master _] 0] ne [string trim [lindex $fields $cell_column]]} {
      miss spare_used "$name is listed as [string trim [lindex $fields $cell_column]], but is $master"
    }
    dict set used $name $number
  }
  close $channel
}

# groups are numbered from 000 without gaps, so a number that holds no cell is a group removed whole
set last -1
foreach number [dict keys $groups] { set last [expr {max($last, [scan $number %d])}] }
set complete {}
for {set index 0} {$index <= $last} {incr index} {
  set number [format %03d $index]
  set members [expr {[dict exists $groups $number] ? [dict get $groups $number] : {}}]
  set missing {}
  set faults {}
  dict for {part master} [dict merge $contents [list tie $tie_master]] {
    if {![dict exists $members $part]} {
      lappend missing spare_${number}_$part
    } elseif {[[[dict get $members $part] getMaster] getName] ne $master} {
      lappend faults "spare_${number}_$part is [[[dict get $members $part] getMaster] getName], not $master"
    }
  }
  set extra [lmap part [dict keys $members] {
    expr {[dict exists $contents $part] || $part eq "tie" ? [continue] : "spare_${number}_$part"}
  }]
  if {[llength $missing]} { set faults [linsert $faults 0 "missing [join $missing {, }]"] }
  if {[llength $faults]} {
    miss spare_group "spare_$number incomplete: [join $faults {, }]"
  } else {
    lappend complete $number
  }
  if {[llength $extra]} { miss spare_group "spare_$number holds cells of no spare kind: $extra" }
}

# back through buffers and inverters to the port or output pin that drives a net, as a name, the driving instance
# and the number of inverters passed; repair can put inverter pairs on a scan link or on scan_en
proc source_of {net} {
  set inversions 0
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] NULL $inversions] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list undriven NULL $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [list "[plain [$inst getName]]/[[$driver getMTerm] getName]" $inst $inversions]
    }
    if {[string match INV* $master]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list open NULL $inversions]
}

# inputs: every pin on the group's own tie net, but for the scan flop's clock, scan enable and scan input, and
# for the functional inputs of a used spare, which must have left the tie
foreach number [lsort [dict keys $groups]] {
  set tie_net [$block findNet spare_${number}_tie_lo]
  set tie_driver [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
  if {$tie_driver eq "NULL" || [plain [[$tie_driver getInst] getName]] ne "spare_${number}_tie"} {
    miss spare_tie "spare_${number}_tie_lo is not driven by spare_${number}_tie"
  }
  dict for {part inst} [dict get $groups $number] {
    if {$part eq "tie"} continue
    set is_used [dict exists $used [plain [$inst getName]]]
    set connected 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "open" : [plain [$net getName]]}]
      set where "[plain [$inst getName]]/$pin on $net_name"
      set scan [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]

      # the scan flop joins the clock tree and the chains, so that it can take a function at an eco
      if {$scan && $pin eq "CLK"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"
            || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          miss spare_input "$where, which no clock buffer drives"
        }
      } elseif {$scan && $pin eq "SE"} {
        lassign [source_of $net] source driver inversions
        if {$source ne "scan_en" || $inversions % 2} {
          miss spare_input "$where, from $source through $inversions inverters, not scan_en"
        }
      } elseif {$scan && $pin eq "SI"} {
        lassign [source_of $net] source driver

        # an eco may delay a scan link with used spare gates for hold; the link is followed back through them
        while {$driver ne "NULL" && [dict exists $used [plain [$driver getName]]]
               && [[$driver getMaster] findMTerm SI] eq "NULL"} {
          set first [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
          if {$first eq "" || [$first getNet] eq "NULL"} break
          lassign [source_of [$first getNet]] source driver
        }
        if {![string match scan_in* $source] && ($driver eq "NULL" || [[$driver getMaster] findMTerm SI] eq "NULL")} {
          miss spare_input "$where, from $source, which is no scan flop or scan input"
        }
      } elseif {$is_used} {
        if {$net ne "NULL" && $net ne $tie_net} { incr connected }
      } elseif {$net eq "NULL" || $net ne $tie_net} {
        miss spare_input "$where, not spare_${number}_tie_lo"
      }
    }
    if {!$is_used} continue
    if {$connected == 0} { miss spare_used "[plain [$inst getName]] is listed, but every input is still on its tie" }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        miss spare_used "[plain [$inst getName]] is listed, but its [[$iterm getMTerm] getName] drives nothing"
      }
    }
  }
}

# placement
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss spare_locked "[plain [$inst getName]] is [$inst getPlacementStatus]"
  }
}

# area against the standard cells, spares included, without fill, decap and taps
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
if {$share > $share_limit_pct} { miss spare_share [format "%.2f%% of the standard-cell area" $share] }

# spares left after the eco, by cell type, and the groups that an eco can still take whole
set targets $complete
if {$with_list} {
  set unused_cells [dict create]
  set cells_of_master [dict create]
  foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {$master eq $tie_master} continue
    dict incr cells_of_master $master
    if {![dict exists $used [plain [$inst getName]]]} { dict incr unused_cells $master }
  }
  set used_groups [lsort -unique [dict values $used]]
  set targets {}
  foreach number $complete {
    if {$number ni $used_groups} { lappend targets $number }
  }
}

# each complete group's extent as the bounds of x + y and x - y over its cell centres, which give the largest
# Manhattan distance from any point at once; the tie cell is left out, since an eco takes no function from it
set extents {}
foreach number $targets {
  set sums {}
  set differences {}
  dict for {part inst} [dict get $groups $number] {
    if {$part eq "tie"} continue
    lassign [centre $inst] x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  lappend extents [list $number [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

# every register but the spares: flops and latches, macros and clock gates left out
set latch_cells [dict create]
foreach cell [all_registers -cells -level_sensitive] { dict set latch_cells [get_full_name $cell] 1 }
set registers 0
set latches 0
set spare_registers 0
set worst [list -1 "" ""]
set far {}
set limit [expr {$distance_limit_um * $dbu}]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match spare_* [plain [$inst getName]]]} {
    incr spare_registers
    continue
  }
  incr registers
  if {[dict exists $latch_cells [get_full_name $cell]]} { incr latches }
  lassign [centre $inst] x y
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  set nearest ""
  foreach extent $extents {
    lassign $extent number sum_low sum_high difference_low difference_high
    set distance [expr {max($sum - $sum_low, $sum_high - $sum,
      $difference - $difference_low, $difference_high - $difference)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance spare_$number] }
  }
  set name [plain [$inst getName]]
  if {$nearest eq ""} {
    if {!$with_list} { miss spare_distance "$name: no complete group" }
    continue
  }
  lassign $nearest distance group
  if {$distance > [lindex $worst 0]} { set worst [list $distance $name $group] }
  if {$distance > $limit} { lappend far [list $distance $name $group] }
}

# after an eco the distance is a figure for planning the next one, not a limit
if {$with_list} {
  set far_count [llength $far]
  set far {}
}
foreach entry [lsort -real -decreasing -index 0 $far] {
  lassign $entry distance name group
  miss spare_distance "$name [um $distance] um from $group, the nearest complete group"
}

puts "spare groups [expr {$last + 1}], complete [llength $complete]"
puts "spare cells [llength $spares], spare registers $spare_registers"
puts [format "spare_area_um2 %.2f of %.2f um2 of standard cells (fill, decap and taps left out, spares counted)" \
  [expr {$spare_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
puts [format "spare_share_pct %.2f (limit %.0f)" $share $share_limit_pct]
puts "registers $registers besides the spares, [expr {$registers - $latches}] flops and $latches latches"
if {$with_list} {
  puts "spare cells used [dict size $used] in [llength $used_groups] groups, from $used_list"
  foreach name [lsort [dict keys $used]] { puts "used $name [[[$block findInst $name] getMaster] getName]" }
  dict for {master count} $cells_of_master {
    puts "unused $master [expr {[dict exists $unused_cells $master] ? [dict get $unused_cells $master] : 0}] of $count"
  }
  puts "complete unused groups [llength $targets] of [expr {$last + 1}]"
  if {[lindex $worst 0] >= 0} {
    lassign $worst distance name group
    puts "NOTE spare_distance_um [um $distance] from $name to $group, the nearest complete unused group"
  } else {
    puts "NOTE spare_distance_um none, no complete unused group is left"
  }
  puts "registers beyond [format %.0f $distance_limit_um] um of a complete unused group $far_count"
} else {
  if {[lindex $worst 0] >= 0} {
    lassign $worst distance name group
    puts "spare_distance_um [um $distance] (limit [format %.0f $distance_limit_um]) from $name to $group"
  }
  puts "registers beyond the limit [llength $far]"
}

foreach item [dict keys $misses] {
  set texts [dict get $misses $item]
  foreach text [lrange $texts 0 19] { puts "MISS $item $text" }
  if {[llength $texts] > 20} { puts "MISS $item and [expr {[llength $texts] - 20}] more" }
}
if {[dict size $misses]} { exit 1 }
if {$with_list} {
  puts "check-spares: [dict size $used] used spares present and locked, every other spare input on its tie,\
    [llength $targets] complete unused groups"
} else {
  puts "check-spares: [llength $complete] complete groups, every register within $distance_limit_um um of one"
}
