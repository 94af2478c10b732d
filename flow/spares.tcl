source flow/clock_root.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

# the lowest row origin, since rows beside the macros start further in
set row_x [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 0 }]]
set row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]

# the region's clock of a pin: its clock net followed back through buffers, inverters and the gates inside a
# region up to the output of the region's root gate (u_gate_*), or the port net where no root gate lies between
proc region_clock {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match *u_gate_* [$inst getName]]} { return $net }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set net [$input getNet]
  }
  return $net
}

# registers as global placement left them, and those of pix_clk with their regions' clock nets
set registers {}
set pix_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [$box xCenter] [$box yCenter]]
  if {[clock_root [$inst findITerm CLK]] eq "pix_clk"} {
    lappend pix_registers [list [$box xCenter] [$box yCenter] [region_clock [$inst findITerm CLK]]]
  }
}
if {[llength $pix_registers] == 0} { error "no pix_clk register found" }

# a lattice whose points lie at most SPARE_RADIUS from any place (i + j even), and a group at each point that
# is the nearest for some register of either clock
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
set x0 [$core xMin]
set y0 [$core yMin]
array unset point_registers
foreach register $registers {
  lassign $register x y
  set i [expr {($x - $x0) / $radius}]
  set j [expr {($y - $y0) / $radius}]
  set best ""
  foreach di {0 1} {
    foreach dj {0 1} {
      if {($i + $di + $j + $dj) % 2} continue
      set px [expr {$x0 + ($i + $di) * $radius}]
      set py [expr {$y0 + ($j + $dj) * $radius}]
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
  }
  lappend point_registers([lrange $best 1 2]) $register
}

# a point inside a macro or off the core takes its registers' mean place, and a point with more than twice
# the mean number of registers gets a second group there, since dense logic is where fixes land
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}
proc blocked_at {x y} {
  foreach box $::blocked {
    if {$x >= [$box xMin] - $::radius / 4 && $x <= [$box xMax] + $::radius / 4 &&
        $y >= [$box yMin] - $::radius / 4 && $y <= [$box yMax] + $::radius / 4} { return 1 }
  }
  return 0
}
set mean [expr {double([llength $registers]) / [array size point_registers]}]
set places {}
foreach point [lsort [array names point_registers]] {
  lassign $point px py
  set sum_x 0.0
  set sum_y 0.0
  foreach register $point_registers($point) {
    set sum_x [expr {$sum_x + [lindex $register 0]}]
    set sum_y [expr {$sum_y + [lindex $register 1]}]
  }
  set register_count [llength $point_registers($point)]
  set centre [list [expr {round($sum_x / $register_count)}] [expr {round($sum_y / $register_count)}]]
  if {[blocked_at $px $py] || $px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
    set point $centre
  }
  lappend places $point
  if {$register_count > 2 * $mean} { lappend places $centre }
}

# registers still beyond SPARE_REACH of every group get one at their own place
set reach [expr {$::env(SPARE_REACH) * $dbu}]
foreach register [lsort -integer -index 0 $registers] {
  lassign $register x y
  set near 0
  foreach place $places {
    if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= $reach} { set near 1; break }
  }
  if {!$near} { lappend places [list $x $y] }
}

# each group: SPARE_CELLS in two rows from its place, every input on the group's own tie cell, the register
# clocked from the region clock of the nearest pix_clk register, not from the gate of one register's enable
# inside it, and stitched into the scan chains with the rest
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no cell $name in the libraries" }
  return $master
}
set tie_master [master_of $::env(SPARE_TIE_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
set spare_count 0
set spare_area 0
foreach place $places {
  lassign $place px py
  set name [format "spare_%03d" $group]
  set column [expr {$row_x + max(0, ($px - $row_x) / $site_width - 24) * $site_width}]
  set row [expr {$row_y + max(0, ($py - $row_y) / $row_height) * $row_height}]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set counts [dict create]
  foreach master_name $::env(SPARE_CELLS) {
    set master [master_of $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      switch [[$term getMTerm] getName] {
        CLK {
          set nearest ""
          foreach register $pix_registers {
            set distance [expr {abs([lindex $register 0] - $px) + abs([lindex $register 1] - $py)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [lindex $register 2]] }
          }
          $term connect [lindex $nearest 1]
        }
        SE { $term connect $scan_enable }
        SI { }
        default { $term connect $tie_net }
      }
    }
    lappend cells $inst
  }

  # registers and the larger cells on the lower row, the rest above
  set x_low $column
  set x_high $column
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {[string match SDF* [[$inst getMaster] getName]] || $width > 6 * $site_width} {
      $inst setLocation $x_low $row
      set x_low [expr {$x_low + $width}]
    } else {
      $inst setLocation $x_high [expr {$row + $row_height}]
      set x_high [expr {$x_high + $width}]
    }
    $inst setPlacementStatus PLACED
    incr spare_count
    set spare_area [expr {$spare_area + $width * [[$inst getMaster] getHeight]}]
  }
  incr group
}

# no timing path passes a spare, so repair has no cause to touch one; only the tie nets are marked, because a
# dont_touch instance turned the placement stage's setup repair to another course (+320 um2 on the same netlist),
# and check-spares finds any spare that a later stage resized, moved or removed
set_dont_touch [get_nets spare_*_tie_lo]
puts [format "spares: %d groups, %d cells, %.2f um2" $group $spare_count [expr {double($spare_area) / $dbu / $dbu}]]
