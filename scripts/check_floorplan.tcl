set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(CHECK_DEF)

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the core of the flow lies CORE_MARGIN inside the die; a DEF gives only the rows, which stop at the macros
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set core [odb::Rect x [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set misses 0

proc result {check pass detail} {
  if {$pass} {
    puts "ok   $check: $detail"
  } else {
    puts "miss $check: $detail"
    incr ::misses
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc layer_number {name} {
  return [expr {[regexp {^M([0-9]+)$} $name -> number] ? $number : 0}]
}

# settings of the flow, and the die against the level's locked area goal
result settings [expr {$::env(OUTLINE_ASPECT) == 1.5}] \
  "utilization $::env(CORE_UTILIZATION)%, aspect $::env(OUTLINE_ASPECT)"
set limits [open $::env(CHECK_LIMITS)]
set text [read $limits]
close $limits
if {![regexp {\[\[goal\]\]\s*figure = "die_area_um2"\s*max = ([0-9.]+)} $text -> die_limit]} {
  error "$::env(CHECK_LIMITS) has no die_area_um2 goal"
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
result die_area [expr {$die_area <= $die_limit}] [format "%.1f um2 against at most %s" $die_area $die_limit]

# routing layers of the flow, and of the grade where the build has derived it
set signal_layers [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
set clock_layers [list $::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_CLK_ROUTING_LAYER)]
if {[info exists ::env(GRADE_TCL)] && [file exists $::env(GRADE_TCL)]} {
  set grade [open $::env(GRADE_TCL)]
  set text [read $grade]
  close $grade
  if {[regexp {set ::MIN_SIGNAL_LAYER (\S+)} $text -> low] && [regexp {set ::MAX_SIGNAL_LAYER (\S+)} $text -> high]} {
    lappend signal_layers $low $high
  }
  if {[regexp {set ::CLOCK_LAYERS \{([^\}]*)\}} $text -> layers]} {
    lappend clock_layers [lindex $layers 0] [lindex $layers end]
  }
}
set numbers [lmap layer $signal_layers {layer_number $layer}]
result signal_layers [expr {[tcl::mathfunc::min {*}$numbers] >= 1 && [tcl::mathfunc::max {*}$numbers] <= 7}] \
  "signals on [join [lsort -unique $signal_layers] {, }]"
result clock_layers [expr {[lsort -unique $clock_layers] eq {M6 M7}}] \
  "clock trunks on [join [lsort -unique $clock_layers] {, }]"
result chain_count [expr {$::env(SCAN_CHAINS) == 8}] "$::env(SCAN_CHAINS) scan chains"

# outline and utilization
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.5) < 0.005}] \
  "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.4f $ratio]"

set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    if {![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
if {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
    [format "%.2f%% of the core, cells and macros" $utilization]
} else {
  puts [format "note utilization: %.2f%% after placement repair" $utilization]
}

# macros by class, camera and part
array set mesh {}
array set stats {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {g_class\[([0-3])\][./]g_camera\[([0-3])\]} $name -> class camera]} {
    set mesh($class,$camera) $inst
  } elseif {$master eq "fakeram7_128x64" && [regexp {g_part\[([0-3])\]} $name -> part]} {
    set stats($part) $inst
  } else {
    result macro_names 0 "$name ($master) is no mesh or statistics macro"
  }
}
result macro_count [expr {[array size mesh] == 16 && [array size stats] == 4}] \
  "[array size mesh] mesh and [array size stats] statistics macros"

set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend turned "[$inst getName] [$inst getOrient]" }
}
result macro_rotation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? [join $turned ", "] : "no macro turned by 90 degrees"}]

# rows: odd node-row classes north in R0 and MY, even ones south in MX and R180
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set wrong {}
foreach key [array names mesh] {
  lassign [split $key ,] class camera
  set inst $mesh($key)
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $middle_y}]
  set orient [$inst getOrient]
  if {$class >= 2 && !($north && $orient in {R0 MY})} { lappend wrong "class $class camera $camera $orient" }
  if {$class < 2 && !(!$north && $orient in {MX R180})} { lappend wrong "class $class camera $camera $orient" }
}
result mesh_rows [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "misplaced: [join $wrong {, }]" : "classes 2 and 3 north in R0/MY, 0 and 1 south in MX/R180"}]

