# the constraint readers only warn on a name that matches nothing, so every query without -quiet is counted
# while the file is read
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} "
    set found \[sdc_$query {*}\$args\]
    if {\[llength \$found\] == 0 && \"-quiet\" ni \$args} { lappend ::unmatched \"$query \$args\" }
    return \$found
  "
}
read_sdc $::env(FUNC_SDC)
foreach query $queries {
  rename $query {}
  rename sdc_$query $query
}
if {[llength $unmatched] > 0} {
  foreach query $unmatched { puts "unmatched constraint object: $query" }
  error "[llength $unmatched] constraint queries match nothing in $::env(FUNC_SDC)"
}

# the port budgets count from the clock edge until the tree is built and from the mean clock arrival after it, so the
# bound from pix_rst_n into the noc_clk synchronizer loses pix_clk's insertion (at most 350 ps) once the tree is
# in. Before the tree the stages work to the bound that it will have then, because placement that saw 415 ps for
# this 155 um path left it 129 ps short after the tree, and the repairs then held back on every other path.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set reset_sync [get_cells {*u_sync_pix_reset_noc*stage_reg[0]*}]
  if {[llength $reset_sync] != 1} { error "no single first stage of the pix_rst_n synchronizer in noc_clk" }
  set_max_delay [expr {[get_property [get_clocks pix_clk] period] - 350}] -ignore_clock_latency \
    -from [get_ports pix_rst_n] -to $reset_sync
}

set_dont_use $::env(DONT_USE_CELLS)

# wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# routing layers, from the grade where the constraints read it
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
if {[info exists ::MIN_SIGNAL_LAYER] && [info exists ::MAX_SIGNAL_LAYER]} {
  set signal_layers $::MIN_SIGNAL_LAYER-$::MAX_SIGNAL_LAYER
}
if {[info exists ::CLOCK_LAYERS]} {
  set clock_layers [lindex $::CLOCK_LAYERS 0]-[lindex $::CLOCK_LAYERS end]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
