Release 1.3
===========

Release 1.3 is to take power out of both levels without growing them. The
partition's power must come down at least 10% from 9.254 mW, the top's own
power (its standard cells, without the partitions and SRAMs) at least 10% from
release 1.2's, and standard-cell area after routing must stay at or below
release 1.2's (4,697 um2 in the partition, 6,013 um2 at the top).

Baseline: release 1.2
---------------------

Every figure here comes from release 1.2's release run (``make signoff`` on a
clean checkout of e5bc33f) and its build folder, with revision B's top
(``iocb_revb``). Power is the sustained workload's (``test=workload``, the home
node answering with CompDBIDResp) in mode func at the typical corner (TT),
as sign-off computed it from that run's activity and parasitics. No sign-off
step was run again. The tables come from ``scripts/power_table.py`` on each
sign-off run folder, the SS leakage from ``scripts/leakage_ss.tcl`` on the
routed databases, and the cells from ``scripts/top_cells.py`` (with
``--level iocb_port`` for the partition).

Where the top's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's 128.870 mW for the top is mostly the macros. The top's own cells
take 13.641 mW, which is power_mw less macro_power_mw and also the sum of the
top's standard cells in sign-off's instance table.

==================================  =========  ==========
part                                instances  power (mW)
==================================  =========  ==========
top's own standard cells               42,879      13.641
partitions, 9.254 mW each                   8      74.035
SRAMs, Liberty power                        8      17.194
SRAMs, stated power (3.0 mW each)           8      24.000
total (power_mw)                                  128.870
==================================  =========  ==========

The SRAMs' stated power is what ``power.macro_mw`` in
``signoff/iocb.limits.toml`` adds on top of their Liberty view. Note that
sign-off's internal, switching and leakage figures for the top (24.274,
5.463 and 1.098 mW) take in the SRAMs' Liberty power but neither the
partitions nor the SRAMs' stated power.

Power by kind and group
~~~~~~~~~~~~~~~~~~~~~~~

Sustained workload, TT. The groups are by master and by the names that the
flow gives its cells, and they add up to sign-off's own to within 1 uW:
clock network and clock gates to clock_power_mw, registers to
sequential_power_mw, combinational and repair buffers to
combinational_power_mw.

=========  ===============  =====  ===============  =====
kind       partition (mW)   share  top's own (mW)   share
=========  ===============  =====  ===============  =====
internal             6.940  75.0%            8.489  62.2%
switching            2.293  24.8%            5.084  37.3%
leakage              0.021   0.2%            0.067   0.5%
total                9.254   100%           13.641   100%
=========  ===============  =====  ===============  =====

================================  ===============  =====  ===============  =====
group                             partition (mW)   share  top's own (mW)   share
================================  ===============  =====  ===============  =====
clock network, leaf buffers                 1.949  21.1%            2.288  16.8%
clock network, above the leaves             0.228   2.5%            0.867   6.4%
clock gates                                 0.002   0.0%            0.008   0.1%
registers                                   6.261  67.7%            6.531  47.9%
combinational                               0.255   2.8%            1.241   9.1%
repair buffers, rebuffers                   0.437   4.7%            1.881  13.8%
repair buffers, hold                        0.088   1.0%            0.230   1.7%
repair buffers, port                        0.033   0.4%            0.233   1.7%
repair buffers, load and slew               0.000   0.0%            0.361   2.6%
total                                       9.254   100%           13.641   100%
================================  ===============  =====  ===============  =====

At the top the load and slew row includes the routed ECO's 112 slew buffers
(0.030 mW). By unit, with anonymous logic counted where
``scripts/top_cells.py`` puts it, the largest are ``u_merge`` (2.906 mW),
``u_queue`` (1.835 mW) and ``u_fifo`` (1.067 mW) in the partition, and
``u_line_store`` (2.888 mW), ``u_commit.u_sched`` (1.647 mW) and
``u_commit.u_tracker`` (1.631 mW) at the top.

Nearly all register power is drawn at the clock pin. A fit of each
single-drive flop's power against the toggle rate of its output gives 0.85 uW
for a flop that never changes in the partition (96.7% of flop power) and
0.91 uW at the top (88.2%). Most flops rarely change:

=========  =====  ====================================  ============
level      flops  changing in under 1% of core cycles   their power
=========  =====  ====================================  ============
partition  7,077  5,957 (84.2%)                         5.153 mW
top        6,278  4,580 (73.0%)                         4.146 mW
=========  =====  ====================================  ============

Thresholds and leakage at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leakage script reads each routed database with the kit's NLDM libraries
of one corner for LVT, RVT and SLVT. It also reads the partition's timing
view of that corner and the SRAM's only view (typical) at the top. Pin duties
come from sign-off's activity annotation. At TT it gives back sign-off's
leakage exactly (0.021386 mW for the partition, 1.098 mW for the top), so
its SS figures can stand beside them. SS is 0.63 V and 100 C. The SLVT
limit is 28% of cells.

