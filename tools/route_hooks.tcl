# clock trunks: the router's own per-net layer range
# a trunk net is reached from a clock port through buffers, inverters and root clock gates, and every load on it is
# one of those; a root gate is the first clock gate below a port, as the clock-layer check counts it, so on
# noc_clk, which has no gate of the plan, the gates that synthesis infers for the output buffer are root gates.
# Nets that reach a register, a macro or a lower gate are leaves.
proc clock_trunk_layers {layers} {
  set block [ord::get_db_block]
  set front {}
  foreach port {pix_clk noc_clk} {
    lappend front [list [[$block findBTerm $port] getNet] 0]
  }
  set trunks {}
  set seen {}
  while {[llength $front] > 0} {
    lassign [lindex $front 0] net below_gate
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set next {}
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set root_gate [expr {[string match ICG* $master] && !$below_gate}]
      if {[regexp {^(BUF|INV)} $master] || $root_gate} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$below_gate || $root_gate}]]
          }
        }
      } else {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunks [$net getName]
      lappend front {*}$next
    }
  }
  if {[llength $trunks] == 0} { error "no clock trunk net found" }
  set_net_routing -layers $layers [get_nets $trunks]
  puts "clock trunks on $layers: [llength $trunks] nets"
}

# setup repair gives slack beyond its target back for area and power, and the port buffers stay; the settings
# are kept in the database, so the later stages follow them too
proc repairs_spend_slack {} {
  set_opt_config -spend_slack 1 -keep_port_buffers 1
}

proc repairs_keep_slack {} {
  set_opt_config -spend_slack 0
}

# hold repair lifts the ends under the margin to it, and pads no end that already meets it
proc repair_hold_to_margin {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# behind the tree the misses are few and small, so setup repair changes a few cells at a time and times each; its
# full sequence rebuilt cones and buffered whole nets for 90 ends after the tree (47,070 cells resized, +2.4% area,
# and no room left in the rows for hold repair) and for 45 ends at global route (5,536 buffers, +1.2%)
proc repair_setup_after_tree {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}
