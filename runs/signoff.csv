name,figure,value
portia_lsc,bench_cycles,34330
portia_lsc,bench_idle_end_ns,27451.6
portia_lsc,bench_idle_start_ns,25351.6
portia_lsc,bench_latency_cycles,12
portia_lsc,bench_load_end_ns,25153.2
portia_lsc,bench_load_start_ns,5483.6
portia_lsc,bench_pixels_per_cycle,2
portia_lsc,bench_records_dropped,0
portia_lsc,cell_area_um2,10281.8
portia_lsc,cell_power_mw,18.3563
portia_lsc,core_area_um2,41040.8
portia_lsc,die_area_um2,45633.5
portia_lsc,excepted_endpoints,538
portia_lsc,exceptions,13
portia_lsc,hold_slack_ns,0.00458
portia_lsc,max_delays_ns,0.8
portia_lsc,period_ns,0.8
portia_lsc,power_mw,79.9342
portia_lsc,setup_slack_ns,0.012977
portia_lsc,synth_cells,47562
portia_lsc,timed_endpoints,58374
portia_lsc,wire_length_um,479562
portia_lsc_compact,bench_cycles,34330
portia_lsc_compact,bench_idle_end_ns,27451.6
portia_lsc_compact,bench_idle_start_ns,25351.6
portia_lsc_compact,bench_latency_cycles,12
portia_lsc_compact,bench_load_end_ns,25153.2
portia_lsc_compact,bench_load_start_ns,5483.6
portia_lsc_compact,bench_pixels_per_cycle,2
portia_lsc_compact,bench_records_dropped,0
portia_lsc_compact,cell_area_um2,10686.5
portia_lsc_compact,cell_power_mw,18.5266
portia_lsc_compact,core_area_um2,22345.9
portia_lsc_compact,die_area_um2,36279.7
portia_lsc_compact,excepted_endpoints,538
portia_lsc_compact,exceptions,13
portia_lsc_compact,hold_slack_ns,0.004348
portia_lsc_compact,max_delays_ns,0.8
portia_lsc_compact,period_ns,0.8
portia_lsc_compact,power_mw,80.1029
portia_lsc_compact,setup_slack_ns,0.017215
portia_lsc_compact,synth_cells,47562
portia_lsc_compact,timed_endpoints,58372
portia_lsc_compact,wire_length_um,449731
