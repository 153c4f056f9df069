name,figure,value
spm,bench_columns,1
spm,bench_symbol_cycles,216
spm,cell_area_um2,8852.61
spm,core_area_um2,45237.9
spm,die_area_um2,47133.8
spm,die_aspect,1.50061
spm,excepted_endpoints,711
spm,exceptions,17
spm,hold_slack_ns,0.003663
spm,max_delays_ns,4
spm,period_ns,1
spm,power_mw,115.854
spm,setup_slack_ns,0.000558
spm,symbol_cycles_over_plan,0
spm,synth_cells,47193
spm,timed_endpoints,55470
spm,wire_length_um,419244
