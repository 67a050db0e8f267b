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
``u_gate_ctrl.u_gate_sched.u_icg``                  59.4            59.6  met     
``u_gate_ctrl.u_gate_store.u_icg``                  59.4            59.6  met     
``u_port0/u_gate.u_icg``                           172.8           170.2  met     
``u_port1/u_gate.u_icg``                           172.3           169.8  met     
``u_port2/u_gate.u_icg``                           172.5           170.3  met     
``u_port3/u_gate.u_icg``                           172.7           170.5  met     
``u_port4/u_gate.u_icg``                           179.1           174.7  met     
``u_port5/u_gate.u_icg``                           179.3           174.9  met     
``u_port6/u_gate.u_icg``                           177.0           173.1  met     
``u_port7/u_gate.u_icg``                           177.2           173.3  met     
========================================  ==============  ==============  ========

The same run measures ``clk_core`` across both levels. Insertion is the
latest register's late arrival, and skew the spread of the registers' late
arrivals: the earliest is ``u_line_store.row_data_q\[13\]$_DFF_P_`` at 369.5 ps and the
latest ``u_line_store.row_data_q\[453\]$_DFF_P_``.

==============================  ========  ========
figure                          value     limit   
==============================  ========  ========
insertion (ps)                     453.9     600.0
skew (ps)                           84.4     100.0
registers behind a gate (%)         96.3      90.0
SLVT cells (%)                       0.7      28.0
==============================  ========  ========

Each stream clock reaches only its own partition. Insertion is its latest
register's late arrival and skew the spread of the late arrivals (limits
350 and 80 ps):

=============  =========  ==============  =========
clock          registers  insertion (ps)  skew (ps)
=============  =========  ==============  =========
``clk_strm0``       2132           184.5        9.4
``clk_strm1``       2132           183.8        9.4
``clk_strm2``       2132           183.9        9.4
``clk_strm3``       2132           181.2        9.4
``clk_strm4``       2132           186.7        9.4
``clk_strm5``       2132           183.1        9.4
``clk_strm6``       2132           183.4        9.4
``clk_strm7``       2132           180.8        9.4
=============  =========  ==============  =========
