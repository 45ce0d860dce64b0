# ==========================================================================
# omp_electrical.sdc   Port drivers, loads and fanout of omp
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports ahb_* -filter "direction == output"]

set_max_fanout 8 [current_design]

# On-chip variation of 5 % on every cell and net, clock and data alike.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
