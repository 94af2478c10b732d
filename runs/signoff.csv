name,figure,value
portia_lsc,bench_cycles,34009
portia_lsc,bench_idle_end_ns,30900.1
portia_lsc,bench_idle_start_ns,28799.4
portia_lsc,bench_latency_cycles,12
portia_lsc,bench_load_end_ns,28576.7
portia_lsc,bench_load_start_ns,6227.1
portia_lsc,bench_pixels_per_cycle,2
portia_lsc,bench_records_dropped,0
portia_lsc,cell_area_um2,10001.1
portia_lsc,cell_power_mw,15.7632
portia_lsc,core_area_um2,41040.8
portia_lsc,die_area_um2,45633.5
portia_lsc,excepted_endpoints,538
portia_lsc,exceptions,13
portia_lsc,hold_slack_ns,0.00288
portia_lsc,max_delays_ns,0.9
portia_lsc,period_ns,0.909
portia_lsc,power_mw,76.9794
portia_lsc,setup_slack_ns,0.010003
portia_lsc,synth_cells,45744
portia_lsc,timed_endpoints,56346
portia_lsc,wire_length_um,455977
portia_lsc_eco1,bench_cycles,34009
portia_lsc_eco1,bench_idle_end_ns,30900.1
portia_lsc_eco1,bench_idle_start_ns,28799.4
portia_lsc_eco1,bench_latency_cycles,12
portia_lsc_eco1,bench_load_end_ns,28576.7
portia_lsc_eco1,bench_load_start_ns,6227.1
portia_lsc_eco1,bench_pixels_per_cycle,2
portia_lsc_eco1,bench_records_dropped,0
portia_lsc_eco1,cell_area_um2,10022.1
portia_lsc_eco1,cell_power_mw,15.8135
portia_lsc_eco1,core_area_um2,41040.8
portia_lsc_eco1,die_area_um2,45633.5
portia_lsc_eco1,eco_moves_beyond_resizing,-34
portia_lsc_eco1,excepted_endpoints,538
portia_lsc_eco1,exceptions,13
portia_lsc_eco1,hold_slack_ns,0.00285
portia_lsc_eco1,max_delays_ns,0.9
portia_lsc_eco1,period_ns,0.909
portia_lsc_eco1,power_mw,77.0297
portia_lsc_eco1,setup_slack_ns,0.012011
portia_lsc_eco1,synth_cells,45536
portia_lsc_eco1,timed_endpoints,56422
portia_lsc_eco1,wire_length_um,458666
