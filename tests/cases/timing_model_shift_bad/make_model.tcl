# writes block_ss.lib, the timing model of block.v with block.spef and mode.sdc at the slow corner, and plants its
# fault, the clock-to-output of dout 40 ps short; dout comes from the register behind the clock gate that the
# case on scan_en holds open, and the model is written with that case lifted, as the views are
# (openroad -no_init -exit tests/cases/timing_model_shift_bad/make_model.tcl, from the top)
set check_name make_model
source scripts/check_kit.tcl
set case tests/cases/timing_model_shift_bad

read_kit_lefs
read_kit_liberty SS
read_verilog $case/block.v
link_design timing_model_shift_bad
read_sdc $case/mode.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $case/block.spef
write_timing_model -library_name timing_model_shift_bad_ss $case/block_ss.lib

set channel [open $case/block_ss.lib]
set lines [split [read $channel] \n]
close $channel
set pin ""
set table ""
set written [list "/* written by make_model.tcl: the model of block.v, with the clock-to-output of dout made 40 ps short */"]
foreach line $lines {
  regexp {^\s*pin\("?(\w+)"?\)} $line -> pin
  regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
  if {$pin eq "dout" && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set line "$head[join [lmap value [split $values ,] {format %.5f [expr {$value - 40}]}] {, }]$tail"
  }
  lappend written $line
}
set channel [open $case/block_ss.lib w]
puts -nonewline $channel [join $written \n]
close $channel
