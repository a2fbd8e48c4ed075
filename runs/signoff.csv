name,figure,value
fld_part,bench_cycles,14650
fld_part,bench_sample_rate_msps,460
fld_part,bench_window_cycles,8704
fld_part,cell_area_um2,347296
fld_part,core_area_um2,1.25116e+06
fld_part,die_area_um2,1.25227e+06
fld_part,excepted_endpoints,0
fld_part,exceptions,4
fld_part,hold_slack_ns,0.067814
fld_part,period_ns,8.695
fld_part,power_mw,26.9499
fld_part,setup_slack_ns,0.07941
fld_part,synth_cells,18292
fld_part,timed_endpoints,9116
fld_part,wire_length_um,1.19441e+06
fld_part_1_1,bench_cycles,14650
fld_part_1_1,bench_sample_rate_msps,460
fld_part_1_1,bench_window_cycles,8704
fld_part_1_1,cell_area_um2,337382
fld_part_1_1,core_area_um2,1.25116e+06
fld_part_1_1,die_area_um2,1.25227e+06
fld_part_1_1,excepted_endpoints,0
fld_part_1_1,exceptions,4
fld_part_1_1,hold_slack_ns,0.115242
fld_part_1_1,period_ns,8.695
fld_part_1_1,power_mw,24.1566
fld_part_1_1,setup_slack_ns,0.113913
fld_part_1_1,synth_cells,18292
fld_part_1_1,timed_endpoints,9116
fld_part_1_1,wire_length_um,1.19595e+06
fld_part_1_2,bench_cycles,14650
fld_part_1_2,bench_sample_rate_msps,460
fld_part_1_2,bench_window_cycles,8704
fld_part_1_2,cell_area_um2,342477
fld_part_1_2,core_area_um2,1.25116e+06
fld_part_1_2,die_area_um2,1.25227e+06
fld_part_1_2,excepted_endpoints,0
fld_part_1_2,exceptions,4
fld_part_1_2,hold_slack_ns,0.114146
fld_part_1_2,period_ns,8.695
fld_part_1_2,power_mw,24.1695
fld_part_1_2,setup_slack_ns,0.106534
fld_part_1_2,synth_cells,18292
fld_part_1_2,timed_endpoints,9116
fld_part_1_2,wire_length_um,1.1996e+06
quorn_fld,bench_cycles,14650
quorn_fld,bench_sample_rate_msps,460
quorn_fld,bench_window_cycles,8704
quorn_fld,cell_area_um2,522955
quorn_fld,core_area_um2,7.94977e+06
quorn_fld,die_area_um2,8.17285e+06
quorn_fld,excepted_endpoints,318
quorn_fld,exceptions,14
quorn_fld,hold_slack_ns,0.084006
quorn_fld,max_delays_ns,66.085
quorn_fld,period_ns,8.695
quorn_fld,power_mw,153.122
quorn_fld,setup_slack_ns,0.07292
quorn_fld,synth_cells,14017
quorn_fld,timed_endpoints,20348
quorn_fld,wire_length_um,2.83384e+06
quorn_fld_1_1,bench_cycles,14650
quorn_fld_1_1,bench_sample_rate_msps,460
quorn_fld_1_1,bench_window_cycles,8704
quorn_fld_1_1,cell_area_um2,499929
quorn_fld_1_1,core_area_um2,7.94977e+06
quorn_fld_1_1,die_area_um2,8.17285e+06
quorn_fld_1_1,excepted_endpoints,318
quorn_fld_1_1,exceptions,14
quorn_fld_1_1,hold_slack_ns,0.082974
quorn_fld_1_1,max_delays_ns,66.085
quorn_fld_1_1,period_ns,8.695
quorn_fld_1_1,power_mw,135.466
quorn_fld_1_1,setup_slack_ns,0.112166
quorn_fld_1_1,synth_cells,14017
quorn_fld_1_1,timed_endpoints,20348
quorn_fld_1_1,wire_length_um,2.83868e+06
quorn_fld_1_2,bench_cycles,14650
quorn_fld_1_2,bench_sample_rate_msps,460
quorn_fld_1_2,bench_window_cycles,8704
quorn_fld_1_2,cell_area_um2,509658
quorn_fld_1_2,core_area_um2,7.94977e+06
quorn_fld_1_2,die_area_um2,8.17285e+06
quorn_fld_1_2,excepted_endpoints,318
quorn_fld_1_2,exceptions,14
quorn_fld_1_2,hold_slack_ns,0.083464
quorn_fld_1_2,max_delays_ns,66.085
quorn_fld_1_2,period_ns,8.695
quorn_fld_1_2,power_mw,135.612
quorn_fld_1_2,setup_slack_ns,0.119353
quorn_fld_1_2,synth_cells,14017
quorn_fld_1_2,timed_endpoints,20348
quorn_fld_1_2,wire_length_um,2.84399e+06
