name,figure,value
dawsonite_vpc,bench_bist_end_ns,471447
dawsonite_vpc,bench_bist_start_ns,24086
dawsonite_vpc,bench_group_cycles,294
dawsonite_vpc,bench_mask_group_cycles,308
dawsonite_vpc,bench_pivot_cycles,18
dawsonite_vpc,bench_solve_end_ns,705607
dawsonite_vpc,bench_solve_start_ns,703293
dawsonite_vpc,bench_update_cycles,75307
dawsonite_vpc,bench_update_end_ns,1.03011e+06
dawsonite_vpc,bench_update_start_ns,375236
dawsonite_vpc,cell_area_um2,1.57275e+06
dawsonite_vpc,core_area_um2,6.86414e+06
dawsonite_vpc,die_area_um2,6.86414e+06
dawsonite_vpc,excepted_endpoints,3154
dawsonite_vpc,exceptions,17
dawsonite_vpc,hold_slack_ns,0.063521
dawsonite_vpc,max_delays_ns,8.696
dawsonite_vpc,period_ns,8.696
dawsonite_vpc,power_mw,68.3643
dawsonite_vpc,setup_slack_ns,0.337082
dawsonite_vpc,synth_cells,73295
dawsonite_vpc,timed_endpoints,93723
dawsonite_vpc,wire_length_um,1.11704e+07