# facing pairs: a macro with its pins west has a partner of the same class, pins east, across a channel
proc facing {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
proc pairs {group {same_class 1}} {
  upvar $group members
  set faults {}
  foreach key [array names members] {
    set inst $members($key)
    if {[facing $inst] ne "west"} continue
    set box [$inst getBBox]
    set found 0
    foreach other [array names members] {
      set partner $members($other)
      set pbox [$partner getBBox]
      set gap [expr {double([$box xMin] - [$pbox xMax]) / $::dbu}]
      if {[facing $partner] eq "east" && [$pbox yMin] == [$box yMin] && $gap >= 8.0 && $gap <= 16.0
          && (!$same_class || [lindex [split $other ,] 0] == [lindex [split $key ,] 0])} {
        set found 1
      }
    }
    if {!$found} { lappend faults $key }
  }
  return $faults
}
set unpaired [pairs mesh]
result mesh_pairs [expr {[llength $unpaired] == 0 && [array size mesh] == 16}] \
  [expr {[llength $unpaired] ? "no facing partner for class,camera [join $unpaired { }]" : "8 facing pairs across channels"}]

set split {}
foreach class {0 1 2 3} {
  set low ""
  set high ""
  foreach camera {0 1 2 3} {
    if {![info exists mesh($class,$camera)]} continue
    set box [$mesh($class,$camera) getBBox]
    if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
  }
  foreach key [array names mesh] {
    set box [$mesh($key) getBBox]
    if {[lindex [split $key ,] 0] != $class && [$box xMin] < $high && [$box xMax] > $low
        && ([$box yMin] > $middle_y) == ($class >= 2)} {
      lappend split $class
    }
  }
}
result mesh_classes [expr {[llength $split] == 0}] \
  [expr {[llength $split] ? "classes split: [lsort -unique $split]" : "the four cameras of each class side by side"}]

# statistics stack: two facing pairs, one above the other, in the north-east
set outside {}
set levels {}
set columns {}
foreach key [array names stats] {
  set box [$stats($key) getBBox]
  if {[$box xMin] < $middle_x || [$box yMin] < $middle_y} { lappend outside $key }
  lappend levels [$box yMin]
  lappend columns [$box xMin]
}
set unpaired [pairs stats 0]
result stats_stack [expr {[llength $outside] == 0 && [llength $unpaired] == 0 && [array size stats] == 4
    && [llength [lsort -unique $levels]] == 2 && [llength [lsort -unique $columns]] == 2}] \
  "parts outside the north-east: [llength $outside], without partner: [llength $unpaired], levels [llength [lsort -unique $levels]]"

# keep-outs: channels blocked, and no cell within a macro halo or a blockage
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_channels 0
foreach key [array names mesh] {
  set inst $mesh($key)
  if {[facing $inst] ne "west"} continue
  set box [$inst getBBox]
  set x [expr {[$box xMin] - round(6.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set covered 0
  foreach area $blockages {
    lassign $area xl yl xh yh
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} { set covered 1 }
  }
  if {!$covered} { incr open_channels }
}
result channel_blockages [expr {$open_channels == 0}] "$open_channels mesh channels without a placement blockage"

if {$stage eq "placed"} {
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set keep_outs $blockages
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach area $keep_outs {
      lassign $area xl yl xh yh
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  result keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in macro halos or blockages [lrange $intruders 0 4]"
}

# pins by edge
set span [expr {$::env(PIN_SPAN) * $dbu / 2.0}]
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set edge ""
  if {[$box xMin] <= [$die xMin]} { set edge west }
  if {[$box xMax] >= [$die xMax]} { set edge east }
  if {[$box yMin] <= [$die yMin]} { set edge south }
  if {[$box yMax] >= [$die yMax]} { set edge north }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob -- $name {
    s_pix_* { set ok [expr {$edge eq "west" && abs($y - $middle_y) <= $span}] }
    m_pix_* { set ok [expr {$edge eq "east" && abs($y - $middle_y) <= $span}] }
    m_stat_* - noc_clk - noc_rst_n { set ok [expr {$edge eq "north" && $x >= $middle_x}] }
    pix_clk - pix_rst_n { set ok [expr {$edge eq "south" && abs($x - $middle_x) <= 10 * $dbu}] }
    scan_* { set ok [expr {$edge eq "south"}] }
    default { set ok 0 }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set number [layer_number [[$shape getTechLayer] getName]]
      if {$number < 1 || $number > 7} { set ok 0 }
    }
  }
  if {!$ok} { lappend faults "$name ($edge)" }
}
result pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] pins off their edge or layers: [lrange $faults 0 9]" : "every pin on its edge, on M1 to M7"}]

# power grid: M6 straps of each rail at most 20 um apart over every macro, and a mesh on M8 and M9
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set m6 {}
  set top_layers {}
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M6" && [$shape getDX] > [$shape getDY]} {
          lappend m6 [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
        if {$layer in {M8 M9}} { lappend top_layers $layer }
      }
    }
  }
  result grid_top_$supply [expr {"M8" in $top_layers && "M9" in $top_layers}] \
    "$supply wires on [lsort -unique $top_layers]"

  set widest 0
  foreach inst $macros {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set heights [list [$box yMin] [$box yMax]]
    foreach strap $m6 {
      lassign $strap from to y
      if {$from <= $center && $to >= $center && $y > [$box yMin] && $y < [$box yMax]} { lappend heights $y }
    }
    set heights [lsort -integer $heights]
    foreach lower [lrange $heights 0 end-1] upper [lrange $heights 1 end] {
      set widest [expr {max($widest, $upper - $lower)}]
    }
  }
  result grid_m6_$supply [expr {[llength $macros] > 0 && $widest <= 20 * $dbu}] \
    "widest M6 gap of $supply over a macro [um $widest] um"
}

