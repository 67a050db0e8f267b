iocb_port: first route and sign-off
===================================

The port partition was taken from detailed placement through the clock trees,
global and detailed routing, fill and GDS, and then through two whole sign-off
runs. The layout itself passed every check that reads it. The second run
failed only the gate-level simulation, on an assertion in the top's line
store, which the partition's layout cannot change.

Flow
----

The clock tree stage (``flow/cts.tcl``) builds both trees in one call with
LVT ``BUFx12``, ``BUFx8`` and ``BUFx4``, clock wires estimated as M5, a skew
limit of 40 ps and a slew aim of 60 ps at the slow corner. ``clk_core`` enters
the regional gate right beside its pin. Below the gate, 4,913 flip-flops are
balanced with the 50 ungated leaves, and the gate's enable register sits in
the top row next to the gate. ``clk_strm`` gets one tree from its pin on the
south edge. The SDC is then read again with ``clock_tree_built`` set, so that
the port budgets count from the mean clock arrival, and setup and hold are
repaired with the slow and fast libraries loaded as corners (hold margin
10 ps). Routing (``flow/route.tcl``) keeps a quarter of M2 to M5 back in
global routing, repairs again on the global routes, and routes in detail on M2
to M5 with the supply straps on M5. ``flow/finish.tcl`` adds the fill cells,
writes the final database and streams the GDS with the router's own writer.
The views for the top are now written from the routed and extracted
database.

Results by stage
----------------

Slack is the worst over all path groups, in ps. Up to global routing the wires
are estimates. From detailed routing on they are extracted with the platform's
rules.

==================  =========  =========  =========  =========  ========  =========
stage               setup SS   setup FF   hold SS    hold FF    overflow  DRC
==================  =========  =========  =========  =========  ========  =========
7 detail place (*)  +56.9      not run    +18.3      not run    n/a       n/a
8 clock tree        +29.8      +113.7     +27.6      +10.0      n/a       n/a
9 global route      +26.7      +110.3     +29.1      +10.0      0         n/a
10 route            +31.2      +113.6     +25.3      +7.5       0         0
11 final            +31.2      +113.6     +25.3      +7.5       0         0
sign-off            +31.5      +115.1     +25.4      +7.2       n/a       0
==================  =========  =========  =========  =========  ========  =========

(*) Ideal clocks and the slow corner alone. TNS is 0 at every stage.

Global routing used 28.7% of the tracks (M3 and M4 33%), with the tightest
gcells at 87% of what detailed routing fills. The router started from 2,132
markers, mostly M2 spacing, and reached 0 in its fifth pass. The wiring
and DRC checks found nothing.

==============================  ==========================================
figure                          final
==============================  ==========================================
cells (no taps or fill)         25,257 (22,086 synthesized)
cell area                       4,531 um2, 59% of the 7,695 um2 core
hold buffers                    595 at the tree, 176 at global routing
clock buffers                   140 (132 of them ``BUFx12``)
threshold mix                   LVT 28.8%, RVT 71.2%, SLVT 0%
wire                            136,137 um, 270,681 vias
power at TT, workload           9.17 mW, static drop 0.12% (limit 1%)
==============================  ==========================================

Clocks at sign-off (mean arrival at the registers from the partition's pins):

==========  ===========  ===========  ===========  ============  =========
clock       SS (ps)      TT (ps)      FF (ps)      skew (ps)     target
==========  ===========  ===========  ===========  ============  =========
clk_core    217          160          129          7.8 (all)     see below
clk_strm    116          86           70                         350 / 80
==========  ===========  ===========  ===========  ============  =========

The flow's own report at the slow corner, which carries the 5% early and late
derates into the spread, gives ``clk_core`` leaves at 198 to 239 ps and
``clk_strm`` leaves at 105 to 129 ps. The regional gate is clocked 26 to 30 ps
after the partition's ``clk_core`` pin, and its enable register at 213 to
242 ps, inside the range of the gated leaves. Clock slew at the registers is
39.6 ps at TT (limit 60). Insertion and skew of ``clk_core`` across the
partitions and the top are judged flat, with the trunk, which this run does
not cover.

Sign-off
--------

The first whole run ended ``SIGNOFF FAIL`` with 19 checks passed::

   ERROR bench        0 of 1 items passed, 30 s
           error run: the bench does not build: %Error-MODMISSING: rtl/iocb_line_ram.sv:11:3:
           Cannot find file containing module: 'fakeram7_64x256' (a macro needs its [[macro]] entry ...)
   FAIL  structure    5 of 6 items passed, 30 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": strm_wlast
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iocb_port: run once with --record, and commit it
   SIGNOFF FAIL iocb_port (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim,
   structure, power, ir, goals, record

The partition is tested inside the top's testbench, whose line store
instantiates the SRAM, and the partition's configuration named no model for
it. Coverage, mutants, gate simulation, power, drop and the port rate goal
all fell with the bench. We gave the configuration the SRAM's model, as the
top's has, and listed ``strm_wlast`` as an unread input, because the front end
counts beats from AWLEN (Pauillac-IOCB interface, AXI4 stream ports). The
second run was made with ``--record``::

   FAIL  gatesim      0 of 24 items passed, 349 s
           fail synth/test=workload,chi=comp_dbid: fails from seed3, ones: %Error: iocb_line_store.sv:110:
           Assertion failed in iocb_tb.dut.u_line_store: line store: reads of two SRAMs in one cycle
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iocb_port (not signed off): 26 passed; failed: gatesim; not applicable: frozen,
   macros, antenna, rebuilt, levels, faults, record

Every test fails the same way on the synthesized and on the final netlist,
from the third random start and from all ones, and passes from the other two
starts. The assertion fires at 1 ns, on the first edge. It sits in the top's
``iocb_line_store``, which is simulated as RTL here, and is disabled only by
``rst_core_sync_n``, the output of the core reset synchronizer. From an
all-ones start that register reads 1 before the reset has reached it, so the
check is live while ``read_enable`` still holds the random state of the top's
read path. The partition does not drive ``read_enable``. The fix belongs in
the top's RTL (a check that waits until the synchronized reset has been seen
low), and the partition's layout needs no change for it.

Not checked
-----------

The DRC deck ran on 36 of the die's 90 windows. ASAP7 has no LVS deck, so
sign-off traced the metal to the cells' pins and extracted no device. The kit
has no antenna rules, so the antenna repair in the flow has never acted. The
figures in ``runs/signoff.csv`` were written and not yet compared, and the
record check will judge them on the next run. Flat timing with the top, the
trunk latency to the regional gate and the skew across partitions were not
run, and the top has not yet read the new views.

Third run: signed off
---------------------

The bench was changed so that every reset falls with an edge shortly after
time 0, before any clock edge, which clears the reset synchronizers before an
assertion is live. The top's commit engine and line store RTL changed too
(shorter paths, same cycle behaviour), and the partition's layout did not. The
third whole run of the partition, on the same routed database and GDS, gave::

   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iocb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A fourth whole run on the final commit engine RTL (commit 0371f86), with the
same layout, passed again in the same way. Every check's line of that run is
in ``runs/reports/iocb_port_signoff.txt``. Setup slack is +31.5 ps at SS and
hold +7.2 ps at FF, unchanged from the second run.
