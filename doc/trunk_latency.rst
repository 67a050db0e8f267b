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
``u_gate_ctrl.u_gate_sched.u_icg``                  58.9            59.3  met     
``u_gate_ctrl.u_gate_store.u_icg``                  59.0            59.3  met     
``u_port0/u_gate.u_icg``                           183.4           178.2  met     
``u_port1/u_gate.u_icg``                           183.3           178.1  met     
``u_port2/u_gate.u_icg``                           107.6           105.4  met     
``u_port3/u_gate.u_icg``                           107.5           105.2  met     
``u_port4/u_gate.u_icg``                           107.2           106.5  met     
``u_port5/u_gate.u_icg``                           107.2           106.4  met     
``u_port6/u_gate.u_icg``                           178.9           171.4  met     
``u_port7/u_gate.u_icg``                           178.8           171.3  met     
========================================  ==============  ==============  ========

The same run measures ``clk_core`` across both levels. Insertion is the
latest register's late arrival, and skew the spread of the registers' late
arrivals: the earliest is ``u_port5/u_merge.line_data_q\[2\]\[278\]$_DFFE_PP_`` at 301.9 ps and the
latest ``u_port0/u_merge.row_data_q\[12\]$_DFFE_PP_``.

==============================  ========  ========
figure                          value     limit   
==============================  ========  ========
insertion (ps)                     389.2     600.0
skew (ps)                           87.3     100.0
registers behind a gate (%)         96.3      90.0
SLVT cells (%)                       1.2      28.0
==============================  ========  ========

Each stream clock reaches only its own partition. Insertion is its latest
register's late arrival and skew the spread of the late arrivals (limits
350 and 80 ps):

============  =========  ==============  =========
clock         registers  insertion (ps)  skew (ps)
============  =========  ==============  =========
``clk_strm0``       2132           169.4        5.2
``clk_strm1``       2132           168.6        5.2
``clk_strm2``       2132           171.3        5.2
``clk_strm3``       2132           168.9        5.2
``clk_strm4``       2132           170.9        5.2
``clk_strm5``       2132           166.5        5.2
``clk_strm6``       2132           171.6        5.2
``clk_strm7``       2132           168.2        5.2
============  =========  ==============  =========
