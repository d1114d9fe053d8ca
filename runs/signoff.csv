name,figure,value
csb_port,bench_capture_gbps,77.17
csb_port,cell_area_um2,12941.4
csb_port,core_area_um2,72608.7
csb_port,die_area_um2,75537.5
csb_port,die_aspect,3.9068
csb_port,excepted_endpoints,270
csb_port,exceptions,11
csb_port,fix_change_pct,0.44387
csb_port,hold_slack_ns,0.009796
csb_port,max_delays_ns,0.938
csb_port,period_ns,0.938
csb_port,power_mw,122.318
csb_port,setup_slack_ns,0.023348
csb_port,synth_cells,59669
csb_port,timed_endpoints,84372
csb_port,wire_length_um,876381
csb_port-1200,bench_capture_gbps,86.79
csb_port-1200,cell_area_um2,13118
csb_port-1200,core_area_um2,72608.7
csb_port-1200,die_area_um2,75537.5
csb_port-1200,die_aspect,3.9068
csb_port-1200,excepted_endpoints,270
csb_port-1200,exceptions,11
csb_port-1200,fix_change_pct,0.433668
csb_port-1200,hold_slack_ns,0.008111
csb_port-1200,max_delays_ns,1.771
csb_port-1200,period_ns,0.833
csb_port-1200,power_mw,133.19
csb_port-1200,setup_slack_ns,0.009242
csb_port-1200,synth_cells,59669
csb_port-1200,timed_endpoints,84346
csb_port-1200,wire_length_um,878384
csb_port-eco,bench_capture_gbps,77.17
csb_port-eco,cell_area_um2,13052.4
csb_port-eco,core_area_um2,72608.7
csb_port-eco,die_area_um2,75537.5
csb_port-eco,die_aspect,3.9068
csb_port-eco,eco_change_pct,2.78511
csb_port-eco,excepted_endpoints,270
csb_port-eco,exceptions,11
csb_port-eco,hold_slack_ns,0.010195
csb_port-eco,max_delays_ns,0.938
csb_port-eco,period_ns,0.938
csb_port-eco,power_mw,122.389
csb_port-eco,setup_slack_ns,0.038805
csb_port-eco,synth_cells,59669
csb_port-eco,timed_endpoints,84372
csb_port-eco,wire_length_um,911595
