Trunk latency
=============

This page is written by ``scripts/clock_report.tcl`` (``make -f flow/iocb.mk
-f tools/top.mk clock-report``) from the routed netlists of the top and the
partition, timed flat at the slow corner (SS, 0.63 V, 100 C) with 5%
derates on sign-off's parasitics. Latency is the late arrival of the
rising edge at the gate's clock pin, counted from the ``clk_core`` pin of
the die. Each gate must be at most 200 ps from the root.
The router's own extraction of the same layouts gives the column beside.

========================================  ==============  ==============  ========
regional gate                             sign-off (ps)   router (ps)     limit   
========================================  ==============  ==============  ========
``u_gate_ctrl.u_gate_sched.u_icg``                  59.2            59.5  met     
``u_gate_ctrl.u_gate_store.u_icg``                  59.4            59.7  met     
``u_port0/u_gate.u_icg``                           184.0           175.1  met     
``u_port1/u_gate.u_icg``                           183.9           175.0  met     
``u_port2/u_gate.u_icg``                           110.3           107.7  met     
``u_port3/u_gate.u_icg``                           110.2           107.7  met     
``u_port4/u_gate.u_icg``                           105.3           102.5  met     
``u_port5/u_gate.u_icg``                           105.2           102.5  met     
``u_port6/u_gate.u_icg``                           188.1           182.5  met     
``u_port7/u_gate.u_icg``                           188.0           182.4  met     
========================================  ==============  ==============  ========

The same run measures ``clk_core`` across both levels. Insertion is the
latest register's late arrival, and skew the spread of the registers' late
arrivals: the earliest is ``u_port5/u_merge.compare_q\[76\]$_DFFE_PP_`` at 304.8 ps and the
latest ``u_port6/cfg_now_q\[4\]$_DFF_P_``.

==============================  ========  ========
figure                          value     limit   
==============================  ========  ========
insertion (ps)                     397.0     600.0
skew (ps)                           92.2     100.0
registers behind a gate (%)         96.3      90.0
SLVT cells (%)                       0.8      28.0
==============================  ========  ========

Each stream clock reaches only its own partition. Insertion is its latest
register's late arrival and skew the spread of the late arrivals (limits
350 and 80 ps):

============  =========  ==============  =========
clock         registers  insertion (ps)  skew (ps)
============  =========  ==============  =========
``clk_strm0``       2132           168.2        4.3
``clk_strm1``       2132           167.3        4.3
``clk_strm2``       2132           169.6        4.3
``clk_strm3``       2132           166.1        4.3
``clk_strm4``       2132           170.9        4.3
``clk_strm5``       2132           166.4        4.3
``clk_strm6``       2132           168.0        4.3
``clk_strm7``       2132           166.0        4.3
============  =========  ==============  =========
