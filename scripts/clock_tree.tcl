# a load pin with a combinational arc passes the clock on, one with a clock-to-output arc is a sink
proc pin_role {master pin} {
  if {[info exists ::pin_roles($master,$pin)]} { return $::pin_roles($master,$pin) }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set role other
  set outputs {}
  if {$cell ne ""} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[[$arc_set from] name] ne $pin} continue
      switch [$arc_set role] {
        combinational { set role pass; lappend outputs [[$arc_set to] name] }
        "Reg Clk to Q" - "Latch En to Q" { if {$role ne "pass"} { set role sink } }
      }
    }
    if {$role eq "pass"} {
      set role [expr {[$cell is_buffer] || [$cell is_inverter] ? "buffer" : "gate"}]
    }
  }
  set ::pin_roles($master,$pin) [list $role [lsort -unique $outputs]]
  return $::pin_roles($master,$pin)
}

# fills tree_net(NET) with {class driver_kind parent} and tree_loads(NET) with the load counts
proc walk_clock_tree {ports} {
  array unset ::tree_net
  array unset ::tree_loads
  set ::root_gates {}
  set ::tree_sinks {}
  set block [ord::get_db_block]

  # entries of net, parent net, gates above and driver kind
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port is missing or unconnected" }
    lappend queue [list [$bterm getNet] "" 0 port]
  }

  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent gates_above driver_kind
    set name [$net getName]
    if {[info exists ::tree_net($name)]} continue
    set counts [dict create registers 0 gates 0 root_gates 0 buffers 0 others 0]
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [pin_role $master [[$iterm getMTerm] getName]] role outputs
      if {[[$inst getMaster] isBlock]} { set role sink }
      switch $role {
        sink {
          dict incr counts registers
          lappend ::tree_sinks [list $name [$inst getName] [[$iterm getMTerm] getName]]
        }
        buffer { dict incr counts buffers }
        gate {
          if {$gates_above == 0} {
            dict incr counts root_gates
            lappend ::root_gates [$inst getName]
          } else {
            dict incr counts gates
          }
        }
        default { dict incr counts others }
      }
      if {$role in {buffer gate}} {
        foreach output $outputs {
          set out_net [[$inst findITerm $output] getNet]
          if {$out_net eq "NULL"} continue
          set kind [expr {$role eq "gate" && $gates_above == 0 ? "root_gate" : $role}]
          lappend next [list $out_net $name [expr {$gates_above + ($role eq "gate")}] $kind]
        }
      }
    }
    set ::tree_loads($name) $counts

    # trunk nets reach a root gate, leave one, or feed only buffers below another trunk net
    set parent_trunk [expr {$parent eq "" || [lindex $::tree_net($parent) 0] eq "trunk"}]
    set sinks [expr {[dict get $counts registers] + [dict get $counts gates] + [dict get $counts others]}]
    if {[dict get $counts root_gates] > 0 || $driver_kind eq "root_gate" || ($parent_trunk && $sinks == 0)} {
      set class trunk
    } else {
      set class leaf
    }
    set ::tree_net($name) [list $class $driver_kind $parent]
    lappend queue {*}$next
  }
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}