=========  =====================  =====================  ======================
threshold  partition cells, area  top's own cells, area  both levels, cells
=========  =====================  =====================  ======================
LVT        7,431, 2,634.2 um2     8,508, 2,659.5 um2     67,956 (26.4%)
RVT        19,359, 2,060.8 um2    32,395, 3,104.1 um2    187,267 (72.8%)
SLVT       6, 1.3 um2             1,976, 249.0 um2       2,024 (0.79%)
=========  =====================  =====================  ======================

==============================  ==============  ==============
leakage (mW)                    TT (sign-off)   SS
==============================  ==============  ==============
partition, LVT                           0.019           0.177
partition, RVT                           0.002           0.031
partition, SLVT                          0.000           0.001
partition, all                           0.021           0.210
top's own cells, LVT                     0.024           0.210
top's own cells, RVT                     0.004           0.055
top's own cells, SLVT                    0.040           0.239
top's own cells, all                     0.067           0.504
SRAMs (typical view)                     1.031           1.031
top with 8 partitions                    1.269           3.213
==============================  ==============  ==============

The partition's timing view carries no leakage, so the top's row counts each
partition at its own figure. The SLVT share is 0.02% in the partition, 4.61%
among the top's own cells and 0.79% over both levels. In the partition the
LVT leakage is the flops' (every register is LVT). At the top the 1,976 SLVT
cells leak almost half of the own cells' leakage at SS.

Cells and area by origin
~~~~~~~~~~~~~~~~~~~~~~~~

The counts equal sign-off's placed_cells at both levels (26,796 and 42,879)
and the areas its cell_area_um2. Taps, end caps and fill are left out.
Revision B's layout holds revision A's cells, so its table was made against
revision A's synthesized netlist and equals ``doc/top_cells.rst``.

=======================  ===========  ==========  ===========  ==========
class                    partition    area (um2)  top          area (um2)
=======================  ===========  ==========  ===========  ==========
scan flops, registers          7,096     2,586.8        6,286     2,291.2
synthesized logic             14,850     1,643.9       19,058     1,993.2
port buffers                     651        48.9        2,264       165.2
repair buffers                 1,340       120.9        8,939       953.7
scan                             314        32.0          244        25.9
clock tree                       173        33.3          240        51.5
hold buffers                   2,157       206.2        4,327       365.4
timing repair                     45         5.0          709        70.9
routed ECO slew buffers            0         0.0          112        16.3
spares                           170        19.3          700        79.6
total                         26,796     4,696.3       42,879     6,012.6
=======================  ===========  ==========  ===========  ==========

The partition's registers are 7,089 scan flops and 7 others (its regional
gate and the reset synchronizers' asynchronous flops). The top's hold row
includes the routed ECO's 165 hold buffers.

Where a recovery can come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition must give back at least 0.925 mW (to 8.329 mW) and the top at
least 1.364 mW of its own (to 12.277 mW). The three largest items that
layout and synthesis control at each level are below. What a recovery could
take back is our estimate from the figures above. None of it was measured.

=========  ================================  ========  ==============================================
level      item                              1.2 (mW)  recovery and what it could take back
=========  ================================  ========  ==============================================
partition  registers                         6.261     bank clock gating below the regional gate: a
                                                       fifth of the rarely changing flops' 5.153 mW
                                                       is 1.0 mW, with leaf switching on top
partition  clock leaf buffers (146)          1.949     smaller leaf buffers: part of their 0.430 mW
                                                       internal power, about 0.2 mW
partition  rebuffers (1,333) and hold        0.525     sizing down and fewer hold buffers: a part of
           buffers (2,157)                             0.5 mW, and up to 206 um2 of area
top        registers                         6.531     bank gating below the line store's and
                                                       scheduler's gates and in the tracker: a fifth
                                                       of 4.146 mW is 0.83 mW
top        repair buffers (15,633, of them   2.705     sizing down after routing and fewer buffers:
           8,049 rebuffers)                            part of their 0.785 mW internal power and of
                                                       the load they add
top        clock network (240)               3.155     smaller leaf buffers: part of the leaves'
                                                       0.639 mW internal power, about 0.3 mW
=========  ================================  ========  ==============================================

