name,figure,value
omp,bench_cell_cycles,2500
omp,bench_cells_per_s,48000
omp,bench_idle_end_ns,21588
omp,bench_idle_start_ns,1588
omp,bench_passthru_cycles,3
omp,bench_steady_end_ns,1.04223e+06
omp,bench_steady_start_ns,229664
omp,cell_area_um2,1.08075e+06
omp,core_area_um2,2.40516e+06
omp,die_area_um2,2.42196e+06
omp,excepted_endpoints,336
omp,exceptions,7
omp,hold_slack_ns,0.090346
omp,max_delays_ns,28.333
omp,period_ns,8.333
omp,power_mw,22.8008
omp,setup_slack_ns,0.027058
omp,synth_cells,55212
omp,timed_endpoints,32756
omp,wire_length_um,3.59043e+06
omp_eco,bench_cell_cycles,2500
omp_eco,bench_cells_per_s,48000
omp_eco,bench_idle_end_ns,21588
omp_eco,bench_idle_start_ns,1588
omp_eco,bench_passthru_cycles,3
omp_eco,bench_steady_end_ns,1.04223e+06
omp_eco,bench_steady_start_ns,229664
omp_eco,cell_area_um2,1.08075e+06
omp_eco,core_area_um2,2.40516e+06
omp_eco,die_area_um2,2.42196e+06
omp_eco,excepted_endpoints,336
omp_eco,exceptions,7
omp_eco,hold_slack_ns,0.090507
omp_eco,max_delays_ns,28.333
omp_eco,period_ns,8.333
omp_eco,power_mw,22.8044
omp_eco,setup_slack_ns,0.03312
omp_eco,synth_cells,55085
omp_eco,timed_endpoints,32756
omp_eco,wire_length_um,3.595e+06
omp_row,bench_cell_cycles,2503
omp_row,bench_cells_per_s,48000
omp_row,bench_credit_cycles,12
omp_row,bench_passthru_cycles,12
omp_row,bench_row_cells_per_s,192004
omp_row,bench_steady_end_ns,418013
omp_row,bench_steady_start_ns,230531
omp_row,cell_area_um2,14736.6
omp_row,core_area_um2,1.00094e+07
omp_row,die_area_um2,1.00697e+07
omp_row,excepted_endpoints,24
omp_row,exceptions,7
omp_row,hold_slack_ns,-2.24965
omp_row,max_delays_ns,28.333
omp_row,period_ns,8.333
omp_row,power_mw,91.8622
omp_row,setup_slack_ns,-1.1182
omp_row,synth_cells,2
omp_row,timed_endpoints,2202
omp_row,wire_length_um,68062.7
