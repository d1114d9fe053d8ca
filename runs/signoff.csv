name,figure,value
csb_port,bench_capture_gbps,77.17
csb_port,cell_area_um2,13176.6
csb_port,core_area_um2,72608.7
csb_port,die_area_um2,75537.5
csb_port,die_aspect,3.9068
csb_port,excepted_endpoints,270
csb_port,exceptions,11
csb_port,hold_slack_ns,0.007874
csb_port,max_delays_ns,0.938
csb_port,period_ns,0.938
csb_port,power_mw,121.581
csb_port,setup_slack_ns,0.01422
csb_port,synth_cells,59826
csb_port,timed_endpoints,83826
csb_port,wire_length_um,878164