# scan chains, placed design only
if {$stage ne "placed"} {
  if {$misses > 0} { puts "floorplan check: $misses misses"; exit 1 }
  puts "floorplan check: passed"
  exit 0
}

proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL"} continue
    if {[$term isInputSignal]} { lappend inputs $term }
    if {[$term isOutputSignal]} { incr outputs }
  }
  return [expr {[llength $inputs] == 1 && $outputs == 1 && [$inst findITerm CLK] eq "NULL" ? [lindex $inputs 0] : "NULL"}]
}

# the clock port of a pin, through buffers, inverters and clock gates, remembered for each net
proc clock_root {iterm} {
  set net [$iterm getNet]
  set passed {}
  set root ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set name [$net getName]
    if {[info exists ::root_of($name)]} {
      set root $::root_of($name)
      break
    }
    lappend passed $name
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input $inst] ne "NULL"} {
      set net [[single_input $inst] getNet]
    } else {
      break
    }
  }
  foreach name $passed { set ::root_of($name) $root }
  return $root
}

# the scan loads of a net, through buffers and inverters: SI pins and scan outputs
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend loads [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[single_input $inst] ne "NULL"} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} { lappend nets [$term getNet] }
        }
      }
    }
  }
  return $loads
}

proc scan_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [single_input [$driver getInst]] eq "NULL"} { return "" }
    set net [[single_input [$driver getInst]] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend scan_flops $inst }
}
set enable_faults 0
foreach inst $scan_flops {
  if {[scan_driver [$inst findITerm SE]] ne "scan_en"} { incr enable_faults }
}
result scan_enable [expr {$enable_faults == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $enable_faults with SE not driven by scan_en"

set chained 0
set chained_spares 0
set lengths {}
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] open"
    continue
  }
  set net [$port getNet]
  set length 0
  set spares 0
  set roots {}
  set last ""
  set end ""
  while {$length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index branches or stops after $length flops ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    incr length
    if {[string match spare_* [$load getName]]} { incr spares }
    set last $load
    lappend roots [clock_root [$load findITerm CLK]]
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index stops at [$load getName]"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends on $end" }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1 || [lindex $roots 0] eq ""} {
    lappend chain_faults "chain $index clocked by {$roots}"
  }
  if {$last ne "" && [regexp $::env(SCAN_SYNC_PATTERN) [string map {\\ {}} [$last getName]]]} {
    lappend chain_faults "chain $index ends on synchronizer flop [$last getName]"
  }
  incr chained $length
  incr chained_spares $spares
  lappend lengths [list $index [lindex $roots 0] $length]
  puts "note chain $index: [lindex $roots 0], $length flops, $spares of them spares"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "8 chains from scan_in to scan_out, one clock each, none ending on a synchronizer"}]
# spare registers are stitched with the rest, since an eco can give them a function, and are listed apart
result scan_stitched [expr {$chained == [llength $scan_flops] && $chained > 0}] \
  "$chained of [llength $scan_flops] scan flops on the chains, $chained_spares of them spares"

set spread {}
foreach root [lsort -unique [lmap entry $lengths {lindex $entry 1}]] {
  set counts [lmap entry $lengths {expr {[lindex $entry 1] eq $root ? [lindex $entry 2] : [continue]}}]
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 1} { lappend spread "$root [lindex $counts 0] to [lindex $counts end]" }
}
result scan_balance [expr {[llength $spread] == 0 && [llength $lengths] == 8}] \
  [expr {[llength $spread] ? "unbalanced: [join $spread {, }]" : "[llength $lengths] chains traced, those of one clock differ by one flop at most"}]

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: passed"
