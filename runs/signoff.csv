name,figure,value
elnath_tmu,bench_hit_latency_cycles,22
elnath_tmu,bench_samples_per_kcycle,1000
elnath_tmu,cell_area_um2,13600.1
elnath_tmu,core_area_um2,43967.6
elnath_tmu,die_area_um2,44897.1
elnath_tmu,excepted_endpoints,1900
elnath_tmu,exceptions,9
elnath_tmu,hold_slack_ns,0.003823
elnath_tmu,max_delays_ns,0.9375
elnath_tmu,period_ns,0.9375
elnath_tmu,power_mw,131.626
elnath_tmu,setup_slack_ns,0.003176
elnath_tmu,synth_cells,73867
elnath_tmu,timed_endpoints,73794
elnath_tmu,wire_length_um,826129
elnath_tmu-respin,bench_hit_latency_cycles,22
elnath_tmu-respin,bench_samples_per_kcycle,1000
elnath_tmu-respin,cell_area_um2,13600.1
elnath_tmu-respin,core_area_um2,43967.6
elnath_tmu-respin,die_area_um2,44897.1
elnath_tmu-respin,excepted_endpoints,1900
elnath_tmu-respin,exceptions,9
elnath_tmu-respin,hold_slack_ns,0.003652
elnath_tmu-respin,max_delays_ns,0.9375
elnath_tmu-respin,period_ns,0.9375
elnath_tmu-respin,power_mw,131.632
elnath_tmu-respin,setup_slack_ns,0.003009
elnath_tmu-respin,synth_cells,73799
elnath_tmu-respin,timed_endpoints,73800
elnath_tmu-respin,wire_length_um,826780
