set ::CLOCK_LAYERS {M6 M7}
set ::MIN_SIGNAL_LAYER M2
set ::MAX_SIGNAL_LAYER M7

# variation and aging
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros with a typical view only
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.14 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.14 [get_lib_cells */fakeram7_128x64]

# transition limits
set_max_transition 80 [current_design]
set_max_transition -clock_path 60 [all_clocks]
