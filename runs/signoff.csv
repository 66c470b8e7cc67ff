name,figure,value
foyle_det,bench_cancel_cycles,18
foyle_det,bench_cycles_per_symbol,1024
foyle_det,bench_report_latency_cycles,2048
foyle_det,cell_area_um2,1.15034e+06
foyle_det,core_area_um2,4.0938e+06
foyle_det,die_area_um2,4.12858e+06
foyle_det,excepted_endpoints,96
foyle_det,exceptions,8
foyle_det,hold_slack_ns,-0.191176
foyle_det,max_delays_ns,49.09
foyle_det,period_ns,9.09
foyle_det,power_mw,83.0828
foyle_det,setup_slack_ns,-2.73643
foyle_det,synth_cells,107928
foyle_det,timed_endpoints,28858
foyle_det,wire_length_um,4.5425e+06
