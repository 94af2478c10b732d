set check_name check-clock-layers
source scripts/check_kit.tcl
source scripts/clock_tree.tcl

read_kit_lefs
read_kit_liberty TT
read_def [require_file $::env(CHECK_DEF)]
read_sdc [require_file $::env(CHECK_SDC)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_layers {M6 M7}

# wires and vias below the trunk layers are pin access where they lie wholly within this distance of a pin of their net
set access_um 1.5
set reach [expr {round($access_um * $dbu)}]

if {[catch {walk_clock_tree [clock_ports]} message]} { check_fail $message }

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {min($x1, $x2) >= $left - $::reach && max($x1, $x2) <= $right + $::reach
        && min($y1, $y2) >= $bottom - $::reach && max($y1, $y2) <= $top + $::reach} {
      return 1
    }
  }
  return 0
}

# pieces of wire as layer, length in dbu and pin access
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set boxes [pin_boxes $net]
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set last ""
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne ""} {
          lassign $last x1 y1
          lassign $point x2 y2
          set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          lappend pieces [list $layer $length [near_pin $boxes $x1 $y1 $x2 $y2]]
        }
        set last $point
      } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$last eq ""} { check_fail "[$net getName]: a via with no point before it" }
        lassign $last x y
        lappend pieces [list via:$bottom 0 [near_pin $boxes $x $y $x $y]]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      } $odb::dbWireDecoder_RECT {
        if {$last eq ""} { check_fail "[$net getName]: a patch with no point before it" }
        lassign $last x y
        lappend pieces [list $layer 0 [near_pin $boxes $x $y $x $y]]
      } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM - $odb::dbWireDecoder_RULE {
      } $odb::dbWireDecoder_VWIRE {
        check_fail "[$net getName] has a virtual wire, so the layout is not fully routed"
      } $odb::dbWireDecoder_END_DECODE {
        break
      } default {
        check_fail "[$net getName]: unknown wire opcode $opcode"
      }
  }
  return $pieces
}

# layers by class
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach class {trunk leaf} {
  set nets($class) 0
  set unrouted($class) {}
  set faults($class) {}
  set outside($class) 0
  foreach layer $layers { set length($class,$layer) 0 }
}
foreach name [lsort [array names tree_net]] {
  set class [lindex $tree_net($name) 0]
  set net [$block findNet $name]
  incr nets($class)
  set pieces [wire_pieces $net]
  if {![llength $pieces] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted($class) $name
    continue
  }
  set net_outside 0
  set net_layers {}
  foreach piece $pieces {
    lassign $piece layer piece_length access
    set metal [string map {via: {}} $layer]
    if {$metal ni $layers} { check_fail "$name: wire on unknown layer $layer" }
    incr length($class,$metal) $piece_length
    lappend net_layers $metal
    if {$metal ni $trunk_layers && !($access && [regexp {^M[1-5]$} $metal])} {
      incr net_outside [expr {max($piece_length, 1)}]
      lappend fault_layers($name) $layer
    }
  }
  set net_layers_of($name) [lsort -unique $net_layers]
  if {$net_outside > 0} {
    lappend faults($class) [list $name $net_outside]
    incr outside($class) $net_outside
  }
}

proc um {value} { format %.1f [expr {double($value) / $::dbu}] }

puts "pin access: wires and vias below M6 lying wholly within $access_um um of a pin of their own net"
puts "trunk: nets from the clock ports that reach a root gate, the root gates' outputs ([llength $root_gates] gates),"
puts "and buffer-only nets below them; leaf: nets that reach a register, macro or lower gate, and all below"
puts ""
puts [format "%-6s %6s %8s [join [lmap layer $layers {format %7s $layer}] { }] %10s %9s" class nets unrouted um_outside faulty]
foreach class {trunk leaf} {
  set row [format "%-6s %6d %8d" $class $nets($class) [llength $unrouted($class)]]
  foreach layer $layers { append row [format " %7s" [um $length($class,$layer)]] }
  append row [format " %10s %9d" [um $outside($class)] [llength $faults($class)]]
  puts $row
}
puts "(wire length in um per layer; um_outside counts wire below M6 beyond pin access and any wire above M7)"

set worst [lsort -integer -decreasing -index 1 $faults(trunk)]
if {[llength $worst]} {
  puts ""
  puts "trunk nets with wire outside M6 and M7 (worst first):"
  foreach fault [lrange $worst 0 19] {
    lassign $fault name amount
    puts [format "  %-40s %8s um  layers %s" $name [um $amount] [join [lsort -unique $fault_layers($name)] ,]]
  }
}
foreach class {trunk leaf} {
  if {[llength $unrouted($class)]} {
    puts "unrouted $class nets: [llength $unrouted($class)], for example [lrange $unrouted($class) 0 4]"
  }
}

set misses 0
if {[llength $unrouted(trunk)] + [llength $unrouted(leaf)] > 0} {
  puts "MISS clock_layers unrouted clock nets [expr {[llength $unrouted(trunk)] + [llength $unrouted(leaf)]}]"
  incr misses
}
if {[llength $faults(trunk)]} {
  puts "MISS clock_layers [llength $faults(trunk)] trunk nets with [um $outside(trunk)] um outside M6/M7"
  incr misses
}
if {$misses} { exit 1 }
puts "check-clock-layers: every trunk wire is on M6 and M7 apart from pin access"
