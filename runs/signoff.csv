name,figure,value
nyons_fvu,bench_active_end_ns,284507
nyons_fvu,bench_active_start_ns,126465
nyons_fvu,bench_bist_cycles,2568
nyons_fvu,bench_latency_cycles,26
nyons_fvu,bench_line_cycles,2896
nyons_fvu,cell_area_um2,21017.3
nyons_fvu,core_area_um2,97014.6
nyons_fvu,die_area_um2,99799.1
nyons_fvu,excepted_endpoints,12
nyons_fvu,exceptions,8
nyons_fvu,hold_slack_ns,0.00254
nyons_fvu,max_delays_ns,0.941
nyons_fvu,period_ns,0.941
nyons_fvu,power_mw,128.989
nyons_fvu,setup_slack_ns,0.017281
nyons_fvu,synth_cells,111619
nyons_fvu,timed_endpoints,147799
nyons_fvu,wire_length_um,1.39816e+06
nyons_fvu_eco1,bench_active_end_ns,284507
nyons_fvu_eco1,bench_active_start_ns,126465
nyons_fvu_eco1,bench_bist_cycles,2568
nyons_fvu_eco1,bench_latency_cycles,26
nyons_fvu_eco1,bench_line_cycles,2896
nyons_fvu_eco1,cell_area_um2,21032.3
nyons_fvu_eco1,core_area_um2,97014.6
nyons_fvu_eco1,die_area_um2,99799.1
nyons_fvu_eco1,excepted_endpoints,12
nyons_fvu_eco1,exceptions,8
nyons_fvu_eco1,hold_slack_ns,0.00254
nyons_fvu_eco1,max_delays_ns,0.941
nyons_fvu_eco1,period_ns,0.941
nyons_fvu_eco1,power_mw,129.001
nyons_fvu_eco1,setup_slack_ns,0.017281
nyons_fvu_eco1,synth_cells,111809
nyons_fvu_eco1,timed_endpoints,147799
nyons_fvu_eco1,wire_length_um,1.39911e+06
nyons_fvu_eco2,bench_active_end_ns,284507
nyons_fvu_eco2,bench_active_start_ns,126465
nyons_fvu_eco2,bench_bist_cycles,2568
nyons_fvu_eco2,bench_latency_cycles,26
nyons_fvu_eco2,bench_line_cycles,2896
nyons_fvu_eco2,cell_area_um2,21037.6
nyons_fvu_eco2,core_area_um2,97014.6
nyons_fvu_eco2,die_area_um2,99799.1
nyons_fvu_eco2,excepted_endpoints,12
nyons_fvu_eco2,exceptions,8
nyons_fvu_eco2,hold_slack_ns,0.00254
nyons_fvu_eco2,max_delays_ns,0.941
nyons_fvu_eco2,period_ns,0.941
nyons_fvu_eco2,power_mw,129.004
nyons_fvu_eco2,setup_slack_ns,0.017281
nyons_fvu_eco2,synth_cells,111924
nyons_fvu_eco2,timed_endpoints,147799
nyons_fvu_eco2,wire_length_um,1.39994e+06
