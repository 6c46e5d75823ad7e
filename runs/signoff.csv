name,figure,value
elnath_tmu,bench_hit_latency_cycles,21
elnath_tmu,bench_samples_per_kcycle,1999
elnath_tmu,cell_area_um2,16983.4
elnath_tmu,core_area_um2,47685.6
elnath_tmu,die_area_um2,48653.5
elnath_tmu,excepted_endpoints,1900
elnath_tmu,exceptions,10
elnath_tmu,hold_slack_ns,-0.034149
elnath_tmu,max_delays_ns,0.9375
elnath_tmu,period_ns,0.9375
elnath_tmu,power_mw,136.876
elnath_tmu,setup_slack_ns,-0.237854
elnath_tmu,synth_cells,88992
elnath_tmu,timed_endpoints,62732
elnath_tmu,wire_length_um,1.10876e+06
