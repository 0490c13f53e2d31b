name,figure,value
pipit_agc,bench_beat_latency_cycles,10
pipit_agc,bench_cycles,204417
pipit_agc,bench_exp_latency_cycles,9464
pipit_agc,bench_gain_latency_cycles,5
pipit_agc,bench_msps,122.881
pipit_agc,cell_area_um2,6338.89
pipit_agc,core_area_um2,51685.4
pipit_agc,die_area_um2,52812.5
pipit_agc,excepted_endpoints,1660
pipit_agc,exceptions,14
pipit_agc,hold_slack_ns,0.003432
pipit_agc,max_delays_ns,0.941
pipit_agc,period_ns,0.941
pipit_agc,power_mw,157.618
pipit_agc,setup_slack_ns,0.028519
pipit_agc,synth_cells,36680
pipit_agc,timed_endpoints,26132
pipit_agc,wire_length_um,437340
pipit_fft,bench_beat_latency_cycles,10
pipit_fft,bench_cycles,204417
pipit_fft,bench_exp_latency_cycles,9464
pipit_fft,bench_gain_latency_cycles,5
pipit_fft,bench_msps,122.881
pipit_fft,cell_area_um2,5501.87
pipit_fft,core_area_um2,29360.6
pipit_fft,die_area_um2,30145.4
pipit_fft,excepted_endpoints,0
pipit_fft,exceptions,2
pipit_fft,hold_slack_ns,0.007347
pipit_fft,period_ns,0.941
pipit_fft,power_mw,88.2133
pipit_fft,setup_slack_ns,0.055855
pipit_fft,synth_cells,34178
pipit_fft,timed_endpoints,18910
pipit_fft,wire_length_um,254958
