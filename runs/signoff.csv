name,figure,value
spm,bench_columns,1
spm,bench_symbol_cycles,216
spm,cell_area_um2,8995.9
spm,core_area_um2,45355.3
spm,die_area_um2,47253.5
spm,die_aspect,1.49985
spm,excepted_endpoints,711
spm,exceptions,17
spm,hold_slack_ns,0.005413
spm,max_delays_ns,4
spm,period_ns,1
spm,power_mw,116.67
spm,setup_slack_ns,0.019707
spm,symbol_cycles_over_plan,0
spm,synth_cells,47699
spm,timed_endpoints,55878
spm,wire_length_um,420829
