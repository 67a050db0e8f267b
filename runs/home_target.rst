HOME copied in one stage
========================

A first request's TgtID could mix two values of HOME. The scheduler read
HOME.BIT in the pick's stage A and HOME.HN0 and HOME.HN1 in stage B, so a
configuration copy that landed between the two stages (a HOME write, or
``presetn`` alone returning HOME to its defaults) combined the bit of one
value with the node IDs of the other. With HOME going from its defaults to
HN0 0x21, HN1 0x22, BIT 13 under full traffic, a line with bit 12 set and
bit 13 clear went to 0x22, where the old value names 0x11 and the new one
0x21.

Fix and test
------------

The scheduler now copies both node IDs at the edge that ends stage A, with
the home flags (acf6537, 14 flip-flops), so a first request uses the one
value of HOME in force in its pick's stage A. The other configuration fields
are each read in one stage only: class and window in stage A, NODE.ID in the
flit, the budget with the time in the partition's deadline stamp, and
FLUSH.IDLE in the idle compare. The partition's netlist did not change.

The bench's ``home_switch`` test (second test of ``+test=apb``) writes HOME
32 times between two values that differ in HN0, HN1 and BIT while all eight
streams write at 600 MHz, then returns HOME to its defaults by twelve
``presetn`` pulses alone, and checks every first request against the values
that the core may use. On the scheduler before the fix (d229464), seed 1::

  ERROR first request to 14e367a2c0 has TgtID 11, expected 22 (HOME HN0 21, HN1 22, BIT 13) or 10 (HOME HN0 10, HN1 11, BIT 12)
  ERROR first request to 0c2e2ab640 has TgtID 10, expected 31 (HOME HN0 31, HN1 32, BIT 20) or 11 (HOME HN0 10, HN1 11, BIT 12)

Seeds 1, 2 and 3 gave 13, 19 and 17 mixed requests there, and none after
the fix, where the run reports 56 changes of HOME under traffic with 391
first requests at which a mix would have shown.

Top layout
----------

The top was laid out again from synthesis on main's outline. The first
build routed with 6 violations left after 22 minutes of detailed routing,
and its routed ECO could not close: each routing call of its slew rounds
ended with 800 to 1,045 violations, most of them end-of-line rules and
shorts at the pin edges of u_ram2 to u_ram5 (x = 246 to 250 um and 437 to
445 um, y = 86 to 98 um). It was stopped in its fifth slew round.

Its cells gave the cause. The placement repair had buffered 2,554 SRAM
read nets for length, in chains of up to ten buffers along the strip above
the partitions, where the read data registers of the outer streams stand up
to 240 um from their SRAM::

  build              SRAM read nets unbuffered   buffers on them   max_length buffers in the band
  RTL repairs        2,028 of 2,048              23                227
  first HOME build   1,576 of 2,048              2,554             2,648

In the RTL repairs' build the tree stage's setup repair had taken 4,561
buffers out again. Here it took its buffer removal back and kept them. The
SRAM drives 0.5 pF within its own slew limit, and the signed-off build
carried these nets unbuffered, so the placement stage and the tree stage
now leave the SRAM read nets out of their electrical repair, and the routed
ECO buffers those that the real wires put over the slew limit.

