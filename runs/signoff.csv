name,figure,value
sova_partition,bench_cycles,11411
sova_partition,bench_window_delay_cycles,660
sova_partition,cell_area_um2,326264
sova_partition,core_area_um2,1.39204e+06
sova_partition,die_area_um2,1.41312e+06
sova_partition,excepted_endpoints,0
sova_partition,exceptions,3
sova_partition,hold_slack_ns,0.059899
sova_partition,period_ns,8.51
sova_partition,power_mw,35.6515
sova_partition,setup_slack_ns,0.686163
sova_partition,synth_cells,19780
sova_partition,timed_endpoints,13295
sova_partition,wire_length_um,875101
sova_partition_lp,bench_cycles,11411
sova_partition_lp,bench_window_delay_cycles,660
sova_partition_lp,cell_area_um2,326757
sova_partition_lp,core_area_um2,1.39204e+06
sova_partition_lp,die_area_um2,1.41312e+06
sova_partition_lp,excepted_endpoints,0
sova_partition_lp,exceptions,3
sova_partition_lp,hold_slack_ns,0.122749
sova_partition_lp,period_ns,8.51
sova_partition_lp,power_mw,32.0376
sova_partition_lp,setup_slack_ns,0.809337
sova_partition_lp,synth_cells,20817
sova_partition_lp,timed_endpoints,13381
sova_partition_lp,wire_length_um,921852
weever_demod,bench_cycles,4271
weever_demod,bench_latency_cycles,867
weever_demod,bench_soft_bits_per_cycle,2
weever_demod,cell_area_um2,800003
weever_demod,core_area_um2,7.25896e+06
weever_demod,die_area_um2,7.38425e+06
weever_demod,excepted_endpoints,13946
weever_demod,exceptions,15
weever_demod,hold_slack_ns,0.06553
weever_demod,max_delays_ns,28
weever_demod,period_ns,8.51
weever_demod,power_mw,200.599
weever_demod,setup_slack_ns,0.043433
weever_demod,synth_cells,98162
weever_demod,timed_endpoints,25860
weever_demod,wire_length_um,3.27123e+06
weever_demod_eco1,bench_cycles,4271
weever_demod_eco1,bench_latency_cycles,867
weever_demod_eco1,bench_soft_bits_per_cycle,2
weever_demod_eco1,cell_area_um2,801994
weever_demod_eco1,core_area_um2,7.25896e+06
weever_demod_eco1,die_area_um2,7.38425e+06
weever_demod_eco1,excepted_endpoints,13970
weever_demod_eco1,exceptions,15
weever_demod_eco1,hold_slack_ns,0.061908
weever_demod_eco1,max_delays_ns,28
weever_demod_eco1,period_ns,8.51
weever_demod_eco1,power_mw,200.612
weever_demod_eco1,setup_slack_ns,0.034821
weever_demod_eco1,synth_cells,98242
weever_demod_eco1,timed_endpoints,25892
weever_demod_eco1,wire_length_um,3.28565e+06
weever_demod_lp,bench_cycles,4271
weever_demod_lp,bench_latency_cycles,867
weever_demod_lp,bench_soft_bits_per_cycle,2
weever_demod_lp,cell_area_um2,801994
weever_demod_lp,core_area_um2,7.25896e+06
weever_demod_lp,die_area_um2,7.38425e+06
weever_demod_lp,excepted_endpoints,13970
weever_demod_lp,exceptions,15
weever_demod_lp,hold_slack_ns,0.061908
weever_demod_lp,max_delays_ns,28
weever_demod_lp,period_ns,8.51
weever_demod_lp,power_mw,186.142
weever_demod_lp,setup_slack_ns,0.034821
weever_demod_lp,synth_cells,98242
weever_demod_lp,timed_endpoints,25892
weever_demod_lp,wire_length_um,3.28565e+06
