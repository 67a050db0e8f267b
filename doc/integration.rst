Integration notes
=================

``iocb`` is Pauillac-IOCB hardened as one block of 760.536 x 152.010 um in
ASAP7. It holds eight copies of the port partition ``iocb_port`` (``u_port0``
to ``u_port7``) in a row along the south edge, eight ``fakeram7_64x256`` SRAMs
in a band above them, the deadline commit scheduler and the CHI request node.
The SoC carries two copies, one on the camera side and one on the display
side, and each is hardened from the same views.

The figures below were measured at SS (0.63 V, 100 C) with the constraints'
5% derates, timed flat across the top and its partitions. The trunk latency
table and the ``clk_core`` span and insertion come from the release run (see
the README's Release section). The other clock and gate enable figures were
read on the layout of commit 680fea9, which differs from the release only in
the last two rounds of the slew ECO, away from every clock net, and they
agree with the release run's to 0.1 ps where both were measured. Clock figures are late
arrivals of the rising edge, counted from the die's clock pin.

What the SoC must provide
-------------------------

Clocks
~~~~~~

=================  ===========  ===============================================
clock              frequency    source and relation
=================  ===========  ===============================================
``clk_core``       900 MHz      fabric PLL, the main clock, also times CHI
``clk_strm0..7``   100-600 MHz  each stream's client, asynchronous to the rest
``pclk``           100 MHz      control fabric, asynchronous
=================  ===========  ===============================================

The stream clocks must not run below 100 MHz, because the stream reset's
minimum length is set by the slowest stream clock. The block's constraints
time each stream at 600 MHz (1,667 ps) and take 3% of each period as setup
uncertainty (300 ps on ``pclk``) and 8 ps for hold. The SoC's jitter must fit
within those figures.

Resets
~~~~~~

Every reset is active low. It may be asserted at any time, alone or with the
others, and released in any order. Assertion is asynchronous, and each domain
releases through its own synchronizer, so the SoC does not have to
synchronize a reset to any clock. The block's constraints give the wire from
each reset pin one core period and check no removal.

==================  ===========  ==============================================
reset               minimum low  what it covers
==================  ===========  ==============================================
``rst_core_n``      40 ns        synchronizer, gate opening, every core pipeline
``rst_strmn_n``     80 ns        8 cycles of the slowest stream clock (100 MHz)
``presetn``         80 ns        8 cycles of ``pclk``
==================  ===========  ==============================================

A reset of one domain alone leaves the other domains running, as the
interface document describes in its Resets section:

- ``rst_strmn_n`` clears stream ``n``'s AXI front end at once and, through a
  request and acknowledge, the core side of its FIFO. Beats still in the FIFO
  and pending B releases are dropped, and open lines are closed as lines.
  Lines already queued or in flight complete on CHI. ``awready`` and
  ``wready`` stay low until the release and the acknowledge have completed,
  about 10 stream cycles and 10 core cycles later. The stream's client should
  be reset with it, because no B is owed to it afterwards.
- ``rst_core_n`` clears every core-side unit of every partition and of the
  top, and outstanding CHI writes are abandoned. Each stream port keeps its
  list of accepted writes and stops. Once the configuration has been copied
  again and the FIFO cleared, the port takes and discards the remaining beats
  of every write accepted before the reset and answers each write whose B had
  not been shown with SLVERR, in AW order. A B already shown keeps its value
  until taken.
- ``presetn`` returns the registers to their defaults. The core keeps its copy
  of the configuration until the defaults have been copied after release.

The CHI link partner must be reset together with ``rst_core_n``, because the
bridge forgets every outstanding write and every credit at that reset. Note
also that the order of two writes to one line in memory relies on the home
node not completing the second before the first one's data has arrived
(Pauillac-IOCB specification, Protocol model results). This is ordinary CHI
home node behaviour for WriteUnique.

Test inputs
~~~~~~~~~~~

``scan_en`` and ``test_mode`` must be held at 0 in function. In scan shift
both are 1 and every clock runs at 100 MHz (see `Scan chains`_).

Port budgets
~~~~~~~~~~~~

==============  ==========  ==========  ========================================
interface       input       output      of period
==============  ==========  ==========  ========================================
AXI streams     750 ps      670 ps      1,667 ps
CHI             555 ps      555 ps      1,111 ps
APB             4 ns        4 ns        10 ns
==============  ==========  ==========  ========================================

Budgets count from the mean clock arrival at the level's registers, which
the constraints measure on the layout itself (see `Hand-off views`_). The
scan ports take 111 ps of the core period in function (167 ps of a stream
period, 1 ns of ``pclk``) and 4 ns of the 10 ns shift period in shift. Inputs
are timed from a ``BUFx4`` driver and outputs into 5 fF, 10 fF on the CHI
outputs.

Pins
----

All wide interfaces sit on the south edge in the media hub's order: stream 0
to 3, then CHI, then stream 4 to 7. ``clk_core``, ``pclk``, APB, the resets
and the test ports sit on the north edge. Each stream clock enters on the
south edge at the west end of its own stream's pins.

The order file ``flow/iocb_pins.order`` holds every port of ``iocb``, one line
each with its edge, its group and its name. The lines of an edge run west to
east, and the floorplan places the pins in exactly that order, so the file is
the reference for the SoC's own pin order. The top LEF gives each pin's
position and layer.

=====  ====================  ===========  =========================================
edge   group, west to east   pins         ports, west to east
=====  ====================  ===========  =========================================
south  ``strm0``-``strm3``   218 each     ``clk_strmn``, then the stream's AW, W
                                          and B channels, bits in ascending order
south  ``chi``               528          the CHI port, under the CHI column
                                          (x = 365.3 to 395.3 um)
south  ``strm4``-``strm7``   218 each     as streams 0 to 3
north  ``strm0``-``strm3``   9 each       the partition's ``scan_in`` (four),
                                          ``rst_strmn_n``, its ``scan_out`` (four)
north  ``west``              61           ``scan_in[32]`` to ``scan_in[39]``,
                                          ``presetn``, ``pclk``, the APB inputs
north  ``centre``            1            ``clk_core``
north  ``east``              45           the APB outputs, ``rst_core_n``,
                                          ``scan_en``, ``test_mode``,
                                          ``scan_out[32]`` to ``scan_out[39]``
north  ``strm4``-``strm7``   9 each       as partitions 0 to 3
=====  ====================  ===========  =========================================

Each stream's pins are spread under the part of its partition's south edge
that holds the partition's own AXI pins, and each partition's north group
stands above that partition. The north edge's control pins are 0.384 um
apart on either side of ``clk_core``. Pins are on M5 and M7, and a layer
never has pins on two neighbouring tracks.

Odd partitions (``u_port1``, 3, 5, 7) are placed mirrored (MY) at the top, so
that the line store pins of both partitions of a pair face their SRAMs'
shared pin channel. The die's stream pins follow each partition's AXI pins.

Inside the top, the partition's stream inputs and scan inputs are driven
straight from the top's pins, with only a port buffer ahead of them and no
clock tree ahead of the partition's clock pin. The partition therefore meets
hold on those inputs for data that changes as soon as the clock reaches its
own pin, with 20 ps to spare for the top's clock buffer. A top that clocks a
partition later than its stream inputs' data must add that difference as
hold delay.

Clock tree
----------

``clk_core`` enters at the centre of the north edge and drives a trunk of
SLVT buffers on M6 and M7 that ends at ten regional clock gates, one inside
each partition at its ``clk_core`` pin and two at the centre of the SRAM band
for the scheduler and the line store (Pauillac-IOCB specification, Clocks).
Each stream clock feeds only its own partition, and ``pclk`` only the
register file. The SoC's own tree can treat each clock pin as one sink with
the insertion given below.

Clock insertion
~~~~~~~~~~~~~~~

Each row gives the earliest and the latest arrival at a register's clock pin.
The figures take the constraints' driver (a ``BUFx4``) on the pin, so an SoC
driver of another strength moves every figure of its clock by the difference.

================  =========  =====================  =====================
clock             registers  sign-off (ps)          router (ps)
================  =========  =====================  =====================
``clk_core``      45,676     301.9 to 389.2         300.4 to 384.3
``clk_strm0``     2,132      164.2 to 169.4         165.7 to 171.3
``clk_strm1``     2,132      163.5 to 168.6         160.6 to 166.3
``clk_strm2``     2,132      166.1 to 171.3         163.1 to 168.7
``clk_strm3``     2,132      163.8 to 168.9         164.7 to 170.3
``clk_strm4``     2,132      165.7 to 170.9         165.6 to 171.2
``clk_strm5``     2,132      161.3 to 166.5         162.0 to 167.6
``clk_strm6``     2,132      166.4 to 171.6         163.5 to 169.1
``clk_strm7``     2,132      163.1 to 168.2         161.4 to 167.1
``pclk``          312        117.6 to 122.0         116.4 to 120.7
================  =========  =====================  =====================

``clk_core``'s registers span 87.3 ps (83.9 ps on the router's parasitics)
against a limit of 100 ps, and its latest register stands at 389.2 ps against
600 ps. Of them, 96.3% are behind a regional gate, and SLVT cells are 1.2% of
all cells. Each stream clock spans 5.2 ps (5.6 ps on the router's). The
eight SRAM clock pins are clocked between 229.6 and 244.6 ps, ahead of the
registers that drive them, which covers the SRAM's hold.

The earliest ``clk_core`` registers are in the inner partitions
(``u_port5``) and the latest in the outer ones (``u_port0``), because the
inner pairs' gates are clocked earlier (see `Known limitations`_).

Trunk latency
~~~~~~~~~~~~~

Each regional gate must be clocked at most 200 ps after the ``clk_core`` pin,
measured on sign-off's parasitics. Every gate meets it.

========================================  =============  ===========
regional gate                             sign-off (ps)  router (ps)
========================================  =============  ===========
``u_gate_ctrl.u_gate_sched.u_icg``        58.9           59.3
``u_gate_ctrl.u_gate_store.u_icg``        59.0           59.3
``u_port0/u_gate.u_icg``                  183.4          178.2
``u_port1/u_gate.u_icg``                  183.3          178.1
``u_port2/u_gate.u_icg``                  107.6          105.4
``u_port3/u_gate.u_icg``                  107.5          105.2
``u_port4/u_gate.u_icg``                  107.2          106.5
``u_port5/u_gate.u_icg``                  107.2          106.4
``u_port6/u_gate.u_icg``                  178.9          171.4
``u_port7/u_gate.u_icg``                  178.8          171.3
========================================  =============  ===========

The two extractions differ by at most 7.5 ps at a gate. The latest gate
(``u_port0``) is reached through the pin net (16.1 ps with its driver), the
west half buffer, the repeater to the outer pair and that pair's tap buffer,
and nothing else.

Gate enables
~~~~~~~~~~~~

Each gate's enable register stands beside its gate, but it is an ordinary
leaf of the region's ungated branch, so it is clocked at the region's full
insertion while the gate itself is clocked at the end of the trunk. The
enable leaves its register that much later than the gate's own edge, and the
difference comes off the period of the path into the gate's enable pin.

=========================  ================  ==============  ============  ============
gate                       enable register   gate clock      loss (ps)     slack (ps)
                           clock (ps)        (ps)
=========================  ================  ==============  ============  ============
scheduler                  334.6             58.9            275.7         652.4
line store                 334.6             59.0            275.6         652.1
``u_port0``, ``u_port1``   382.1, 382.0      183.4, 183.3    198.7, 198.7  746.6, 746.7
``u_port2``, ``u_port3``   306.0, 305.9      107.6, 107.5    198.4, 198.4  747.1, 747.2
``u_port4``, ``u_port5``   305.7, 305.6      107.2, 107.1    198.5, 198.5  747.0, 747.0
``u_port6``, ``u_port7``   377.5, 377.3      178.9, 178.8    198.6, 198.5  746.8, 746.9
=========================  ================  ==============  ============  ============

All figures are on sign-off's parasitics. The loss is the enable register's
clock arrival less the gate's, and the slack is that of the path from the
enable register into the gate's enable pin.

Take ``u_port0`` as an example. Its enable register is clocked at 382.1 ps
and the gate at 183.4 ps, so the enable has 1,111 ps less 198.7 ps, or
912 ps, from its register's edge to the gate's next edge. The register's
clock to output and the inverter ahead of the gate take 83.5 ps, the gate's
setup 48.4 ps and the uncertainty 33.3 ps, which leaves about 747 ps. The timer reads 746.6 ps on
the routed layout. The top's two gates lose more (276 ps), because the top's
ungated tap carries the delay buffers that bring its leaves to the
partitions' mean, and still keep 652 ps. The enable paths are therefore far
from the worst paths of the block, which sign-off's timing of the release
layout puts at +118.8 ps for setup (SS) and +8.8 ps for hold (FF).

Scan chains
-----------

The block has 40 scan chains. Each chain stays within one clock domain and
shifts at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds
every regional gate open, so every flip-flop behind a gate is clocked during
shift. Chains 4p to 4p+3 belong to partition ``u_portp``, and chains 32
to 39 to the top.

========================  ==================  ========================
chains                    clock               flip-flops a chain
========================  ==================  ========================
4p, 4p+1 (p = 0 to 7)     ``clk_core``        1,654
4p+2                      ``clk_core``        1,653
4p+3                      ``clk_strmp``       2,128
32 to 37                  ``clk_core``        853
38                        ``clk_core``        852
39                        ``pclk``            308
========================  ==================  ========================

That makes 62,990 flip-flops on the chains, and the longest chain (a stream
chain, 2,128 flip-flops) takes 21.3 us to load at 100 MHz. The chains are
stitched by location after placement. Each level writes its chains, flop by
flop from ``scan_in`` to ``scan_out``, to ``reports/scan_chains.txt`` in its
build folder, and the tester's patterns must follow that order. The
partitions' lengths come from that list of the release partition, and the
top's from the release run's stitching log. A chain never ends on the first
stage of a synchronizer.

Power
-----

The block has one supply pair, VDD and VSS, whose pins are the top's M9
straps. The straps are 1.6 um wide, and each net repeats every 21.6 um, with
1.0 um between a VDD and a VSS strap. M8 and M9 are denser over the SRAM band
(Top-level floorplan, Power grid).

Static drop
~~~~~~~~~~~

The block may lose 3% of the supply per rail in static drop, counted from
the bumps. It is shared out as 1.0% inside a partition and 2.0% in the top's
grid.

==============  ======  =================  ==================================
level           share   measured           layout
==============  ======  =================  ==================================
partition       1.0%    0.12% VDD,         the release partition, sign-off's
                        0.11% VSS          ir check
top             2.0%    1.91% VDD,         the release top, sign-off's ir
                        1.71% VSS          check
==============  ======  =================  ==================================

The top uses 1.91% of its 2.0%, so it has little room for a sparser bump map
than the one below.

Bump plan
~~~~~~~~~

Until the SoC's bump map is known, the top's drop is computed with bumps of
our own choosing. The SoC must provide at least these connections, or send
its own map so that the top's drop can be checked against it.

=======================  ===================================================
item                     assumed
=======================  ===================================================
pad                      16 um, centred on an M9 strap of its net, taken as
                         five points 3 um apart along the strap
columns                  every second regular M9 strap of a net, 43.2 um
                         apart, from x = 5.68 um (VDD) and x = 3.08 um (VSS)
rows                     43.2 um apart, VDD at y = 21.6, 64.8, 108.0 and
                         151.2 um, VSS at y = 43.2, 86.4 and 129.6 um
pads                     18 columns a net, VDD and VSS staggered by a
                         strap and half a row
=======================  ===================================================

The north VDD row overhangs the die, so only its part over the strap feeds
the grid. The extra strap pairs over the SRAMs carry no pads in this plan.

Each partition draws what its own power report gives (9.2 mW in the
sustained workload, with the home node answering with CompDBIDResp), and each
active SRAM is taken at 3 mW. Sign-off's power check read 128.5 mW for the
whole block on the release layout. The SoC must deliver the supply
at the pads within its own drop budget, since the block's 3% starts there.

Hand-off views
--------------

``make views`` builds every view below from a clean checkout. It runs the
layouts of both levels, writes each level's abstract and a Liberty view for
each corner, and ends with our own check of the views
(``scripts/check_views.py``). A view marked checked has passed that check
against its level's final netlist. Pin names, directions and bus widths must
match the netlist's ports, the LEF's size must match the die and its
obstructions must cover the level's routing layers, and every cell that the
netlist uses must have a layout in the GDS. ``make check-views-broken`` runs
the check on broken copies of the partition's views and passes only when each
copy fails for its own fault.

===================  ====================================================  ==========================
view                 path                                                  state
===================  ====================================================  ==========================
RTL                  ``rtl/``                                              frozen
partition GDS        ``build/iocb_port/11_final.gds``                      built, signed off, checked
partition netlist    ``build/iocb_port/11_final.v``                        built, signed off
partition SPEF       ``build/iocb_port/11_final.spef``                     built, serves every corner
partition LEF        ``build/iocb_port/views/iocb_port.lef``               built, checked
partition Liberty    ``build/iocb_port/views/iocb_port_{ss,tt,ff}.lib``    built, checked
partition SDC        ``constraints/iocb_port.{func,shift}.sdc``            read by sign-off
top GDS              ``build/iocb/12_final.gds``                           built, signed off, checked
top netlist          ``build/iocb/12_final.v``                             built, signed off
top SPEF             ``build/iocb/12_final.spef``                          built, serves every corner
top LEF              ``build/iocb/views/iocb.lef``                         built, checked
top Liberty          ``build/iocb/views/iocb_{ss,tt,ff}.lib``              built, checked, estimate
top SDC              ``constraints/iocb.{func,shift}.sdc``                 read by sign-off
trunk latency table  ``doc/trunk_latency.rst``                             every gate meets 200 ps
                                                                           (58.9 to 183.4 ps)
===================  ====================================================  ==========================

Each GDS is written by the level's final stage with the standard cells'
layouts merged in, and the top's also holds the partition's own GDS. The kit
has no layout for the SRAM (``fakeram7_64x256``), so the SRAM stays an empty
cell of that name in the top's GDS, as sign-off takes a kit macro.

The kit has one set of extraction rules (``rcx_patterns.rules`` of the ASAP7
platform), so each level has one SPEF, and it serves SS, TT and FF alike.

The abstracts are written from the routed databases. They give the die's
size, every pin with its layers and an obstruction over the whole die on
every layer in use. The partition's pins are on M5 and it obstructs M1 to M5.
The top's signal pins are on M5 and M7, its supply pins on M9, and it
obstructs M1 to M9.

Each Liberty view is written in a session of its own corner, from the final
database and its SPEF, with the port budgets' clocks of the functional SDC.
That SDC is read without its ``set_driving_cell`` line (the copy is
``views/LEVEL.views.sdc``), because the timing model would otherwise count
the driving cell into every arc and the SoC would count its own driver
again. The top's views time each partition through the partition's view of
the same corner. The SRAM has a typical Liberty view only
(``fakeram7_64x256.lib``), which is used at every corner, so every arc of the
top's views that passes through an SRAM is an estimate. The header of each
top view says so and counts the ports that have a path into or out of an
SRAM. There were none in the views written from the signed-off layout,
because the SRAMs' inputs and outputs meet registers at the top.

The SDC of each mode is not copied into the views folders. Its port budgets
are placed against the mean clock arrival of the layout that reads it
(``at_mean_arrival`` from sign-off's SDC helper), so the file in
``constraints/`` is the view itself.

Known limitations
-----------------

- **Top utilization.** The top's own area (the die less the partitions) is
  37.6% used at placement and 38.0% after routing, against a 52% target. The
  SRAMs are not turned, because a turned macro would put its devices across
  the fin direction, so the SRAM band is 53 um high along the whole 758 um
  row. The miss is listed as open with that reason (Top-level floorplan,
  Utilization).
- **SRAM timing is typical only.** The kit gives ``fakeram7_64x256`` a typical
  Liberty view only, which every corner uses with twice the derate (10%). Every
  arc through an SRAM is therefore an estimate, at SS and FF alike.
- **One set of extraction rules.** The kit has one set of rules, so each level
  has one SPEF, and it serves SS, TT and FF alike. Wire resistance and
  capacitance therefore do not change with the corner in any view.
- **The block cannot be routed over.** The top LEF obstructs M1 to M9 over the
  whole die, which is every layer in use, so the SoC cannot route over the
  block and must take its own wires around its 760.5 um length.
- **No SRAM layout.** The kit has no layout for the SRAM, so each SRAM is an
  empty cell named ``fakeram7_64x256`` in the top's GDS. The SoC's GDS merge,
  and any DRC or LVS run on it, sees eight empty macros.
- **Exceptions are missing from the Liberty views.** The timing model writer
  leaves out path exceptions given with ``-to`` or ``-through``, so an arc that
  such an exception relaxes is timed in the Liberty views as an ordinary path
  and may be too tight there. In our constraints these are the bounds and hold
  exceptions between clocks. We have not checked which arcs of the views, if
  any, they touch.
- **Inner partitions are clocked early.** The gates of the inner pairs
  (``u_port2`` to ``u_port5``) are clocked 71 to 76 ps before those of the outer
  pairs (107.2 to 107.6 ps against 178.8 to 183.4 ps). The difference is spent
  from the registers' skew budget, which is why ``clk_core`` spans 87.3 ps of
  its 100 ps. Lengthening the inner branches to match would only make the
  inner gates later without making the outer ones earlier.
