name,figure,value
iocb,bench_commit_cycles_per_line,2
iocb,bench_port_cycles_per_beat,1
iocb,cell_area_um2,6012.59
iocb,core_area_um2,113643
iocb,die_area_um2,115609
iocb,excepted_endpoints,1140
iocb,exceptions,16
iocb,hold_slack_ns,0.006486
iocb,max_delays_ns,1.111
iocb,period_ns,1.111
iocb,power_mw,128.867
iocb,setup_slack_ns,0.155754
iocb,synth_cells,26032
iocb,timed_endpoints,34728
iocb,wire_length_um,1.27529e+06
iocb_port,bench_commit_cycles_per_line,2
iocb_port,bench_port_cycles_per_beat,1
iocb_port,cell_area_um2,4696.29
iocb_port,core_area_um2,7695.4
iocb_port,die_area_um2,8079.14
iocb_port,excepted_endpoints,764
iocb_port,exceptions,16
iocb_port,hold_slack_ns,0.009546
iocb_port,max_delays_ns,1.111
iocb_port,period_ns,1.111
iocb_port,power_mw,9.25436
iocb_port,setup_slack_ns,0.007768
iocb_port,synth_cells,22086
iocb_port,timed_endpoints,29162
iocb_port,wire_length_um,139876
iocb_revb,bench_commit_cycles_per_line,2
iocb_revb,bench_port_cycles_per_beat,1
iocb_revb,cell_area_um2,6012.59
iocb_revb,core_area_um2,113643
iocb_revb,die_area_um2,115609
iocb_revb,excepted_endpoints,1144
iocb_revb,exceptions,16
iocb_revb,hold_slack_ns,0.006506
iocb_revb,max_delays_ns,1.111
iocb_revb,period_ns,1.111
iocb_revb,power_mw,128.87
iocb_revb,setup_slack_ns,0.092283
iocb_revb,synth_cells,26082
iocb_revb,timed_endpoints,34734
iocb_revb,wire_length_um,1.27629e+06