Bank gating is the one recovery large enough to meet the power target alone
at either level, so we start there. Its gates cost area. One ICGx1
(0.262 um2) for every 32 rarely changing flops comes to about 49 um2 in the
partition and 38 um2 at the top, which a quarter fewer hold buffers would
more than pay for (52 and 91 um2). The hold margin of 10 ps in the partition
covers the 4 to 6 ps by which flat timing reads worse, so the margin leaves
some room to trim. Smaller leaf buffers are bounded by sign-off's clock slew
check, since release 1.1's routed ECO gave leaf buffers the next drive up to
keep register clock pins under 55 ps at SS. A threshold swap by slack after
routing matters for leakage at SS (up to 0.24 mW of the top's SLVT cells) but
hardly for the target, since the top's SLVT cells leak 0.040 mW at TT.

Unchecked and caveats
~~~~~~~~~~~~~~~~~~~~~

- Sign-off's activity comes from a run without cell delays, so glitch power
  is left out of every power figure here.
- The SRAMs' SS leakage is their typical view's, the only one the kit has.
- With the timer's default activity instead of the annotation, the
  partition's SS leakage reads 0.2125 mW against 0.2097 mW.
- The recovery figures are estimates. The gating estimate assumes a bank can
  be shut for a fifth of the cycles of its rarely changing flops, which the
  RTL's enables have not yet been checked for.

Hold buffers by class
---------------------

``scripts/hold_classes.py`` reads a level's stage DEFs, follows every hold
buffer (``hold*``) through any chain of them to the pins that it delays, and
classes it by the stage in which it first appears and by those pins: a
register's scan input (a shift hop, repaired for hold at FF in ``shift``), a
register's data input (a functional path at FF), a partition's input, an
output port, or logic and buffers that it does not follow further. It stops
with an error on a stage without hold buffers or a buffer that drives
nothing (seen on release 1.2's placed DEF). Totals by kind:

==========================  ==============  ==============  ==============  ==============
kind                        partition 1.2   partition, 1.3  top 1.2         top, 1.3
                                            working                         working
==========================  ==============  ==============  ==============  ==============
scan input (shift)          419             140             1,906           310
data input (func)           1,713           1,929           1,074           5,123
partition input                                             156             29
output port                                                 2               194
logic, not followed         25              27              1,189           462
all                         2,157           2,096           4,327           6,118
==========================  ==============  ==============  ==============  ==============

Release 1.0 was rebuilt from 733a6a9 (both levels, the top at four threads
as its flow set) up to global routing, where it holds 2,227 hold buffers,
release 1.0's count, since 1.0's later stages added none. Classed by stage:

===============  ===================  ==============  ==============
stage            kind                 release 1.0     release 1.2
===============  ===================  ==============  ==============
tree             scan input (shift)   999             991
tree             data, port, logic    116             99
global routing   scan input (shift)   667             769
global routing   data input (func)    378             1,003
global routing   before an output     25              1,169
                 port's buffer
global routing   partition input      42              129
later stages     every kind           0               165
===============  ===================  ==============  ==============

The tree stage gives the same count in both. What doubled is the repair at
global routing, on functional paths: 1,144 of 1.2's "logic" class are hold
buffers ahead of the port buffers of ``chi_txdatflit`` and
``chi_txreqflit``, whose hold budget counts from the mean clock arrival of
``clk_core``, and 625 more stand on data inputs of scheduler and line store
registers. Both are paths from the ungated top tree (the CHI link, the
scheduler's time registers) into later branches, or against the mean. On the
global routes the gated regions' trees read later than at placement while
the ungated tree does not, which is the class that the working build of
release 1.3 shows at its largest (below), and release 1.2 had it at about
1,800 buffers against about 400 in release 1.0. Why the regions read later
on the routes was not found in this session.

The scan class, 1,906 of 1.2's buffers, is the same in every release and
comes from the stitch's order by location alone: a chain hopped between the
ungated, store and scheduler trees and between leaves, and each hop's skew
went into its shift hold check at FF. The stitch now keeps each clock
branch's flops together (``flow/scan_stitch.tcl``,
``flow/iocb/7_detail_place.tcl``): on the partition with bank gates the scan
class fell from 4,152 to 140, and on the working top from 1,906 to 310.

The working top still misses the target of 2,000, by a new class: 5,123
buffers on functional data inputs, 4,826 of them added by the repair at
global routing, into the line store (2,386), scheduler (1,975) and tracker
(465). At placement the tree stage balanced the regions (store 383 ps,
scheduler 346 ps, ungated top 322 ps, mean at SS), but on the global routes
a scheduler register that the tree stage put at about 346 ps reads 479 ps at
SS, while the ungated top tree does not move. Release 1.2's same register
read 340 ps there. The paths from the ungated tree into these regions then
need up to 140 ps of hold delay at FF (``u_commit.u_sched.now_q[12]`` at
174.7 ps into ``slack_high_q[54]`` at 312.9 ps). We did not find in this
session why the scheduler's tree reads so much slower on the routes in this
build than in release 1.2's; the region trees' upper levels drive 54 to 74
fF on BUFx12 there. The fix belongs at that cause: balance the regions
again on the global routes, or estimate the clock wires as the router
will route them. It is the next work, and it is listed (review RC-4).

Working build, release 1.3
--------------------------

The working build (``build/`` of the working tree, commits 1bb1a91 to
bb66d1d) holds the partition and the revision B top with the bank gates and
the chains by branch. It is not a release run. Its top was built on the
partition of 1bb1a91, before the partition's last two fixes (clock gates
kept out of repair, chains starting on an early flop, and the scan enable
tree by location), which were then built and signed off in a clone of
bb66d1d.

Partition
~~~~~~~~~

The partition was signed off in a clean clone of bb66d1d (``build/``
elsewhere, not a release run, and without ``--record``)::

  SIGNOFF FAIL iocb_port (not signed off): 26 passed; failed: rtl, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compares with release 1.2's record, which the recovery was
meant to leave: power 3.254 mW against 9.254, cell area 3,916.9 um2 against
4,696.3, 15,063 synthesized cells against 22,086. A release commit renews the
record. The rtl check could not run, because sign-off's RTL reader kept the
banks' arrays, now written on several gated clocks, as a memory it cannot
map (``$mem_v2``). The arrays are packed from a9bc1d6. In that partition's
run, which had not ended at landing, the rtl check passed (5 of 5 items), as
did equivalence, the bench, coverage, mutants, clocks and electrical, but
hold missed by 11.7 ps at FF from ``scan_in[2]`` into
``u_merge.row_valid_q`` (3 endpoints), a path that bb66d1d's run met. The
flow had put 11 hold buffers there for its own 10 ps margin, and why sign-off
reads it 22 ps worse was not found. It is listed.

==================================  ==============  ==============
figure (partition sign-off)         release 1.2     1.3 working
==================================  ==============  ==============
power (mW)                          9.254           3.254
clock / registers / logic (mW)      2.179 / 6.261   0.840 / 1.891
                                    / 0.814         / 0.523
leakage at TT (mW)                  0.021           0.029
cell area (um2)                     4,696.3         3,916.9
placed cells                        26,796          19,194
synthesized cells                   22,086          15,063
setup / hold (ps)                   +7.8 / +9.5     +17.5 / +2.4
hold buffers                        2,157           2,096
clock gates                         1               58
clk_core skew in the partition      37.7            47.4
at the tree stage (ps)
static drop (%)                     0.11            0.07
mutants / lines / branches          96.7 / 99.5 /   96.7 / 99.5 /
                                    99.5%           99.4%
==================================  ==============  ==============

The power goal (8.328 mW) and the area goal (4,697 um2) pass in sign-off's
goals check. On the way, the first run of the bank gates missed hold by
9.5 ps from ``scan_in[2]`` into a chain's first flop, a bank's flop one gate
delay late against the budget's mean clock arrival, and repair had taken
the bank gates to other sizes and to SLVT (ICGx5 SLVT among them). The stitch
now starts each chain on an early flop and the partition bars ICG* from
repair. The second run then read 321.5 ps of slew on three scan enable pins
(limit 320), on a leaf whose 24 flops spanned a change of branch in the chain
order, and the scan enable tree is now built by location.

Top
~~~

The top was routed in the working build on the partition of 1bb1a91 (the
partition's last three fixes came after it), and sign-off ran its power,
slack, clocks and electrical groups alone (``--only``). Its own power:

==================================  ==============  ==============  ==============
group (the top's own cells)         release 1.2     1.3 working     goal
==================================  ==============  ==============  ==============
registers (sequential)              6.531           5.089           5.167
clock network and gates             3.163           2.981           3.163
logic and repair buffers            3.947           5.095           3.947
all                                 13.641          13.164          12.277
==================================  ==============  ==============  ==============

The groups are summed from sign-off's instance table of that run. Slack
passed in both modes at every corner (42 of 42 items), and the electrical
check failed on three slew pins over 320 ps at SS: a repair buffer's input
(341.7 ps) and two scan enable pins of the line store (323.9 ps), on the
scan enable tree that followed the chain order. The logic group grew by the
1,791 extra hold buffers and the repair buffers around them, so the top's
power target waits on the hold class above. This is the first of the three
attempts that the specification allows before the target is listed.

The cause of the top's hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage means at SS of the working build above, read with placement
estimates after the tree stage and with the global routes after routing,
showed where the regions part:

=====================  ===============  ===============  ===============
group                  release 1.2      1.3 working,     1.3 working,
                       tree / routes    tree             routes
=====================  ===============  ===============  ===============
ungated top            326.9 / 337.1    321.7            331.0
scheduler              326.0 / 349.0    346.2            414.4
line store, read data  346.2 / 381.3    382.7            417.6
partitions' leaves     333.5 / 393.3    333.8            371.9
=====================  ===============  ===============  ===============

The scheduler tree's upper nets were 2.4 to 3 times as long on the routes as
their placement estimate (``clknet_3_8`` of the scheduler: 140 um half
perimeter, 422 um of route, 29.9 fF estimated and 71.8 fF routed), while the
ungated tree, short and under its tap, stayed. The read data registers
(2,048 of the store's 2,086) sat behind 16-bit slice gates at the leaves of
the store tree, up to 260 ps after their own SRAM at SS, where the SRAM's
typical view gives 196 ps from clock to read data, and their slice gates
drove 100 to 150 um of wire straight, at up to 164 ps of clock slew at TT.
A whole sign-off run of that top failed its clocks check on 892 such
register clock pins.

The fixes (16d687f, 7081b6b): the read data rows take their SRAM's own
branch behind a row buffer, balanced there to the partitions' leaves, each
slice gate stands at its flops' centre and drives one buffer there, the
inner partition pairs wait for the outer pairs at their taps, and the global
routing stage balances the pairs, the ungated tree and the scheduler again
on the routes. On the same placement, hold buffers at global routing went
from 6,118 to 1,744 (rows on their branch) and then to 971:

==========================  ==============  ==============  ==============
kind, top                   release 1.2     1.3, 1bb1a91    1.3, 7081b6b
                                            partition
==========================  ==============  ==============  ==============
scan input (shift)          1,906           310             332
data input (func)           1,074           5,123           364
partition input             156             29              181
output port                 2                194             0
logic, not followed         1,189           462             94
all                         4,327           6,118           971
==========================  ==============  ==============  ==============

At 7081b6b 365 come from the tree stage and 606 from global routing; the
routed ECO added none. The largest classes left are the CHI link's flit
registers (240, from the ungated tree's spread into the port budget's mean)
and the partitions' ``done_*`` inputs (123). A trial that aimed the top's
regions at the 1.3 partition's own latency (239 ps after the pin, against
release 1.2's 187 ps) made the SRAM clocks late against the partitions'
earliest outputs and took 3,189 hold buffers, 1,140 of them on SRAM inputs
at the tree stage, so the aim stays at 187 ps.

Working build at 7081b6b
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were built in the working tree at 7081b6b and signed off whole
with ``--record``. The partition was built from dac87c9's sources, which
16d687f and 7081b6b leave unchanged, and the top was synthesized before
16d687f changed a comment of ``rtl/iocb_line_store.sv``. The partition's
run::

  SIGNOFF PASS iocb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Partition: power 3.326 mW, cell area 3,936.5 um2, setup +22.3 ps and hold
+8.7 ps. The scan input hold miss of a9bc1d6 came from the func mode's
scan input budget of half the period: the repair's 11 hold buffers for the
first flop's 190 ps of hold delay at FF met the same path's setup check at SS.
At 444 ps outside (dac87c9) it met.

The top's own power in its run, by the groups of the goals:

==================================  ==============  ==============  ==============  ==============
group (the top's own cells)         release 1.2     1.3, 1bb1a91    1.3, 7081b6b    goal
                                                    partition
==================================  ==============  ==============  ==============  ==============
registers (sequential)              6.531           5.089           4.994           5.167
clock network and gates             3.163           2.981           3.085           3.163
logic and repair buffers            3.947           5.095           4.494           3.947
all                                 13.641          13.164          12.574          12.277
==================================  ==============  ==============  ==============  ==============

The logic group is 0.547 mW over its goal and the whole 0.297 mW over the
target (7.8% below release 1.2, against 10%). Its largest parts are the
repair buffers: 7,215 rebuffers (2.126 mW) and 1,377 load and slew buffers
(0.810 mW, against 883 and 0.331 mW in release 1.2), on the long nets from
the partitions into the scheduler's deadline compare and the CHI link.
Setting the top registers' ideal latency to the partitions' at global
placement, to ease those paths there, left the placer's 11,322 rebuffers at
11,342 and was not kept. This is the second attempt at the top's power
target.

The top's run::

  SIGNOFF FAIL iocb (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Its clocks check passed (16 of 16 items, the read data registers' clock slew
among them), as did slack (42 of 42), electrical, power, DRC, LVS and drop.
The levels check failed because the partition's report predates the comment
change in ``rtl/iocb_line_store.sv``, a file that the partition does not
read, and the goals check failed on the logic group, which is listed.

Our scripts on that build: flat timing met in both modes (setup +42.8 ps at
SS, hold +8.2 ps at FF), the scan shift passed every chain at both levels,
the view checks, the broken views, the reset runs and the view arcs passed,
and the spare check failed at the top: a rebuffer of the scheduler region
stands 30.2 um from its nearest spare group (limit 25 um). The clock report
failed. The delay ahead of the inner pairs' taps had taken every partition
gate over the 200 ps limit on sign-off's parasitics (210.2 to 226.6 ps,
against 105.1 to 194.0 ps at 16d687f), and skew still read 134.9 ps
(16d687f: 160.6 ps; insertion 478.2 ps, 96.3% of the flops behind a gate,
SLVT 0.7%). On the routes the trunk reads later than its placement estimate,
which had put the inner taps at 195.7 ps against 181.4 ps for the outer
ones. The pair delay was taken out again; the skew miss is listed
(review RC-6).

Working build at b7bf849
~~~~~~~~~~~~~~~~~~~~~~~~

b7bf849 takes the pair delay out again and keeps the rest. The top was
rebuilt from its tree stage on the same placement and both levels were
signed off whole with ``--record`` (the partition again, since the levels
check follows its sources)::

  SIGNOFF PASS iocb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN iocb (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==============  ==============  ==============
figure (top)                        release 1.2     1.3, 7081b6b    1.3, b7bf849
==================================  ==============  ==============  ==============
own power (mW)                      13.641          12.574          12.443
registers / clock / logic (mW)      6.531 / 3.163   4.994 / 3.085   4.997 / 3.031
                                    / 3.947         / 4.494         / 4.414
hold buffers                        4,327           971             1,435
rebuffers / load and slew buffers   8,049 / 883     7,215 / 1,377   7,929 / 1,095
cell area (um2)                     6,012.6         5,818.8         5,820.7
setup / hold, sign-off (ps)         +92.3 / +6.5    +0.6 / +8.1     +102.0 / +8.5
flat setup / hold (ps)              +49.0 / +6.6    +42.8 / +8.2    +42.9 / +8.7
partition gates from root (ps)      105 to 188      210 to 227      106 to 188
flat insertion / skew (ps)          397.0 / 92.2    478.2 / 134.9   438.6 / 134.9
==================================  ==============  ==============  ==============

Hold buffers came out at 1,435 (311 at the tree stage, 1,124 at global
routing, none later), under the target of 2,000. The earliest register of
the flat clock report is a read data register (303.7 ps) and the latest an
outer partition's queue flop (438.6 ps). The spare check fails on one repair
buffer of the scheduler region, 25.3 um from its nearest group (limit
25 um). Flat timing, the scan shift, the view checks, their broken cases and
the view arcs pass. The power target, the skew and the spare reach are
listed.

For the third attempt, the global routing stage of b7bf849 was run twice more
from its tree stage, once as committed and once with its setup repair held
to the cells of failing paths (``repair_timing -setup -few_cells``). The
committed repair resized 2,999 cells (2,292 up, 628 to another threshold)
although setup was met before it, and ended at +101.7 ps; held to failing
paths it resized 91 and ended at -7.4 ps, and the router's power estimate at
SS with default activity fell from 40.8 to 40.2 mW (leakage 1.47 to
1.31 mW). That stage was not taken further.

Trunk fork
~~~~~~~~~~

The flat clock report of b7bf849 put the inner pairs' gates at 106 ps and
the outer pairs' at 184 to 188 ps, and the spread of the registers at
134.9 ps. Delay ahead of the inner taps had overshot once routed, so we
looked for a trunk on which every partition pin has the same path. Each half
now ends in a fork at its middle: the repeater at the inner pair's channel
drives 92 um on to a BUFx24, whose one net runs 92 um back to the inner
pair's pins and 92 um on to the outer pair's (f2a67a7, specification,
Trunk). The outer pairs lose nothing, since the fork and its 92 um branch
take about what the old 184 um line did.

Three trials ran from the working build's placement at four threads, each
through the tree stage and global routing, and the last two to the routed
top. The gates are the router's own parasitics of the routed top.

=========================  ============  ===========  ==========  ===========  ==========
trial                      pair buffers  aim, lead    gates (ps)  skew (ps)    hold bufs
=========================  ============  ===========  ==========  ===========  ==========
b7bf849                    yes           187, 60 ps   104 to 184  133.7        1,435
fork with pair buffers     yes           239, 60 ps   not routed  not routed   2,746 (GR)
fork alone                 no            239, 60 ps   166 to 170  87.0         2,368
fork alone (f2a67a7)       no            210, 80 ps   166 to 170  86.5         1,448
=========================  ============  ===========  ==========  ===========  ==========

With the pair buffers the global routes put the partitions' pins 23 ps later
than without them, near the limit once sign-off's extraction adds its few ps,
so that trial was not routed. Aimed at the partition's mean latency (239 ps)
the top came after the partitions' leaves, and the repair put 1,010 hold
buffers on the scheduler's inputs from the partitions' line offers and 331 on
SRAM inputs, whose 60 ps lead no longer covered the derates once every SRAM
pair sat at the same latency. At 210 ps and 80 ps of lead the hold buffers
came back to 1,448 with none at the SRAMs.

Working build at f2a67a7
~~~~~~~~~~~~~~~~~~~~~~~~

The top was rebuilt at eight threads from its tree stage on the working
build's placement and signed off whole with ``--record``; the partition's
record of b7bf849 stands, since its sources have not changed::

  SIGNOFF FAIL iocb (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

The flat clock report on that run's parasitics passed: partition gates
171.3 to 173.6 ps from the root, skew 83.9 ps (earliest a read data register
at 370.2 ps, latest a tracker register at 454.1 ps), insertion 454.1 ps.
Setup was +82.8 ps and hold +7.6 ps. Two items failed that had passed at
b7bf849:

- clocks: ``u_line_store.row_data_q[453]`` read 62.9 ps of clock slew at TT
  (limit 60 ps), one pin of 6,356. Four flops of its 16-bit slice stand
  about 40 um from the other twelve, and the slice buffer had already been
  raised to a BUFx24 by the routed ECO, which then had no stronger drive.
- goals: cell area 6,054.6 um2 against release 1.2's 6,013. At the tree
  stage the setup repair had met setup by sizing but for two ends 16 ps
  short, when its buffering pass put in 3,700 buffers (1,790 in the trial
  at 239 ps).

The top's own power was 12.517 mW: registers 5.001, clock 3.066 and logic
4.451 mW, the last against its listed goal of 3.947 mW. 2d6fb45 repairs
the tree stage's setup by sizing alone (342 um2 less at that stage, setup
met) and has the routed ECO give a clock leaf's far pins a buffer of their
own where no stronger drive is left.

Working build at 2d6fb45
~~~~~~~~~~~~~~~~~~~~~~~~

(The commit message of 0989678 names this build by the hash that 2d6fb45
had before its own message was reworded, 515dbfe; the content is the same.)

The top was rebuilt at eight threads from its tree stage and signed off
whole with ``--record``::

  SIGNOFF FAIL iocb (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Clocks passed, the far-pin clock buffers having ended the slew miss, and
the cell area came to 5,700.3 um2 (goal 6,013). Setup was +61.8 ps and hold
+8.6 ps; hold buffers 1,183 (447 at the tree stage, 736 at global routing).
The top's own power was 12.286 mW (registers 5.001, clock 3.073, logic
4.212 mW), 0.009 mW over its target of 12.277 mW, and the logic group stays
over its goal. The electrical check failed on four pins at up to 495 ps of
slew at SS (limit 320 ps): each was the input of a logic cell 213 um from an
ECO slew buffer that had been put right after its driver, so the whole wire
stayed on the buffer's output and the rounds went on making that buffer
stronger. 0989678 puts such a buffer halfway along its net.

The routed top's own final report read setup +4.0 ps and hold -13.8 ps at
the CHI ports on this layout. That stage reads the constraints before the
parasitics, so the port delays were referred to a register chosen on
unextracted timing; read after the parasitics, as sign-off reads them, the
same layout gave +58.3 and +8.8 ps. The stage's report is therefore not to
be read for the port paths; the flow was not changed for it.

Working build at 0989678
~~~~~~~~~~~~~~~~~~~~~~~~

The top was rebuilt from its routed ECO on 2d6fb45's routes and signed off
whole with ``--record``; the partition's record of b7bf849 stands::

  SIGNOFF OPEN iocb (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

====================================  ==============  ==============  ==============
figure (top)                          release 1.2     1.3, b7bf849    1.3, 0989678
====================================  ==============  ==============  ==============
own power (mW)                        13.641          12.443          12.313
registers / clock / logic (mW)        6.531 / 3.163   4.997 / 3.031   5.002 / 3.086
                                      / 3.947         / 4.414         / 4.224
rebuffers / load and slew buffers     8,049 / 883     7,929 / 1,095   6,312 / 1,082
hold buffers                          4,327           1,435           1,183
cell area (um2)                       6,012.6         5,820.7         5,703.0
setup / hold, sign-off (ps)           +92.3 / +6.5    +102.0 / +8.5   +57.3 / +8.6
flat setup / hold (ps)                +49.0 / +6.6    +42.9 / +8.7    +29.7 / +8.8
partition gates from root (ps)        105 to 188      106 to 188      172 to 179
flat insertion / skew (ps)            397.0 / 92.2    438.6 / 134.9   453.9 / 84.4
static drop, VDD (%)                  1.92            1.77            1.87
====================================  ==============  ==============  ==============

The skew limit is met with 15.6 ps in hand, the latest register now being a
read data register behind one of the ECO's far-pin clock buffers and the
earliest another read data register. The own power is 9.7% below release
1.2's, against the 10% asked (12.277 mW): the logic group misses its goal by
0.277 mW while the registers and the clock are 0.165 and 0.077 mW under
theirs. The spare check still fails on the scheduler region's rebuffer4080
(25.3 um, limit 25 um).

The top's mutants are 27 of 30 (90%, limit 85%). The survivors hold the
scheduler gate's test enable at 1 at one partition's gate (so that gate
never closes), hold the first stage of one partition's stream reset
synchronizer at 1 (so the reset is released a cycle early), and invert one
bit of the core time's reset value. By reasoning, not by a run, each changes
power or timing by a cycle and not what the bench checks at the ports: a
gate held open only costs power, and deadlines are compared relative to the
core time. The bench is locked in this release, so these stay listed as
weaknesses of its checks and were not mended.

Third attempt at the top's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Half of the logic group's power is in repair buffers, and most of those come
from the placer: its timing-driven passes buffer and size the netlist at an
overflow of about 0.3, where the cells still stand far from their final
places, and keep the result (1,030 um2, 24% of the movable area, at the first
pass). The third attempt let the placer weight the nets by timing but leave
the netlist alone (``global_placement -keep_resize_below_overflow 0``), so
that the detailed placement's repair buffers the settled placement instead.
A repair of spare slack for power at global routing
(``repair_timing -recover_power 100``) was tried first on the working build's
routes and was taken back by the repair itself, since it saved no area.

The attempt ran from the power grid of the working build to the routed top,
with the fork trunk at both aims. Power is the router's estimate at SS with
its default activity, over the whole top (SRAMs and partitions included),
since sign-off's workload activity needs a sign-off run.

=================================  ============  ============  ============
figure (router, routed top)        f2a67a7       no placer     no placer
                                                 repair, 239   repair, 210
=================================  ============  ============  ============
power at SS (mW)                   40.4          39.3          38.9
rebuffers / load and slew buffers  9,504 /       867 /         1,115 /
                                   1,099         3,454         3,203
hold buffers                       1,448         5,318         2,333
setup / hold (ps)                  +91.1 / +8.1  not read      +88.3 / +8.0
flat skew (ps)                     86.5          not read      150.0
=================================  ============  ============  ============

The attempt takes about 1.5 mW and 600 um2 off the top's cells on the
router's figures, but two targets fail with it. The hold buffers rise over
the 2,000 allowed, most likely because the placer's buffers had given short
paths their hold delay (not traced), and a spare flip-flop of the scheduler
region came 516.7 ps after the root, 63 ps after the latest register of
f2a67a7, which took the skew to 150 ps. It is a leaf of the scheduler's own
tree (``clknet_leaf_2__11376_``, 18 pins), and why that leaf came late was
not traced. The attempt was not taken into the flow, and the power target
stays listed with the working build's figure. Tracing that leaf and a hold
repair on the attempt's placement are the next work on it.

Where the logic group's excess comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.2 the logic group of the working build at 0989678 gains
0.360 mW in load and slew buffers, 0.055 mW in synthesized logic and
0.044 mW in the routed ECO's slew buffers, and gives back 0.175 mW in hold
buffers (``make power-tables`` on that build, with 1.2's own tables above).
Most of the gain is in the line store, whose rebuffers and load and slew
buffers are about as many as in 1.2 (1,984 against 1,965) but draw
1.309 mW against 0.723 mW, because the nets they drive toggle about twice
as often.

Those buffers carry the read data gathering: each SRAM's read data register
holds zeros unless it was just read, and the 256-bit OR of the eight rows
(``collected`` in ``rtl/iocb_line_store.sv``) runs along the SRAM band to
the collection register by the CHI link. Synthesis makes it of four-input
gates over rows 0 to 3 and over rows 4 to 7, then combines the halves. The
sustained workload reads only SRAMs 0 to 3 (rows 4 to 7 never leave zero in
either run's activity), and the two layouts put the long wires on opposite
halves. ``scripts/gather_buffers.py`` classes each line store buffer by the
first logic cell behind it and the rows that reach that cell, from the
routed DEF, sign-off's instance power and the classes of
``scripts/top_cells.py`` (for 1.2, on revision B's layout of its release
build):

==================================  ====================  ====================
buffers behind                      release 1.2           1.3, 0989678
==================================  ====================  ====================
the OR of rows 0 to 3 alone         none                  647, 0.716 mW
the OR of rows 4 to 7 alone         644, 0.009 mW         none
the OR of both halves               464, 0.513 mW         437, 0.368 mW
a row register itself               380, 0.086 mW         572, 0.073 mW
other logic and registers           477, 0.114 mW         328, 0.152 mW
==================================  ====================  ====================

So in 1.2 the long wires of the gathering happened to carry the half that
the workload leaves idle, and in 1.3 the half that it drives. That accounts
for about 0.6 mW, more than the logic group's 0.277 mW over its goal, and
the goal itself was release 1.2's figure. With all eight streams reading,
both halves would toggle alike and the two layouts would draw about the
same. A layout that moves the active half's wires onto the idle half would
meet the goal only for this workload, so we did not make one, and the miss
stays listed.

Partition pins
~~~~~~~~~~~~~~

Reading the 1.3 abstracts against release 1.2's showed that the partition's
pins are not where they were. The pin placer places them at the floorplan
from the netlist, and 1.3's netlist is new, so 654 of the 659 pins moved,
each on its own edge and layer; the outline is unchanged. The line store
pins (``ram_wr_*``) now fill the east half of the north edge and the
scheduler's (``line_*``, ``done_*``) the west half, as the floorplan
describes, where releases 1.1 and 1.2 had them the other way round. The top
places each stream's pins under its partition's AXI pins, so the top's
stream pins moved along the south edge by up to 4.224 um, in the same order.
Its CHI, APB, scan and clock pins did not move.

A trial put every partition pin back where release 1.2's abstract has it
(``place_pin`` at each of its positions in place of the pin placer, on a
copy of d1a0299) and built both levels. The partition came out much as
before, the top did not (flow reports, not sign-off):

=================================================  ==================  ==================
figure                                             1.3 working build   1.2's pins
=================================================  ==================  ==================
partition setup / hold after routing (ps)          +24.6 / +8.8        +23.9 / +9.6
top, worst setup before the global route repair    -294.0 (71 ends)    -368.2 (216 ends)
top, repair buffers after global routing           7,554               21,183
top, cell area after global routing (um2)          5,672.9             7,030.4
top, setup / hold after routing (ps)               +74.4 / +8.8        -1.6 / +8.5
=================================================  ==================  ==================

The top's placement and trees were worked out on 1.3's pins, and with 1.2's
the read data gathering into ``u_line_store.read_data_q`` needed 8,492 more
buffers at global routing. The trial was stopped in the routed ECO, since
the top's cells were already more than 1,000 um2 over the area goal. Release
1.3 keeps the new pins, and the SoC takes the top's new abstract
(integration notes). The partition's pins still follow its netlist; placing
them from a file, as the top's are, would keep a later netlist from moving
them, and is not done in this release.

What was not run
~~~~~~~~~~~~~~~~

- No release run of 1.3. The record in ``runs/signoff.csv`` is the working
  build's: the partition's of b7bf849 and the top's of 0989678.
- On 0989678 the scan shift, the reset runs, the view checks, the SDC views
  and the view arcs were not run (they ran on b7bf849, whose partition and
  top RTL are the same); the flat clock report, flat timing and the spare
  check were.
- CI passed from a clean clone of c7f629e with an empty environment in
  9 min 28 s with nothing else running, under its 20-minute aim (at f2a67a7
  it took 21 min 32 s beside a whole sign-off run).
- ``make power-tables``, the leakage at SS and ``make top-cells`` were not
  run on the 1.3 layouts; the power groups above are sign-off's figures.
- The third power attempt's trials were judged on the router's power
  estimate with default activity, not on sign-off's workload.
