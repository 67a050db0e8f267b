Trunk latency
=============

This page is written by ``scripts/clock_report.tcl`` (``make -f flow/iocb.mk
-f tools/top.mk clock-report``) from the routed netlists and extracted
parasitics of the top and the partition, timed flat at the slow corner (SS,
0.63 V, 100 C) with 5% derates. Latency is the late arrival of the rising
edge at the gate's clock pin, counted from the ``clk_core`` pin of the die.
Each gate must be at most 200 ps from the root.

========================================  ============  ========
regional gate                             latency (ps)  limit   
========================================  ============  ========
``u_gate_ctrl.u_gate_sched.u_icg``               157.5  met     
``u_gate_ctrl.u_gate_store.u_icg``                80.9  met     
``u_port0/u_gate.u_icg``                         284.2  missed  
``u_port1/u_gate.u_icg``                         264.8  missed  
``u_port2/u_gate.u_icg``                         262.2  missed  
``u_port3/u_gate.u_icg``                         276.2  missed  
``u_port4/u_gate.u_icg``                         259.5  missed  
``u_port5/u_gate.u_icg``                         246.5  missed  
``u_port6/u_gate.u_icg``                         242.3  missed  
``u_port7/u_gate.u_icg``                         252.4  missed  
========================================  ============  ========

The same run measures ``clk_core`` across both levels:

==============================  ========  ========
figure                          value     limit   
==============================  ========  ========
insertion (ps)                     491.9     600.0
skew (ps)                          163.8     100.0
registers behind a gate (%)         96.4      90.0
SLVT cells (%)                       1.5      28.0
==============================  ========  ========
