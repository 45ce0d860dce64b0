name,figure,value
omp,bench_cell_cycles,2539
omp,bench_cells_per_s,47262
omp,bench_idle_end_ns,21511
omp,bench_idle_start_ns,1511
omp,bench_passthru_cycles,3
omp,bench_steady_end_ns,949864
omp,bench_steady_start_ns,207206
omp,cell_area_um2,1.12993e+06
omp,cells_per_s_grade,52513.3
omp,core_area_um2,2.40516e+06
omp,die_area_um2,2.42196e+06
omp,excepted_endpoints,368
omp,exceptions,7
omp,hold_slack_ns,0.082733
omp,max_delays_ns,27.5
omp,period_ns,7.5
omp,power_mw,24.8657
omp,setup_slack_ns,0.259994
omp,synth_cells,56121
omp,timed_endpoints,36382
omp,wire_length_um,3.46625e+06
omp_row,bench_cell_cycles,2541
omp_row,bench_cells_per_s,47262
omp_row,bench_credit_cycles,12
omp_row,bench_passthru_cycles,12
omp_row,bench_row_cells_per_s,189048
omp_row,bench_steady_end_ns,379339
omp_row,bench_steady_start_ns,207979
omp_row,cell_area_um2,16904.8
omp_row,core_area_um2,1.00094e+07
omp_row,die_area_um2,1.00697e+07
omp_row,excepted_endpoints,24
omp_row,exceptions,7
omp_row,hold_slack_ns,-2.12779
omp_row,max_delays_ns,27.5
omp_row,period_ns,7.5
omp_row,power_mw,100.211
omp_row,setup_slack_ns,-1.15606
omp_row,synth_cells,2
omp_row,timed_endpoints,2202
omp_row,wire_length_um,69904.4
