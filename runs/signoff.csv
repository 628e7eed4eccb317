name,figure,value
txseq,bench_column_cycles,2065
txseq,bench_couplant_engines,2
txseq,bench_law_cycles,320
txseq,bench_workload_end_ns,98261
txseq,bench_workload_start_ns,4175
txseq,cell_area_um2,782885
txseq,column_load_engine_cycles,4130
txseq,core_area_um2,2.53268e+06
txseq,die_area_um2,2.63054e+06
txseq,excepted_endpoints,1464
txseq,exceptions,14
txseq,hold_slack_ns,0.100535
txseq,max_delays_ns,7.14
txseq,period_ns,7.14
txseq,power_mw,46.8875
txseq,setup_slack_ns,0.850735
txseq,synth_cells,33056
txseq,timed_endpoints,32001
txseq,wire_length_um,2.40881e+06
txseq_160,bench_column_cycles,2065
txseq_160,bench_couplant_engines,2
txseq_160,bench_law_cycles,320
txseq_160,bench_mask_law_cycles,320
txseq_160,bench_workload_end_ns,86169
txseq_160,bench_workload_start_ns,3809
txseq_160,cell_area_um2,809504
txseq_160,column_load_engine_cycles,4130
txseq_160,core_area_um2,2.53268e+06
txseq_160,die_area_um2,2.63054e+06
txseq_160,excepted_endpoints,1848
txseq_160,exceptions,14
txseq_160,hold_slack_ns,0.095238
txseq_160,max_delays_ns,6.25
txseq_160,period_ns,6.25
txseq_160,power_mw,53.6652
txseq_160,setup_slack_ns,0.335594
txseq_160,synth_cells,32956
txseq_160,timed_endpoints,33201
txseq_160,wire_length_um,2.48767e+06
txseq_160_shot,bench_column_cycles,2065
txseq_160_shot,bench_couplant_engines,2
txseq_160_shot,bench_law_cycles,320
txseq_160_shot,bench_mask_law_cycles,320
txseq_160_shot,bench_workload_end_ns,86169
txseq_160_shot,bench_workload_start_ns,3809
txseq_160_shot,cell_area_um2,809504
txseq_160_shot,column_load_engine_cycles,4130
txseq_160_shot,core_area_um2,2.53268e+06
txseq_160_shot,die_area_um2,2.63054e+06
txseq_160_shot,excepted_endpoints,1860
txseq_160_shot,exceptions,14
txseq_160_shot,hold_slack_ns,0.095297
txseq_160_shot,max_delays_ns,6.25
txseq_160_shot,period_ns,6.25
txseq_160_shot,power_mw,53.723
txseq_160_shot,setup_slack_ns,0.34088
txseq_160_shot,synth_cells,33409
txseq_160_shot,timed_endpoints,33249
txseq_160_shot,wire_length_um,2.49653e+06
txseq_bist,bench_bist_cycles,6406
txseq_bist,bench_bist_end_ns,202783
txseq_bist,bench_bist_start_ns,157044
txseq_bist,bench_column_cycles,2065
txseq_bist,bench_couplant_engines,2
txseq_bist,bench_law_cycles,320
txseq_bist,bench_mask_law_cycles,320
txseq_bist,bench_workload_end_ns,98261
txseq_bist,bench_workload_start_ns,4175
txseq_bist,cell_area_um2,842103
txseq_bist,column_load_engine_cycles,4130
txseq_bist,core_area_um2,2.01418e+06
txseq_bist,die_area_um2,2.10162e+06
txseq_bist,excepted_endpoints,2306
txseq_bist,exceptions,14
txseq_bist,hold_slack_ns,0.117964
txseq_bist,max_delays_ns,7.14
txseq_bist,period_ns,7.14
txseq_bist,power_mw,37.0716
txseq_bist,setup_slack_ns,0.133899
txseq_bist,synth_cells,34631
txseq_bist,timed_endpoints,35216
txseq_bist,wire_length_um,2.46275e+06
txseq_compact,bench_column_cycles,2065
txseq_compact,bench_couplant_engines,2
txseq_compact,bench_law_cycles,320
txseq_compact,bench_mask_law_cycles,320
txseq_compact,bench_workload_end_ns,98261
txseq_compact,bench_workload_start_ns,4175
txseq_compact,cell_area_um2,798354
txseq_compact,column_load_engine_cycles,4130
txseq_compact,core_area_um2,2.01418e+06
txseq_compact,die_area_um2,2.10162e+06
txseq_compact,excepted_endpoints,1906
txseq_compact,exceptions,14
txseq_compact,hold_slack_ns,0.113707
txseq_compact,max_delays_ns,7.14
txseq_compact,period_ns,7.14
txseq_compact,power_mw,37.212
txseq_compact,setup_slack_ns,0.118413
txseq_compact,synth_cells,32118
txseq_compact,timed_endpoints,33493
txseq_compact,wire_length_um,2.23834e+06
txseq_dbuf,bench_bist_cycles,6406
txseq_dbuf,bench_bist_end_ns,197864
txseq_dbuf,bench_bist_start_ns,152125
txseq_dbuf,bench_column_cycles,2065
txseq_dbuf,bench_column_gap_cycles,320
txseq_dbuf,bench_couplant_engines,2
txseq_dbuf,bench_law_cycles,320
txseq_dbuf,bench_mask_law_cycles,320
txseq_dbuf,bench_workload_end_ns,72557
txseq_dbuf,bench_workload_start_ns,4175
txseq_dbuf,cell_area_um2,924834
txseq_dbuf,column_load_engine_cycles,4130
txseq_dbuf,core_area_um2,3.69343e+06
txseq_dbuf,die_area_um2,3.81142e+06
txseq_dbuf,excepted_endpoints,2566
txseq_dbuf,exceptions,14
txseq_dbuf,hold_slack_ns,0.110327
txseq_dbuf,max_delays_ns,7.14
txseq_dbuf,period_ns,7.14
txseq_dbuf,power_mw,49.6201
txseq_dbuf,setup_slack_ns,0.281868
txseq_dbuf,synth_cells,37691
txseq_dbuf,timed_endpoints,38072
txseq_dbuf,wire_length_um,3.22529e+06
txseq_dbuf,workload_run_energy_nj,3393.12
txseq_lp,bench_column_cycles,2065
txseq_lp,bench_couplant_engines,2
txseq_lp,bench_law_cycles,320
txseq_lp,bench_mask_law_cycles,320
txseq_lp,bench_workload_end_ns,98261
txseq_lp,bench_workload_start_ns,4175
txseq_lp,cell_area_um2,805712
txseq_lp,column_load_engine_cycles,4130
txseq_lp,core_area_um2,2.53268e+06
txseq_lp,die_area_um2,2.63054e+06
txseq_lp,excepted_endpoints,1906
txseq_lp,exceptions,14
txseq_lp,hold_slack_ns,0.113382
txseq_lp,max_delays_ns,7.14
txseq_lp,period_ns,7.14
txseq_lp,power_mw,37.6764
txseq_lp,setup_slack_ns,0.109037
txseq_lp,synth_cells,32118
txseq_lp,timed_endpoints,33493
txseq_lp,wire_length_um,2.57421e+06
txseq_lp-base,bench_column_cycles,2065
txseq_lp-base,bench_couplant_engines,2
txseq_lp-base,bench_law_cycles,320
txseq_lp-base,bench_mask_law_cycles,320
txseq_lp-base,bench_workload_end_ns,98261
txseq_lp-base,bench_workload_start_ns,4175
txseq_lp-base,cell_area_um2,809212
txseq_lp-base,column_load_engine_cycles,4130
txseq_lp-base,core_area_um2,2.53268e+06
txseq_lp-base,die_area_um2,2.63054e+06
txseq_lp-base,excepted_endpoints,1860
txseq_lp-base,exceptions,14
txseq_lp-base,hold_slack_ns,0.100337
txseq_lp-base,max_delays_ns,7.14
txseq_lp-base,period_ns,7.14
txseq_lp-base,power_mw,48.3952
txseq_lp-base,setup_slack_ns,0.879169
txseq_lp-base,synth_cells,33258
txseq_lp-base,timed_endpoints,33249
txseq_lp-base,wire_length_um,2.51094e+06
txseq_mask,bench_column_cycles,2065
txseq_mask,bench_couplant_engines,2
txseq_mask,bench_law_cycles,320
txseq_mask,bench_mask_law_cycles,320
txseq_mask,bench_workload_end_ns,98261
txseq_mask,bench_workload_start_ns,4175
txseq_mask,cell_area_um2,799147
txseq_mask,column_load_engine_cycles,4130
txseq_mask,core_area_um2,2.53268e+06
txseq_mask,die_area_um2,2.63054e+06
txseq_mask,excepted_endpoints,1848
txseq_mask,exceptions,14
txseq_mask,hold_slack_ns,0.101325
txseq_mask,max_delays_ns,7.14
txseq_mask,period_ns,7.14
txseq_mask,power_mw,47.1237
txseq_mask,setup_slack_ns,0.579344
txseq_mask,synth_cells,33503
txseq_mask,timed_endpoints,33201
txseq_mask,wire_length_um,2.55007e+06
