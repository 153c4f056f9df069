name,figure,value
spm,bench_columns,1
spm,bench_symbol_cycles,216
spm,cell_area_um2,9061.46
spm,core_area_um2,45351.4
spm,die_area_um2,47247.9
spm,excepted_endpoints,704
spm,exceptions,16
spm,hold_slack_ns,-0.002028
spm,max_delays_ns,1
spm,period_ns,1
spm,power_mw,118.521
spm,setup_slack_ns,0.028526
spm,symbol_cycles_over_plan,0
spm,synth_cells,47794
spm,timed_endpoints,55454
spm,wire_length_um,428366
