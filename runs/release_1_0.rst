Release 1.0
===========

Release 1.0 is the first layout that signs off with every trunk target met.
Each run below is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
placed beside the locked limits, so that sign-off's lock check compares the
project's copies with them. A run rebuilds both levels from synthesis to GDS
and their hand-off views, signs off each level and runs our own scripts.

First run, commit 680fea9
-------------------------

The partition signed off (27 checks, setup +10.8 ps, hold +9.4 ps) and every
script of ours passed, but the top failed one check::

  FAIL  electrical   11 of 13 items passed, 309 s
        fail slew/func/SS: 2 pins over; worst u_line_store.row_data_q[215]$_DFF_P_/D 0.3499 ns (at most 0.32), remap26948/A 0.3245 ns (at most 0.32)
  SIGNOFF FAIL iocb (not signed off): 28 passed; failed: electrical

Both pins sit on nets that the routed ECO's third and last slew round had
rerouted, with detours in the SRAM band (35 and 43 fF of wire between cells
40 to 150 um apart). The router's own extraction read them even higher (368
and 340 ps), so the rounds had simply run out. Two more rounds bring the nets
over the ECO's 256 ps from 22 to 7 and then 6, and sign-off's electrical check
passed on that database (c7f48b3). A variant that put a buffer halfway to the
loads of any net already mended was tried first and left 12 pins over, up to
401 ps, so it was dropped.

Release run, commit 499b370
---------------------------

Both levels sign off, and the target passed, so every script of ours passed
too. The lock check compared the project's copies with the locked limits and
passed at both levels::

  SIGNOFF PASS iocb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS iocb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv``. The whole target took 40 minutes on the
machine's cores (the top's flow 16 minutes of it). Our own scripts on the same
layouts:

===================================  ===========================================
script                               result
===================================  ===========================================
``check-views``, both levels         PASS, and ``check-views-broken`` saw all
                                     ten broken copies fail
``clock-report``                     PASS: gates 58.9 to 183.4 ps, insertion
                                     389.2 ps, skew 87.3 ps, 96.3% gated,
                                     SLVT 1.2%, stream clocks at most 171.6 ps
                                     and 5.2 ps
``flat-timing``                      met in both modes: +86.2 ps setup at SS,
                                     +8.8 ps hold at FF, no failing path
``scan-shift``                       PASS, 4 partition and 40 top chains
``scan-shift-broken``                fails chain 1, as it must
``random-start``                     all ten runs pass
===================================  ===========================================

=================================  =============  =============  =============
figure (sign-off)                  first run      release        before       
                                   (680fea9)      (499b370)      (a4751f7)    
=================================  =============  =============  =============
top setup at SS (ps)               +118.8         +118.8         +87.0        
top hold at FF (ps)                +8.8           +8.8           +7.9         
top standard-cell area (um2)       6,184.6        6,185.1        6,252.8      
top wire length (um)               1,286,900      1,287,400      1,296,800    
top power (mW)                     128.46         128.46         129.01       
top drop, VDD / VSS (%)            1.91 / 1.71    1.91 / 1.71    1.92 (VDD)   
partition setup / hold (ps)        +10.8 / +9.4   +10.8 / +9.4   +5.1 / +11.7 
partition drop (%)                 0.12           0.12           0.12         
=================================  =============  =============  =============

Nothing was skipped. ``signoff/pending`` holds one row at the release, the
top's utilization (37.6% at placement against 52%), a target of our own
floorplan check.

Correction: the named commit does not sign off from its own checkout
--------------------------------------------------------------------

The run above used ``--record``, and a run with ``--record`` writes the record
instead of comparing it. Commit 499b370 still held the record of commit
a4751f7, and its ``doc/trunk_latency.rst`` still showed the partition gates at
208 to 220 ps; both were renewed only in 733a6a9. ``make signoff`` without
``--record`` on a clean checkout of 499b370, placed beside the locked limits,
rebuilt every figure that the README gives (partition setup +10.755 ps, hold
+9.351 ps, wire 139,940 um; top setup +118.76 ps, hold +8.84 ps; gates 58.9
to 183.4 ps, ``clk_core`` insertion 389.2 ps and skew 87.3 ps on sign-off's
parasitics, every script of ours passing), but its record check failed at
both levels::

  FAIL  record       16 of 17 items passed, 0 s
          fail wire_length_um: 1.3994e+05, recorded as 1.4444e+05 (within 2.89e+03)
  SIGNOFF FAIL iocb_port (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: 0.11876, recorded as 0.08695 (within 0.0222)
  SIGNOFF FAIL iocb (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check failed because the partition's own run had failed.
The same layouts, run through sign-off at a checkout of 733a6a9, give SIGNOFF
PASS at both levels with the record compared (28 and 30 checks). Commit
733a6a9 holds the same design as 499b370 with its record, so it is the commit
that stands for release 1.0. From release 1.1 on, a release is a commit whose
own clean checkout passes ``make signoff`` with the record compared.
