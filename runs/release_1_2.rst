Release 1.2
===========

Release 1.2 is revision B of the top level: four functional changes (ID
0x10CB0101, PSLVERR on a write with a partial strobe, QoS 15 on a resend,
STATUS[11] RETRIED) made in the metal layers alone, on the spare cells of
release 1.1. Revision A is still built from the same checkout and signs off
as released. The release commit is e5bc33f. It holds the record, which a
sign-off run with ``--record`` wrote for ``iocb_revb`` on layouts built from
that commit's scripts (the records of ``iocb_port`` and ``iocb`` are those of
release 1.1, kept). ``make signoff`` (without ``--record``) then ran on a
clean checkout of it placed beside the locked limits. Later commits change
documents only.

Release run, commit e5bc33f
-----------------------------

The partition and both revisions signed off with the record compared::

  SIGNOFF PASS iocb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS iocb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS iocb_revb: 31 passed; not applicable: antenna, rebuilt, faults

Revision B then signed off with its record compared, as above. The
project's scripts on all three were still running when this record was
first landed. They finished after it, and the target ended with exit 0, so
every one of them passed: revision B's checks, both levels' view checks and
their broken copies, the clock reports, flat timing, the scan shift of every
chain (and the broken chain failing, as it must), the reset runs, the spare
checks and the view arcs. The clean checkout was cloned at
0005e38 and fast-forwarded to e5bc33f, which adds only the record (read by
no build step), while revision A's top was being routed and before the
first sign-off run. The release run's revision A and partition DEFs are the
same files as those of the build of c885c00, and its revision B DEF is the
same file as the working build's.

Revision B's own scripts passed in the working build on the same layout:

=================================  ============================================
script                             result
=================================  ============================================
``check-revb-views``               PASS: LEF, Liberty at SS, TT and FF, GDS and
                                   netlist; four SDC views (2,429 ports, 8
                                   exceptions, 0.000 ps apart); LEF equal to
                                   revision A's; both broken LEF copies fail
``revb-clock-report``              gates 59.4 to 188.1 ps, insertion 397.0 ps,
                                   skew 92.2 ps, 96.3% gated, SLVT 0.8%,
                                   stream clocks at most 171.0 and 4.3 ps
flat timing                        met in both modes: +49.0 ps setup at SS,
                                   +6.6 ps hold at FF
``scan-shift``                     PASS, 40 chains; the 3 used spare flops
                                   named outside the chains
``random-start`` at revision B     all ten runs pass
``check-revb-spares``              PASS, 20 used and 680 left
``revb-clock-check``               PASS in ``fence_retry``, ``credits`` and
                                   ``reset_alone`` (82, 312 and 230 RetryAcks,
                                   every clock edge reaching the three flops);
                                   the broken copy fails
``bench-cross-revision``           every revision B check fails on revision
                                   A's RTL with its own message
=================================  ============================================

Revision A rebuilt
------------------

With the revision B RTL in place, revision A's top synthesizes to the same
netlist as release 1.1, byte for byte, and the top's final DEF of a build
from this checkout equals that of a build of c885c00 (both 156,657,359 bytes,
SHA-256 c2f554ba9755...). Both builds ran from empty build folders on this
machine, the one of c885c00 from its own clean checkout. The release run
rebuilt revision A again and signed it off with its release 1.1 record.

The patch
---------

``make revision-diff`` compares the two revisions' synthesized netlists. Of
7,042 registers, macro pins and outputs, random states (98,304 of them, in
segments of different bias) told six registers apart, and a proof on the
2,277 whose cones synthesis had rebuilt found the other two of those six
and showed the rest equal. Three registers are new in revision B.

============================================  =========================
register                                      change
============================================  =========================
``u_apb_regs.prdata_q[0]`` and ``[11]``       next state
``u_apb_regs.pslverr_q``                      next state
``u_commit.u_chi_link.chi_txreqflit[2:0]``    next state
``u_cfg_sync.g_retried.retried_q`` (RETRIED)  new (spare_chi_27)
the two stages of its synchronizer            new (spare_regs_38, 56)
============================================  =========================

The patch table maps them onto 20 spare cells in 10 groups and reroutes 50
nets (20 new). The patch stage reads revision A's final DEF, routes the
patch's nets alone on M2 to M5 in 20 s with no violation, and splices them
back into revision A's DEF. Sign-off's frozen figures on revision B:

================  =====
figure            value
================  =====
cells added       0
cells removed     0
cells resized     0
cells moved       0
nets rerouted     50
================  =====

Layers changed: M1 to M5 and V1 to V4, where the patch has pin landings
(VIA12 on M1), wires and vias. V0, V5 to V9, M6 to M9 and Pad are held
unchanged by the frozen check, as are ports, pins, pin order, outline,
placement, base layers (cells and fill) and the clock tree. Equivalence
proves the 6,288 registers of the patched netlist equal to revision B's
synthesized netlist.

Spares used and left, from ``make check-revb-spares``:

=======  ======  ====  ====  ====================================================
region   groups  used  left  groups touched
=======  ======  ====  ====  ====================================================
chi      6       6     54    spare_chi_5, spare_chi_25, spare_chi_27, spare_chi_36
regs     2       4     16    spare_regs_38, spare_regs_56
sched    47      10    460   spare_sched_0, spare_sched_23, spare_sched_29,
                             spare_sched_65
store    7       0     70    none
tracker  8       0     80    none
=======  ======  ====  ====  ====================================================

The patch's endpoints on the router's parasitics, revision A / revision B
(ps):

