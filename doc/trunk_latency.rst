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
``u_gate_ctrl.u_gate_sched.u_icg``                  58.9            59.1  met     
``u_gate_ctrl.u_gate_store.u_icg``                  59.2            59.4  met     
``u_port0/u_gate.u_icg``                           166.1           164.9  met     
``u_port1/u_gate.u_icg``                           165.9           164.7  met     
``u_port2/u_gate.u_icg``                           168.1           166.7  met     
``u_port3/u_gate.u_icg``                           168.3           166.9  met     
``u_port4/u_gate.u_icg``                           168.0           165.3  met     
``u_port5/u_gate.u_icg``                           168.0           165.3  met     
``u_port6/u_gate.u_icg``                           165.8           163.0  met     
``u_port7/u_gate.u_icg``                           166.0           163.1  met     
========================================  ==============  ==============  ========

The same run measures ``clk_core`` across both levels. Insertion is the
latest register's late arrival, and skew the spread of the registers' late
arrivals: the earliest is ``u_line_store.row_data_q\[48\]$_DFF_P_`` at 358.3 ps and the
latest ``u_line_store.row_data_q\[1324\]$_DFF_P_``.

==============================  ========  ========
figure                          value     limit   
==============================  ========  ========
insertion (ps)                     427.7     600.0
skew (ps)                           69.4     100.0
registers behind a gate (%)         96.1      90.0
SLVT cells (%)                       0.8      28.0
==============================  ========  ========

Each stream clock reaches only its own partition. Insertion is its latest
register's late arrival and skew the spread of the late arrivals (limits
350 and 80 ps):

=============  =========  ==============  =========
clock          registers  insertion (ps)  skew (ps)
=============  =========  ==============  =========
``clk_strm0``       2134           176.9        9.6
``clk_strm1``       2134           178.4        9.6
``clk_strm2``       2134           179.0        9.6
``clk_strm3``       2134           177.2        9.6
``clk_strm4``       2134           182.1        9.6
``clk_strm5``       2134           176.0        9.6
``clk_strm6``       2134           176.8        9.6
``clk_strm7``       2134           175.8        9.6
=============  =========  ==============  =========
