name,figure,value
casarca,bench_bist_cycles,2872
casarca,bench_compress_latency_ns,159
casarca,bench_line_rate_mbps,800
casarca,cell_area_um2,1.03366e+06
casarca,core_area_um2,3.53689e+06
casarca,die_area_um2,6.73703e+06
casarca,excepted_endpoints,11474
casarca,exceptions,19
casarca,hold_slack_ns,0.051139
casarca,max_delays_ns,57.5
casarca,multicycles,3
casarca,period_ns,7.5
casarca,power_mw,142.129
casarca,setup_slack_ns,-2.55679
casarca,synth_cells,52025
casarca,timed_endpoints,89500
casarca,wire_length_um,3.27059e+06
