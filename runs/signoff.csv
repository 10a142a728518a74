name,figure,value
dawsonite_vpc,bench_bist_end_ns,472407
dawsonite_vpc,bench_bist_start_ns,24726
dawsonite_vpc,bench_group_cycles,294
dawsonite_vpc,bench_mask_group_cycles,308
dawsonite_vpc,bench_pivot_cycles,18
dawsonite_vpc,bench_solve_end_ns,706337
dawsonite_vpc,bench_solve_start_ns,704023
dawsonite_vpc,bench_update_cycles,75309
dawsonite_vpc,bench_update_end_ns,1.03084e+06
dawsonite_vpc,bench_update_start_ns,375949
dawsonite_vpc,cell_area_um2,1.53032e+06
dawsonite_vpc,core_area_um2,6.86414e+06
dawsonite_vpc,die_area_um2,6.86414e+06
dawsonite_vpc,excepted_endpoints,2958
dawsonite_vpc,exceptions,17
dawsonite_vpc,hold_slack_ns,0.065315
dawsonite_vpc,max_delays_ns,8.696
dawsonite_vpc,period_ns,8.696
dawsonite_vpc,power_mw,40.3482
dawsonite_vpc,setup_slack_ns,0.655686
dawsonite_vpc,synth_cells,72169
dawsonite_vpc,timed_endpoints,93896
dawsonite_vpc,wire_length_um,1.08576e+07
