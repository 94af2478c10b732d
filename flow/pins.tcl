proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set span $::env(PIN_SPAN)
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set root_gap_west [expr {double([[$mesh(0,3) getBBox] xMax]) / $dbu}]
set root_gap_east [expr {double([[$mesh(1,0) getBBox] xMin]) / $dbu}]

# pixel streams on the west and east edges
set_io_pin_constraint -pin_names [port_names s_pix_*] \
  -region left:[expr {$middle_y - $span / 2}]-[expr {$middle_y + $span / 2}]
set_io_pin_constraint -pin_names [port_names m_pix_*] \
  -region right:[expr {$middle_y - $span / 2}]-[expr {$middle_y + $span / 2}]

# statistics stream and its clock on the east half of the north edge
set_io_pin_constraint -pin_names [concat [port_names m_stat_*] noc_clk noc_rst_n] \
  -region top:$middle_x-[expr {$die_width - $margin}]

# pixel clock at the centre of the south edge, scan in the rest of the root gap
set_io_pin_constraint -pin_names {pix_clk pix_rst_n} \
  -region bottom:[expr {$middle_x - 4}]-[expr {$middle_x + 4}]
set_io_pin_constraint -pin_names [concat scan_en [port_names scan_in*]] \
  -region bottom:[expr {$root_gap_west + 2}]-[expr {$middle_x - 6}]
set_io_pin_constraint -pin_names [port_names scan_out*] \
  -region bottom:[expr {$middle_x + 6}]-[expr {$root_gap_east - 2}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
