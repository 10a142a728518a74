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
dawsonite_vpc,cell_area_um2,1.52576e+06
dawsonite_vpc,core_area_um2,6.86414e+06
dawsonite_vpc,die_area_um2,6.86414e+06
dawsonite_vpc,excepted_endpoints,3172
dawsonite_vpc,exceptions,17
dawsonite_vpc,hold_slack_ns,0.070759
dawsonite_vpc,max_delays_ns,8.696
dawsonite_vpc,period_ns,8.696
dawsonite_vpc,power_mw,39.4875
dawsonite_vpc,setup_slack_ns,0.295275
dawsonite_vpc,synth_cells,71832
dawsonite_vpc,timed_endpoints,94006
dawsonite_vpc,wire_length_um,1.0913e+07
