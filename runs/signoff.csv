name,figure,value
casarca,bench_bist_cycles,2872
casarca,bench_compress_latency_ns,163
casarca,bench_line_rate_mbps,800
casarca,cell_area_um2,977646
casarca,core_area_um2,3.53689e+06
casarca,die_area_um2,6.73703e+06
casarca,excepted_endpoints,1230
casarca,exceptions,17
casarca,hold_slack_ns,-1.27373
casarca,max_delays_ns,57.5
casarca,multicycles,7
casarca,period_ns,7.5
casarca,power_mw,139.995
casarca,setup_slack_ns,-3.33648
casarca,synth_cells,48744
casarca,timed_endpoints,85140
casarca,wire_length_um,3.25058e+06
