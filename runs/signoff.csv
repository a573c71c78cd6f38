name,figure,value
shama_pfb,bench_cycles,2111
shama_pfb,bench_frames_per_cycle,1
shama_pfb,cell_area_um2,7665.29
shama_pfb,core_area_um2,34646.7
shama_pfb,die_area_um2,36279.7
shama_pfb,excepted_endpoints,32
shama_pfb,exceptions,6
shama_pfb,hold_slack_ns,0.015175
shama_pfb,max_delays_ns,10.909
shama_pfb,period_ns,0.909
shama_pfb,power_mw,69.2359
shama_pfb,setup_slack_ns,0.01816
shama_pfb,synth_cells,42614
shama_pfb,timed_endpoints,35641
shama_pfb,wire_length_um,368766