With that change (ae56374) global routing left 5 gcell edges over capacity
(the first build 68) and 12% of the die asking for more than detailed
routing can fill (13%), and detailed routing ended with no violation. The
routed ECO's first slew round buffered 476 nets and rerouted 1,104, and its
calls left 1, then 33 to 34, and at the end 69 markers, again at the pin
edges of u_ram2, u_ram4 and u_ram5 (M6 and M4 shorts, end-of-line rules).
The same markers stayed from call to call, because each call reroutes only
the nets of the cells that it changed. A new stage (``11_2_clean``) takes
the wires off every net that a marker names and routes them again: its
first round rerouted 66 nets and left no marker, in 8 minutes with the
final stage, and a second build from the floorplan (``make signoff``
rebuilt the top after the partition's views were written again) gave the
same layout and picture.

Sign-off's electrical check then failed on one net, a read data register's
output that the stage's global routing had moved with its neighbours::

  fail slew/func/SS: 3 pins over; worst remap84480/C 0.3956 ns (at most 0.32), u_line_store.row_data_q[1924]$_DFF_P_/SI 0.3769 ns (at most 0.32)

Its route ran 150 um up over u_ram5 from a register 40 um from its load.
The run was stopped in its DRC check, and the stage now also measures slew
after each round and repairs every net over the routed ECO's share of the
limit as the ECO does (a stronger driver, or a buffer halfway to the loads
for the scan flops, which have no stronger drive allowed).

That second form (97a4d28) repaired slew in the same rounds as markers.
Its first round rerouted the 66 marked nets and left no marker but 14 nets
over the share, and the halfway buffers that followed, in the congested
band, left 4, 3 and then 12 markers after the next rounds, with one net
still over the share at the end. The layout was not signed off.

The third form (8f68b5f) reroutes marked nets while any marker is left and
repairs slew only on a marker-free layout, and lets a scan flop take a
stronger drive of its own kind. It closed in eight rounds and 76 minutes
from the routed ECO, with 28 drivers made stronger and 3 buffers added::

  clean round 1: 66 nets named by markers, 0 nets over the slew share
  clean round 2: 0 nets named by markers, 14 nets over the slew share
  clean round 3: 44 nets named by markers, 4 nets over the slew share
  clean round 4: 0 nets named by markers, 9 nets over the slew share
  clean round 8: 0 nets named by markers, 1 nets over the slew share
  clean: 0 nets over the slew share at the end

Its final stage read setup +103.0 ps and hold +5.1 ps. The first sign-off
run on it failed the electrical check only on the two pending rows of the
earlier miss, which no pin broke any more (worst slew 252 ps), so the rows
were removed and the run repeated.

Sign-off
--------

The whole sign-off run with ``--record`` on this layout (sources of fb6acda,
where the pending rows of 9a11d0d are removed)::

  SIGNOFF OPEN iocb (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  fail combinational_power_mw: 4.154 (at most 3.947)

=====================================  ====================  ====================
figure                                 RTL repairs           HOME repair
=====================================  ====================  ====================
top setup / hold                       +123.1 / +2.8 ps      +117.1 / +3.9 ps
top cell area                          5,434 um2             5,491 um2
top logic group (goal 3.947 mW)        3.992 mW              4.154 mW
top register / clock groups            5.096 / 2.890 mW      5.154 / 2.939 mW
top drop (share 2.0%)                  1.29%                 1.44%
mutants, all / control                 26 of 30 / 18 of 20   26 of 30 / 18 of 20
coverage, lines / branches             99.8 / 99.8%          99.8 / 99.8%
=====================================  ====================  ====================

Every check passes but the logic group's goal, listed since release 1.3,
which rose by 4.1% over the RTL repairs' build. That rise was not traced.
The partition's run with the same bench is SIGNOFF PASS with unchanged
figures.

The project's scripts on this layout: the clock report passes (regional
gates 59 to 168 ps from the root on sign-off's parasitics, clk_core
insertion 427.7 ps and skew 69.4 ps flat, 96.1% of its registers behind a
gate, SLVT 0.8% of cells, stream clocks at most 182.1 ps and 9.6 ps), flat
timing is met (+32.2 ps setup at SS, +5.1 ps hold at FF), the scan shift
passes on every chain and its broken case fails, the spare check passes at
both levels and its broken cases fail, the floorplan check fails on the
top's listed utilization alone (38.8% at placement), and the reset runs from
random starts, the bench at revision A and revision B's checks on revision
A pass. ``make signoff`` on a clean checkout was not run.

The read data registers of streams 0, 1, 6 and 7 stand 150 to 176 um
(median) from their SRAMs, in this layout and in the signed-off layout of
the RTL repairs. Where each SRAM's registers stand is in the floorplan
document (SRAM band). This is listed and was not changed.

Hand-off views and tables
-------------------------

In a later session the top's hand-off views and the tables were made on this
layout from the same build, with no stage run again: the top's abstract and
its Liberty views at SS, TT and FF (one session a corner), the top's SDC
views at SS and FF, then ``make check-views``, ``check-views-broken``,
``view-arcs``, ``top-cells`` and ``power-tables``, and
``scripts/hold_classes.py`` on the top's stage DEFs. Every check passes::

  iocb LEF build/iocb/views/iocb.lef: 2451 signal and 2 supply pins on M5 M7 M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP: PASS (0.1 s)
  iocb GDS build/iocb/12_final.gds: 203 cells of the netlist hold layout, empty as allowed: fakeram7_64x256: PASS (10.2 s)
  iocb func build/iocb/views/sdc_ss/iocb.func.sdc: 2429 ports, 8 exceptions, 2496 other constraints, 4828 port slacks, largest slack difference 0.000 ps, worst data port setup / hold 119.6 / 41.2 ps (source 119.6 / 41.2): PASS (82 s)
  iocb func build/iocb/views/sdc_ff/iocb.func.sdc: 2429 ports, 8 exceptions, 2496 other constraints, 4828 port slacks, largest slack difference 0.000 ps, worst data port setup / hold 315.1 / 7.7 ps (source 315.1 / 7.7): PASS (99 s)

The broken copies of the partition's views and SDC view fail as they must.
The view arcs agree with flat timing within 1.9 ps on every port arc
(``doc/view_arcs.rst``).

``scripts/top_cells.py`` stopped at first on the clean stage's three
buffers (``clean_slew_buffer*``), a name that it did not know, and
``scripts/power_table.py`` counted them as synthesized logic. Both now class
them with the routed ECO's buffers. The tables then give:

===============================  ====================  ====================
figure                           RTL repairs           HOME repair
===============================  ====================  ====================
cells by sign-off's count        36,121                35,586
synthesized cells removed        988                   349
hold buffers                     1,038                 1,390
routed ECO slew buffers          40                    552
cells resized after routing      55                    119
===============================  ====================  ====================

Of the hold buffers, 512 are on the scheduler's data inputs, added at
global routing. Of the routed ECO's slew buffers, 280 are on the outputs of
the read data registers of streams 0, 1, 6 and 7, which stand far from
their SRAMs. Those 280 take 0.082 mW, and all 552 take 0.379 mW, of the
logic group's 4.154 mW. The RTL repairs' build had no power table by group,
so this does not split the group's rise of 0.162 mW any further.

==============================  ======  ==========
group of the top's own cells     cells  power (mW)
==============================  ======  ==========
clock network and gates            479       2.939
registers                        6,415       5.154
combinational                   19,959       1.714
repair buffers                   8,733       2.440
own cells                       35,586      12.247
==============================  ======  ==========
