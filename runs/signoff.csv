name,figure,value
shama_pfb,bench_cycles,2111
shama_pfb,bench_frames_per_cycle,1
shama_pfb,cell_area_um2,7561.52
shama_pfb,core_area_um2,34646.7
shama_pfb,die_area_um2,36281.1
shama_pfb,excepted_endpoints,32
shama_pfb,exceptions,6
shama_pfb,hold_slack_ns,0.0091
shama_pfb,max_delays_ns,10.909
shama_pfb,period_ns,0.909
shama_pfb,power_mw,68.9731
shama_pfb,setup_slack_ns,0.006124
shama_pfb,synth_cells,42614
shama_pfb,timed_endpoints,35641
shama_pfb,wire_length_um,367004
shama_pfb_1200,bench_cycles,2111
shama_pfb_1200,bench_frames_per_cycle,1
shama_pfb_1200,cell_area_um2,7753.4
shama_pfb_1200,core_area_um2,34646.7
shama_pfb_1200,die_area_um2,36281.1
shama_pfb_1200,excepted_endpoints,32
shama_pfb_1200,exceptions,6
shama_pfb_1200,hold_slack_ns,0.011964
shama_pfb_1200,max_delays_ns,10.833
shama_pfb_1200,period_ns,0.833
shama_pfb_1200,power_mw,75.9982
shama_pfb_1200,setup_slack_ns,0.006207
shama_pfb_1200,synth_cells,43067
shama_pfb_1200,timed_endpoints,35641
shama_pfb_1200,wire_length_um,378020
shama_pfb_1200_compact,bench_cycles,2111
shama_pfb_1200_compact,bench_frames_per_cycle,1
shama_pfb_1200_compact,cell_area_um2,7755.55
shama_pfb_1200_compact,core_area_um2,27760.3
shama_pfb_1200_compact,die_area_um2,29124.6
shama_pfb_1200_compact,excepted_endpoints,28
shama_pfb_1200_compact,exceptions,6
shama_pfb_1200_compact,hold_slack_ns,0.009669
shama_pfb_1200_compact,max_delays_ns,10.833
shama_pfb_1200_compact,period_ns,0.833
shama_pfb_1200_compact,power_mw,76.1318
shama_pfb_1200_compact,setup_slack_ns,0.006138
shama_pfb_1200_compact,synth_cells,43155
shama_pfb_1200_compact,timed_endpoints,35644
shama_pfb_1200_compact,wire_length_um,363755
shama_pfb_1200_eco,bench_cycles,2111
shama_pfb_1200_eco,bench_frames_per_cycle,1
shama_pfb_1200_eco,cell_area_um2,7753.4
shama_pfb_1200_eco,core_area_um2,34646.7
shama_pfb_1200_eco,die_area_um2,36281.1
shama_pfb_1200_eco,excepted_endpoints,32
shama_pfb_1200_eco,exceptions,6
shama_pfb_1200_eco,hold_slack_ns,0.011964
shama_pfb_1200_eco,max_delays_ns,10.833
shama_pfb_1200_eco,period_ns,0.833
shama_pfb_1200_eco,power_mw,75.998
shama_pfb_1200_eco,setup_slack_ns,0.006207
shama_pfb_1200_eco,synth_cells,43087
shama_pfb_1200_eco,timed_endpoints,35645
shama_pfb_1200_eco,wire_length_um,378363
shama_pfb_1200_lp,bench_cycles,2111
shama_pfb_1200_lp,bench_frames_per_cycle,1
shama_pfb_1200_lp,cell_area_um2,7757.27
shama_pfb_1200_lp,core_area_um2,34646.7
shama_pfb_1200_lp,die_area_um2,36281.1
shama_pfb_1200_lp,excepted_endpoints,28
shama_pfb_1200_lp,exceptions,6
shama_pfb_1200_lp,hold_slack_ns,0.009131
shama_pfb_1200_lp,max_delays_ns,10.833
shama_pfb_1200_lp,period_ns,0.833
shama_pfb_1200_lp,power_mw,60.8453
shama_pfb_1200_lp,setup_slack_ns,0.006187
shama_pfb_1200_lp,synth_cells,43110
shama_pfb_1200_lp,timed_endpoints,35660
shama_pfb_1200_lp,wire_length_um,373088
shama_pfb_1200_w256,bench_cycles,2111
shama_pfb_1200_w256,bench_frames_per_cycle,1
shama_pfb_1200_w256,cell_area_um2,7692.07
shama_pfb_1200_w256,core_area_um2,34646.7
shama_pfb_1200_w256,die_area_um2,36281.1
shama_pfb_1200_w256,excepted_endpoints,28
shama_pfb_1200_w256,exceptions,6
shama_pfb_1200_w256,hold_slack_ns,0.008327
shama_pfb_1200_w256,max_delays_ns,10.833
shama_pfb_1200_w256,period_ns,0.833
shama_pfb_1200_w256,power_mw,75.6463
shama_pfb_1200_w256,setup_slack_ns,0.006453
shama_pfb_1200_w256,synth_cells,43252
shama_pfb_1200_w256,timed_endpoints,35564
shama_pfb_1200_w256,wire_length_um,361893
shama_pfb_eco,bench_cycles,2111
shama_pfb_eco,bench_frames_per_cycle,1
shama_pfb_eco,cell_area_um2,7564.21
shama_pfb_eco,core_area_um2,34646.7
shama_pfb_eco,die_area_um2,36281.1
shama_pfb_eco,excepted_endpoints,32
shama_pfb_eco,exceptions,6
shama_pfb_eco,hold_slack_ns,0.009109
shama_pfb_eco,max_delays_ns,10.909
shama_pfb_eco,period_ns,0.909
shama_pfb_eco,power_mw,68.9771
shama_pfb_eco,setup_slack_ns,0.006163
shama_pfb_eco,synth_cells,42661
shama_pfb_eco,timed_endpoints,35641
shama_pfb_eco,wire_length_um,369160
shama_pfb_lp,bench_cycles,2111
shama_pfb_lp,bench_frames_per_cycle,1
shama_pfb_lp,cell_area_um2,7757.27
shama_pfb_lp,core_area_um2,34646.7
shama_pfb_lp,die_area_um2,36281.1
shama_pfb_lp,excepted_endpoints,28
shama_pfb_lp,exceptions,6
shama_pfb_lp,hold_slack_ns,0.009131
shama_pfb_lp,max_delays_ns,10.909
shama_pfb_lp,period_ns,0.909
shama_pfb_lp,power_mw,55.6895
shama_pfb_lp,setup_slack_ns,0.073015
shama_pfb_lp,synth_cells,43110
shama_pfb_lp,timed_endpoints,35660
shama_pfb_lp,wire_length_um,373088
