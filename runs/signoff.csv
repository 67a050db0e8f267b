name,figure,value
iocb,bench_commit_cycles_per_line,2
iocb,bench_port_cycles_per_beat,1
iocb,cell_area_um2,5703
iocb,core_area_um2,113643
iocb,die_area_um2,115609
iocb,excepted_endpoints,1144
iocb,exceptions,16
iocb,hold_slack_ns,0.008632
iocb,max_delays_ns,1.111
iocb,period_ns,1.111
iocb,power_mw,80.0141
iocb,setup_slack_ns,0.057331
iocb,synth_cells,26219
iocb,timed_endpoints,34996
iocb,wire_length_um,1.11681e+06
iocb_port,bench_commit_cycles_per_line,2
iocb_port,bench_port_cycles_per_beat,1
iocb_port,cell_area_um2,3913.87
iocb_port,core_area_um2,6198.72
iocb_port,die_area_um2,6543.5
iocb_port,excepted_endpoints,764
iocb_port,exceptions,16
iocb_port,hold_slack_ns,0.009049
iocb_port,max_delays_ns,1.111
iocb_port,period_ns,1.111
iocb_port,power_mw,3.23373
iocb_port,setup_slack_ns,0.015047
iocb_port,synth_cells,15063
iocb_port,timed_endpoints,29276
iocb_port,wire_length_um,135897
