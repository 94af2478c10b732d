set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# the place of each spare group, for flow/picture_marks.py to frame on the picture
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set marks [open $::env(PICTURE_MARKS) w]
puts $marks [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_tie$} [$inst getName]]} continue
  set box [$inst getBBox]
  puts $marks [format "%.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $marks
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]

# cells, macros and the clock tree, without the power grid, signal wires and fill over them; a row must
# cover at least one pixel, or its cells are left out of the picture, which sets 0.25 um a pixel (about
# 1100 pixels across)
save_image -resolution 0.25 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE)
