name,figure,value
portia_lsc,bench_cycles,34009
portia_lsc,bench_idle_end_ns,30900.1
portia_lsc,bench_idle_start_ns,28799.4
portia_lsc,bench_latency_cycles,12
portia_lsc,bench_load_end_ns,28576.7
portia_lsc,bench_load_start_ns,6227.1
portia_lsc,bench_pixels_per_cycle,2
portia_lsc,bench_records_dropped,0
portia_lsc,cell_area_um2,10243
portia_lsc,cell_power_mw,16.2852
portia_lsc,core_area_um2,41040.8
portia_lsc,die_area_um2,45633.5
portia_lsc,excepted_endpoints,538
portia_lsc,exceptions,13
portia_lsc,hold_slack_ns,0.003736
portia_lsc,max_delays_ns,0.9
portia_lsc,period_ns,0.909
portia_lsc,power_mw,77.5017
portia_lsc,setup_slack_ns,0.016926
portia_lsc,synth_cells,45616
portia_lsc,timed_endpoints,56644
portia_lsc,wire_length_um,467174
portia_lsc_eco2,bench_cycles,34009
portia_lsc_eco2,bench_idle_end_ns,30900.1
portia_lsc_eco2,bench_idle_start_ns,28799.4
portia_lsc_eco2,bench_latency_cycles,12
portia_lsc_eco2,bench_load_end_ns,28576.7
portia_lsc_eco2,bench_load_start_ns,6227.1
portia_lsc_eco2,bench_pixels_per_cycle,2
portia_lsc_eco2,bench_records_dropped,0
portia_lsc_eco2,cell_area_um2,10243
portia_lsc_eco2,cell_power_mw,16.2841
portia_lsc_eco2,core_area_um2,41040.8
portia_lsc_eco2,die_area_um2,45633.5
portia_lsc_eco2,excepted_endpoints,538
portia_lsc_eco2,exceptions,13
portia_lsc_eco2,hold_slack_ns,0.003788
portia_lsc_eco2,max_delays_ns,0.9
portia_lsc_eco2,period_ns,0.909
portia_lsc_eco2,power_mw,77.5007
portia_lsc_eco2,setup_slack_ns,0.016946
portia_lsc_eco2,synth_cells,45816
portia_lsc_eco2,timed_endpoints,56698
portia_lsc_eco2,wire_length_um,468427
