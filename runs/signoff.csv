name,figure,value
foyle_det,bench_cancel_cycles,18
foyle_det,bench_cycles_per_symbol,1024
foyle_det,bench_report_latency_cycles,2048
foyle_det,cell_area_um2,1.02969e+06
foyle_det,core_area_um2,4.42757e+06
foyle_det,die_area_um2,4.46374e+06
foyle_det,excepted_endpoints,100
foyle_det,exceptions,8
foyle_det,hold_slack_ns,0.029985
foyle_det,max_delays_ns,49.09
foyle_det,period_ns,9.09
foyle_det,power_mw,63.7413
foyle_det,setup_slack_ns,0.717167
foyle_det,synth_cells,108605
foyle_det,timed_endpoints,28960
foyle_det,wire_length_um,4.15008e+06
foyle_det_eco,bench_cancel_cycles,18
foyle_det_eco,bench_cycles_per_symbol,1024
foyle_det_eco,bench_report_latency_cycles,2048
foyle_det_eco,cell_area_um2,1.02969e+06
foyle_det_eco,core_area_um2,4.42757e+06
foyle_det_eco,die_area_um2,4.46374e+06
foyle_det_eco,eco_cells_changed,0
foyle_det_eco,excepted_endpoints,100
foyle_det_eco,exceptions,8
foyle_det_eco,hold_slack_ns,0.029985
foyle_det_eco,max_delays_ns,48.695
foyle_det_eco,period_ns,8.695
foyle_det_eco,power_mw,66.6251
foyle_det_eco,setup_slack_ns,0.322166
foyle_det_eco,synth_cells,108605
foyle_det_eco,timed_endpoints,28960
foyle_det_eco,wire_length_um,4.15008e+06
