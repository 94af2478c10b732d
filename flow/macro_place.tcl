# find the macros by master and by the class, camera or part in their names
array unset mesh
array unset stats
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {g_class\[([0-3])\][./]g_camera\[([0-3])\]} $name -> class camera]} {
      error "mesh macro $name names no class and camera"
    }
    set mesh($class,$camera) $inst
  } elseif {$master eq "fakeram7_128x64"} {
    if {![regexp {g_part\[([0-3])\]} $name -> part]} {
      error "statistics macro $name names no part"
    }
    set stats($part) $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name of $master has no place in the floorplan"
  }
}
if {[array size mesh] != 16 || [array size stats] != 4} {
  error "found [array size mesh] mesh and [array size stats] statistics macros, expected 16 and 4"
}

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# macros that stand back to back keep apart by the wide-metal spacing of their full M4 obstructions
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set m4_tracks [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

# x goes up to the next site; y moves up or down until the M4 pins of the west or east edge meet M4 tracks
proc place_at {inst x y orient direction} {
  global core site_width m4_origin m4_pitch
  set master [$inst getMaster]
  set pin [[$master findMTerm {rd_out[0]}] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set off [expr {($y + $pin_y - $m4_origin) % $m4_pitch}]
  if {$direction eq "up" && $off != 0} {
    set y [expr {$y - $off + $m4_pitch}]
  } else {
    set y [expr {$y - $off}]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return [[$inst getBBox] xMax]
}

# mesh rows: facing pairs, pins toward a common channel, the four cameras of a class side by side
set mesh_width [$mesh_master getWidth]
set mesh_height [$mesh_master getHeight]
set x [$core xMin]
set y [expr {[$core yMax] - $mesh_height}]
foreach class {2 3} {
  foreach pair {0 1} {
    set x [place_at $mesh($class,[expr {2 * $pair}]) $x $y MY down]
    set x [place_at $mesh($class,[expr {2 * $pair + 1}]) [expr {$x + $channel}] $y R0 down]
    set x [expr {$x + $gap}]
  }
}
set x [$core xMin]
set y [$core yMin]
foreach class {0 1} {
  foreach pair {0 1} {
    set x [place_at $mesh($class,[expr {2 * $pair}]) $x $y R180 up]
    set x [place_at $mesh($class,[expr {2 * $pair + 1}]) [expr {$x + $channel}] $y MX up]
    set x [expr {$x + $gap}]
  }

  # class 1 ends at the east edge, which leaves the gap for the clock root at the centre
  set x [expr {[$core xMax] - 4 * $mesh_width - 2 * $channel - $gap - 3 * $site_width}]
}

# statistics stack in the north-east corner, part 0 and 1 nearest the statistics unit: at the east end of the
# north row, or in the band below it, clear of the north row's halo
set stat_width [$stat_master getWidth]
set stat_height [$stat_master getHeight]
set stat_channel [expr {round($::env(STAT_CHANNEL) * $dbu)}]
set left [expr {[$core xMax] - 2 * $stat_width - $stat_channel - 2 * $site_width}]
switch $::env(STAT_STACK) {
  north_row { set y [expr {[$core yMax] - $stat_height}] }
  band {
    set y [expr {[[$mesh(2,0) getBBox] yMin] - 2 * round($::env(MACRO_ROWS_HALO_Y) * $dbu) - $stat_height}]
  }
  default { error "STAT_STACK $::env(STAT_STACK) is neither north_row nor band" }
}
foreach {first second} {2 3 0 1} {
  set x [place_at $stats($first) $left $y MY down]
  place_at $stats($second) [expr {$x + $stat_channel}] $y R0 down
  set y [expr {[[$stats($first) getBBox] yMin] - $stat_height - $gap}]
}

# keep cells out of gaps whose rows, less the halos, would be too short to hold a tap
set limit [expr {round(($::env(MIN_TAPPED_ROW) + 2 * $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $boxes {
  lassign $box xl yl xh yh
  set right [$core xMax]
  set low $yl
  set high $yh
  set left_free 1
  foreach other $boxes {
    lassign $other oxl oyl oxh oyh
    if {$oyl >= $yh || $oyh <= $yl} continue
    if {$oxl >= $xh && $oxl < $right} {
      set right $oxl
      set low [expr {max($yl, $oyl)}]
      set high [expr {min($yh, $oyh)}]
    }
    if {$oxh <= $xl} { set left_free 0 }
  }
  set gaps [list [list $xh $right $low $high]]
  if {$left_free} { lappend gaps [list [$core xMin] $xl $yl $yh] }
  foreach gap $gaps {
    lassign $gap from to low high
    if {$to - $from > 0 && $to - $from < $limit} {
      create_blockage -region [list [expr {double($from) / $dbu}] [expr {double($low) / $dbu}] \
        [expr {double($to) / $dbu}] [expr {double($high) / $dbu}]]
    }
  }
}

# a macro that overlaps another or leaves the core stops the flow
foreach box $boxes {
  lassign $box xl yl xh yh
  if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} {
    error "a macro at $box leaves the core"
  }
  foreach other $boxes {
    lassign $other oxl oyl oxh oyh
    if {$other ne $box && $oxl < $xh && $oxh > $xl && $oyl < $yh && $oyh > $yl} {
      error "macros at $box and $other overlap"
    }
  }
}
