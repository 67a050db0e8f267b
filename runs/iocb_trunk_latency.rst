Trunk latency and SRAM lead
===========================

The signed-off layout of a4751f7 met every sign-off check but clocked the
partitions' regional gates 206 to 220 ps from the ``clk_core`` pin on the
router's parasitics and 230 to 248 ps on sign-off's, against 200 ps. Its SRAM
clocks also came about 14 ps after the line store registers instead of 60 ps
before them, and the top carried 3,562 hold buffers, 709 of them right at SRAM
inputs. This record covers the redesign of the trunk, the partition's clock
entry and the SRAM branch, and the runs that decided them.

Worst gate before
-----------------

``u_port3/u_gate.u_icg`` on sign-off's parasitics, late arrivals (ps):

===============================================  =======  =======
stage                                            delay    arrival
===============================================  =======  =======
SoC driver into the pin net (3 loads, 16.8 fF)      29.0     29.0
wire to the root buffer in the strip                 8.5     37.5
root buffer BUFx24 (30.8 fF)                        35.5     73.1
root line, 200 um of 0.16 um wire                   41.2    114.2
half buffer BUFx24 (126 ps edge in)                 42.7    156.9
wire to the pair buffer                             21.7    178.6
pair buffer BUFx16f (30.9 fF)                       31.3    210.0
pair net, 46 um to the partition pin                13.4    223.3
partition's root buffer                             24.2    247.5
to the gate                                          0.3    247.8
===============================================  =======  =======

Four causes stand out. The 0.16 um wires are read by sign-off's extraction
rules at the least width's resistance (the rules hold one width), which made
the root line 3.4 times as resistive as the router saw it. The pin's own
driver crossed 52 um to reach the strip. The partition's tree builder put a
root buffer between the pin and the gate. The pin sat in the middle of the
partition's north edge, 46 um from the pair buffer.

Changes
-------

- The partition's ``clk_core`` pin moved to the end of the north edge next to
  the pair's shared channel, and the root buffer is taken out after the tree
  is built, so the pin drives the gate and the ungated branch (5274a75).
- The trunk became a repeated line per half: half buffers right under the pin,
  a line to the inner pair's channel (157 um), a pair buffer there and a
  repeater to the outer pair (184 um). Wires keep the least width, so both
  extractions read the same resistance. No branch is lengthened to match
  another (cec1ee8).
- The SRAM branch runs the same way from the line store gate, with delay
  buffers ahead of each pair's buffer for a 60 ps lead over the earlier of its
  drivers, and the routed ECO picks each delay buffer's threshold.

Trials
------

Trunk variants were judged on the placed top with the placement estimate,
which read the outer gates within 3 ps of the routed result in the first trial,
and the wire spacing on routed layouts (router's parasitics, pins of the outer
and inner pairs):

=============================================  ==========  ==========
trunk                                          outer (ps)  inner (ps)
=============================================  ==========  ==========
half buffers in the strip, double spacing,     197         116-120
routed
half buffers under the pin, placed             186         109
the same with a second repeater on the outer   197         109
line, placed
the same with no outer pair buffer, placed     219         109
half buffers under the pin, double spacing,    193         107-112
routed
four times the least spacing, routed           178         105-106
six times the least spacing, routed            174         98-105
=============================================  ==========  ==========

With double spacing the routed trunk met 200 ps on the router's parasitics
but left a flat skew of 97.0 ps there, because the inner gates came 86 ps
before the outer ones.
Wider spacing took most of that off the outer lines. Four times the least
spacing gave the smaller split (73 ps against 76 ps at six times), so it stays.

After
-----

Release run, flat at SS, late arrivals of every regional gate (ps):

========================  =================  =========================
gate                      before (sign-off)  after (sign-off / router)
========================  =================  =========================
scheduler                 104.1              58.9 / 59.3
line store                77.6               59.0 / 59.3
``u_port0``, ``u_port1``  230.2, 230.8       183.4 / 178.2, 183.3 / 178.1
``u_port2``, ``u_port3``  247.9, 247.9       107.6 / 105.4, 107.5 / 105.2
``u_port4``, ``u_port5``  238.8, 238.0       107.2 / 106.5, 107.2 / 106.4
``u_port6``, ``u_port7``  239.0, 237.8       178.9 / 171.4, 178.8 / 171.3
========================  =================  =========================

The two extractions now differ by at most 7.5 ps at a gate, where they
differed by 22 to 32 ps. The latest gate's stages are in the specification's
clocking section. Flat across both levels on sign-off's parasitics, insertion
is 389.2 ps (443.9 before) and skew 87.3 ps (84.7 before), both within their
limits. The skew is now spent mostly on the inner pairs' earlier gates.

========================================  =======  =======
top                                       before   after
========================================  =======  =======
SRAM lead over their drivers (ps)         -14      57 to 85
hold buffers                              3,562    2,227
hold buffers right at an SRAM input       709      0
top logic cells                           45,572   45,004
========================================  =======  =======

Setup into the SRAMs with the lead was read at SS in the top's sign-off, which
passes. The pairs whose partitions are the outer ones lead by 81 and 85 ps,
more than the 60 ps aimed at, because their branch has no delay buffer to
tune and comes in early on its own.

Failed runs
-----------

The partition's sign-off of the new pin position failed only ``record``: the
wire length had moved from the recorded 1.4444e+05 um to 1.3994e+05 um. The
top's first sign-off on the new trunk (double spacing) failed only ``levels``,
since it reads the partition's report, which still said FAIL. Every other
check of both passed. The release run records both levels again.
