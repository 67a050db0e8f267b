name,figure,value
iocb,bench_commit_cycles_per_line,2
iocb,bench_port_cycles_per_beat,1
iocb,cell_area_um2,5490.87
iocb,core_area_um2,97513.5
iocb,die_area_um2,99335.6
iocb,excepted_endpoints,1144
iocb,exceptions,16
iocb,hold_slack_ns,0.003854
iocb,max_delays_ns,1.111
iocb,period_ns,1.111
iocb,power_mw,79.8293
iocb,setup_slack_ns,0.11705
iocb,synth_cells,25747
iocb,timed_endpoints,35304
iocb,wire_length_um,1.07677e+06
iocb_port,bench_commit_cycles_per_line,2
iocb_port,bench_port_cycles_per_beat,1
iocb_port,cell_area_um2,3943.22
iocb_port,core_area_um2,6198.72
iocb_port,die_area_um2,6543.5
iocb_port,excepted_endpoints,764
iocb_port,exceptions,16
iocb_port,hold_slack_ns,0.009373
iocb_port,max_delays_ns,1.111
iocb_port,period_ns,1.111
iocb_port,power_mw,3.31072
iocb_port,setup_slack_ns,0.02962
iocb_port,synth_cells,15228
iocb_port,timed_endpoints,29336
iocb_port,wire_length_um,137034
