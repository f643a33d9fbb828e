name,figure,value
casarca,bench_bist_cycles,2872
casarca,bench_compress_latency_ns,163
casarca,bench_line_rate_mbps,800
casarca,cell_area_um2,977996
casarca,core_area_um2,3.53689e+06
casarca,die_area_um2,6.73703e+06
casarca,excepted_endpoints,8651
casarca,exceptions,19
casarca,hold_slack_ns,0.039548
casarca,max_delays_ns,57.5
casarca,multicycles,7
casarca,period_ns,7.5
casarca,power_mw,138.911
casarca,setup_slack_ns,-2.56893
casarca,synth_cells,48651
casarca,timed_endpoints,85166
casarca,wire_length_um,3.12297e+06