=========================  ===============  =============  ===============  ============
register                   setup SS         hold SS        setup FF         hold FF
=========================  ===============  =============  ===============  ============
``prdata_q[0]``            4979.9 / 4913.3  121.5 / 152.6  5348.7 / 5327.1  51.8 / 66.0
``prdata_q[11]``           4566.6 / 4412.0  178.8 / 168.4  5147.6 / 5080.3  81.8 / 68.4
``pslverr_q``              5115.0 / 4953.4  97.7 / 116.5   5417.8 / 5344.8  40.2 / 48.7
``chi_txreqflit[0]``       297.5 / 161.3    111.1 / 188.4  699.8 / 640.8    49.6 / 86.0
``chi_txreqflit[1]``       298.0 / 129.3    99.7 / 194.7   700.3 / 626.9    44.2 / 90.3
``chi_txreqflit[2]``       297.5 / 49.0     99.2 / 238.1   700.0 / 592.1    44.0 / 113.8
RETRIED (spare_chi_27)     - / 809.9        - / 76.2       - / 958.1        - / 32.1
first stage (regs_38)      - / 816.1        - / -          - / 968.7        - / -
second stage (regs_56)     - / 9524.2       - / 92.8       - / 9616.2       - / 36.1
=========================  ===============  =============  ===============  ============

``chi_txreqflit[2]`` takes its AO22 from spare_chi_25, 41 um from the
register, and its setup at SS falls from 297.5 to 49.0 ps. It is now the
top's worst setup path in flat timing (+49.0 ps). The first stage's setup
figure is the crossing's maximum delay, and it has no hold check.

Revision A beside revision B
----------------------------

The figures of both revisions, from the release run unless marked. A figure
marked (b) comes from revision B's runs in the working build, on the same
layout (revision B's DEF there and in the release run are the same file):
its record run, which passed 29 of 30 checks and failed only ``levels``
because the partition had not been signed off in that folder, and a second
run of ``levels``, ``power`` and ``ir`` after the partition's sign-off, which
passed and gave the recorded power. A figure marked (1.1) is release 1.1's
release run, on the same revision A layout.

==============================  =======================  ==================================
figure                          revision A               revision B
==============================  =======================  ==================================
sign-off                        PASS, 30 checks          PASS, 30 checks (b)
setup, worst, SS (ps)           +155.8                   +92.3 (b)
hold, worst, FF (ps)            +6.5                     +6.5 (b)
flat setup SS / hold FF (ps)    +103.3 / +6.6 (1.1)      +49.0 / +6.6 (b)
clk_core insertion / skew (ps)  397.0 / 92.2 (1.1)       397.0 / 92.2 (b)
regional gates from root (ps)   59.2 to 188.1 (1.1)      59.4 to 188.1 (b)
power, workload (mW)            128.87                   128.87 (b)
static drop (%)                 1.92                     1.92 (b)
synthesized cells               26,032                   26,082
routed cells                    42,879                   42,879 (20 spares used)
cell area (um2)                 6,012.6                  6,012.6
wire length (mm)                1,275.3                  1,276.3
equivalence                     against its own netlist  6,288 registers proved
bench, coverage (lines)         12 runs, 99.8%           12 runs, 99.8%
mutants                         28 of 30, 20 of 20       28 of 30, 20 of 20
scan shift                      40 chains (1.1)          40 chains (b), 3 used spares named
==============================  =======================  ==================================


What failed on the way
----------------------

- The first comparison of the revisions' netlists drew random states with
  even odds for every bit and saw only four of the six changed registers:
  the ID and STATUS read decodes need ten address bits at 0 at once. Biased
  segments found PSLVERR too, and the two read bits were found only by the
  proof, which now runs on every cone that synthesis rebuilt. A first proof
  through Yosys's ``equiv_simple`` had proved none of the first 394 cones
  after 30 minutes, and ABC's ``cec`` on the same cut netlists, one
  differing output at a time, replaced it (under a minute).
- The first patch plan moved the QoS term's load off a net that revision A
  routes on M6 and M7, and read the address from the port buffers' nets,
  which also reach M7. Rerouting those nets would have changed M6 and M7.
  The patch now reads the address decodes that revision A already has, puts
  an AO22 at each QoS register's D, and stops when a net of the patch has
  wiring above M5.
- A plain diff of the two abstracts failed: the database read back from DEF
  lists the supply pins first. The pins, their shapes and the obstructions
  are the same, and ``scripts/same_lef.py`` now compares them so.
- The first record run of revision B ran before the partition's own
  sign-off in this build folder, so sign-off failed ``levels`` and took the
  partitions' power from their Liberty views alone (54.8 mW against
  128.9 mW). The partition was signed off and revision B's power recorded
  again.
- Revision A's mutants left control mutant 109 (``pready_d`` stuck at 1 in
  PSLVERR's term) alive once the bench's partial-strobe writes changed. The
  interface now says that PSLVERR and PRDATA are low while PREADY is low,
  and a bench monitor checks it, which catches the mutant.

Not covered
-----------

- The top's hold buffers (2,227 in 1.0, 4,327 in 1.1) lie in the base
  layers and stay as they are. Their cause is still not found.
- ``top-cells`` and ``view-arcs`` were run on revision A only. Revision B
  has the same cells (frozen: none added or removed) and its Liberty views
  pass the views' check, but their arcs were not set beside flat timing.
- The gate-level check of RETRIED's clock branches runs without delays and
  from an unknown start, with one seed.
