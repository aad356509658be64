name,figure,value
herkimer_sm,bench_full_load_end_ns,3154
herkimer_sm,bench_full_load_start_ns,983
herkimer_sm,bench_idle_end_ns,5699
herkimer_sm,bench_idle_start_ns,3623
herkimer_sm,bench_shots_in_per_cycle,4
herkimer_sm,bench_shots_out_per_column_per_cycle,0.25
herkimer_sm,bench_stage_to_blank_cycles,7
herkimer_sm,cell_area_um2,26733.6
herkimer_sm,core_area_um2,63638.8
herkimer_sm,die_area_um2,64737.8
herkimer_sm,excepted_endpoints,406
herkimer_sm,exceptions,23
herkimer_sm,hold_slack_ns,0.005772
herkimer_sm,max_delays_ns,0.9433
herkimer_sm,period_ns,0.9433
herkimer_sm,power_mw,210.834
herkimer_sm,setup_slack_ns,0.002133
herkimer_sm,synth_cells,171865
herkimer_sm,timed_endpoints,123844
herkimer_sm,wire_length_um,1.48577e+06
