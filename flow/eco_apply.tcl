set block [ord::get_db_block]
set db [ord::get_db]

# odb keeps the brackets of a register's name escaped, as the netlist reader left them
proc odb_name {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [odb_name $name]] }
  if {$inst eq "NULL"} { error "eco patch: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [odb_name $name]] }
  if {$net eq "NULL"} { error "eco patch: no net $name" }
  return $net
}

# the patch's own commands
set eco_added {}
set eco_old_nets {}
array unset eco_clock

proc eco_instance {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco patch: no cell $master" }
  set inst [odb::dbInst_create $::block $cell [odb_name $name]]
  if {$inst eq "NULL"} { error "eco patch: instance $name exists" }
  lappend ::eco_added $inst
}

proc eco_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} { error "eco patch: net $name exists" }
}

proc eco_connect {inst pin net} {
  [[find_instance $inst] findITerm $pin] connect [find_net $net]
}

proc eco_reconnect {inst pin net} {
  set iterm [[find_instance $inst] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_old_nets [$old getName]
    lappend ::eco_touched_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}

proc eco_clock {name candidates} {
  set ::eco_clock($name) $candidates
}

source $::env(ECO_PATCH)
puts "eco patch: [llength $eco_added] cells added, [llength $eco_old_nets] ends reconnected"

# gates left without a load are removed, back through their inputs
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  return [expr {![regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]}]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

set removed {}
set queue $eco_old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [net_loads $net] > 0} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    if {![logic_cell $inst]} continue
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} continue
      if {[$iterm isOutputSignal] && [net_loads $other] > 0} { set used 1 }
      if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
    }
    if {$used} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
    lappend ::eco_touched_nets {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco patch: [llength $removed] cells removed"

# each new cell starts at the mean place of the cells that it connects to; cells that reach only other
# new cells follow them in later rounds
proc connected_places {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set terms [$net getITerms]
    if {[llength $terms] > 64} continue
    foreach other $terms {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_added {
    lassign [connected_places $inst] xs ys
    if {[llength $xs] == 0} continue
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $eco_added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco patch: [$inst getName] connects to no placed cell" }
}

# scan chains as the layout stages wrote them
set chains [dict create]
set listing [open $::env(ECO_CHAINS_IN) r]
while {[gets $listing line] >= 0} {
  lassign $line chain position flop
  dict lappend chains $chain $flop
}
close $listing

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# a new register takes the clock leaf of the nearest register of its clock group, and enters that register's
# chain just ahead of it, so that the new scan link shares a leaf net and needs no hold buffer across gates
foreach inst $eco_added {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists eco_clock($name)]} continue
  set nearest ""
  foreach candidate $eco_clock($name) {
    set other [find_instance $candidate]
    if {$nearest eq "" || [distance $inst $other] < [distance $inst $nearest]} { set nearest $other }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

  set next [string map {\\ {}} [$nearest getName]]
  set placed 0
  dict for {chain flops} $chains {
    set index [lsearch -exact $flops $next]
    if {$index < 0} continue
    set scan_input [$nearest findITerm SI]
    set scan_net [$scan_input getNet]
    lappend eco_touched_nets [$scan_net getName]
    $scan_input disconnect
    [$inst findITerm SI] connect $scan_net
    $scan_input connect [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $flops $index $name]
    set placed 1
    puts "eco patch: $name clocked from [$nearest getName], scan chain $chain position [expr {$index + 1}]"
  }
  if {!$placed} { error "eco patch: $next is on no scan chain" }
}

set listing [open $::env(ECO_CHAINS_OUT) w]
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops { puts $listing "$chain [incr position] $flop" }
}
close $listing

# the new cells move to free sites and every start cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $eco_added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend eco_touched_nets [[$iterm getNet] getName] }
  }
}
