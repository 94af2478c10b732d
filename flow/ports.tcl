# data inputs that reach logic other than buffers and inverters
proc unbuffered_inputs {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 0} continue
    foreach load $loads {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        lappend ports $name
        break
      }
    }
  }
  return $ports
}

# data outputs driven by a gate other than a buffer, an inverter or a register
proc unbuffered_outputs {} {
  set ports {}
  foreach port [all_outputs] {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
    foreach driver $drivers {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_sequential]} {
        lappend ports [get_full_name $port]
        break
      }
    }
  }
  return $ports
}

# a buffer at each port that switches, named after the port without its bus brackets, since a bracket inside
# an instance name is read as a bus index by the parasitics readers
proc buffer_ports_named {ports} {
  foreach port $ports {
    set name [string map {[ _ ] _} $port]
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
  }
}
