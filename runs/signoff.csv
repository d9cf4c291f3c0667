name,figure,value
fmeq,bench_audio_cycles_max,1024
fmeq,bench_audio_cycles_min,1024
fmeq,bench_pair_cycles,80
fmeq,cell_area_um2,482650
fmeq,core_area_um2,4.30998e+06
fmeq,die_area_um2,4.40149e+06
fmeq,excepted_endpoints,9358
fmeq,exceptions,52
fmeq,hold_slack_ns,0.11562
fmeq,max_delays_ns,33.333
fmeq,period_ns,13.333
fmeq,power_mw,77.372
fmeq,setup_slack_ns,1.05246
fmeq,synth_cells,35752
fmeq,timed_endpoints,51429
fmeq,wire_length_um,2.5192e+06
fmeq_c,bench_audio_cycles_max,1024
fmeq_c,bench_audio_cycles_min,1024
fmeq_c,bench_pair_cycles,80
fmeq_c,cell_area_um2,487669
fmeq_c,core_area_um2,3.65485e+06
fmeq_c,die_area_um2,3.73915e+06
fmeq_c,excepted_endpoints,9512
fmeq_c,exceptions,52
fmeq_c,hold_slack_ns,0.065876
fmeq_c,max_delays_ns,33.333
fmeq_c,period_ns,13.333
fmeq_c,power_mw,77.5297
fmeq_c,setup_slack_ns,0.69176
fmeq_c,synth_cells,35752
fmeq_c,timed_endpoints,51995
fmeq_c,wire_length_um,2.41523e+06
fmeq_l3,bench_audio_cycles_max,1024
fmeq_l3,bench_audio_cycles_min,1024
fmeq_l3,bench_pair_cycles,80
fmeq_l3,cell_area_um2,598286
fmeq_l3,core_area_um2,5.34398e+06
fmeq_l3,die_area_um2,5.44582e+06
fmeq_l3,excepted_endpoints,9720
fmeq_l3,exceptions,52
fmeq_l3,hold_slack_ns,0.083761
fmeq_l3,max_delays_ns,33.333
fmeq_l3,period_ns,13.333
fmeq_l3,power_mw,94.6076
fmeq_l3,setup_slack_ns,0.844189
fmeq_l3,synth_cells,46235
fmeq_l3,timed_endpoints,60335
fmeq_l3,wire_length_um,3.34381e+06
