source flow/libraries.tcl
source flow/report.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scan_swap.tcl

# area to place
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}

# a die of OUTLINE_ASPECT whose core, CORE_MARGIN inside it, holds the area at CORE_UTILIZATION
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# the north row of mesh macros and the statistics stack share the north edge
set mesh_master [$db findMaster fakeram_256x64]
set stat_master [$db findMaster fakeram7_128x64]
set least_core_width [expr {(8.0 * [$mesh_master getWidth] + 2.0 * [$stat_master getWidth]) / $dbu \
  + 4 * $::env(MACRO_CHANNEL) + $::env(STAT_CHANNEL) + 1.0}]
set least_die_height [expr {($least_core_width + 2.0 * $margin) / $aspect}]
if {$die_height < $least_die_height} {
  puts [format "warning: the macros need a die %.2f um high, above the %.2f um that the utilization gives" \
    $least_die_height $die_height]
  set die_height $least_die_height
}

# a die height on a 0.54 um step keeps both edges on the row and site grid at exactly 3:2
set step 0.54
set die_height [expr {round($die_height / $step) * $step}]
if {$die_height < $least_die_height} { set die_height [expr {$die_height + $step}] }
puts [format "cells %.1f um2, macros %.1f um2, core target %.1f um2, die height %.3f um at the target" \
  $cell_area $macro_area $core_target $die_height]

# the outline is held where the frozen netlist put it, so that later netlists cannot grow the die
if {$::env(DIE_HEIGHT) ne ""} {
  set die_height $::env(DIE_HEIGHT)
}
set die_width [expr {$aspect * $die_height}]
set core_area [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin)}]
puts [format "die %.3f x %.3f um, starting utilization %.2f%%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
source flow/constraints.tcl

source flow/macro_place.tcl
source flow/pins.tcl
source flow/taps.tcl

check_endpoints */SI
report_stage 1_floorplan
write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
