Integration notes
=================

``iocb`` is Pauillac-IOCB hardened as one block of 760.536 x 152.010 um in
ASAP7 (release 1.3; release 1.4, in work, is 704.808 x 140.940 um). It holds eight copies of the port partition ``iocb_port`` (``u_port0``
to ``u_port7``) in a row along the south edge, eight ``fakeram7_64x256`` SRAMs
in a band above them, the deadline commit scheduler and the CHI request node.
The SoC carries two copies, one on the camera side and one on the display
side, and each is hardened from the same views.

The figures below were measured at SS (0.63 V, 100 C) with the constraints'
5% derates, timed flat across the top and its partitions. The trunk latency
table, the ``clk_core`` span and insertion, the stream clocks, the SDC views,
the scan chains, the spare cells and the view arcs come from the release 1.3
run (see the README's Release section). The per-clock insertion table, the
gate enable table and the exception verdicts were read on the release 1.0
layouts (commits 680fea9 and 733a6a9, without spare cells) and were not
measured again, and each section says so. Clock figures are late arrivals of the
rising edge, counted from the die's clock pin.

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
others, and released in any order. Each domain takes it through its own
synchronizer, so the SoC does not have to synchronize a reset to any clock,
but the domain's clocks must run while it is low. A domain's registers and
outputs take their reset values at the second rising edge of its clock after
the reset falls, and the domain runs again from the third edge after it rises. The block's constraints give the wire from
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

- ``rst_strmn_n`` clears stream ``n``'s AXI front end and, through a
  request and acknowledge, the core side of its FIFO. Beats still in the FIFO
  and pending B releases are dropped, and open lines are closed as lines.
  Lines already queued or in flight complete on CHI. ``awready`` and
  ``wready`` stay low until the release and the acknowledge have completed,
  about 10 stream cycles and 10 core cycles later. The stream's client should
  be reset with it, because no B is owed to it afterwards.
- ``rst_core_n`` clears every core-side unit of every partition and of the
  top, and outstanding CHI writes are abandoned. Each stream port keeps its
  list of accepted writes and stops, with ``awready`` and ``wready`` low from
  the second stream clock edge after the reset falls. A write taken at the
  first two edges counts among those accepted before the reset. Once the configuration has been copied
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
                                          (x = 365.3 to 395.3 um; 337.4 to
                                          367.4 um in release 1.4)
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

Each row gives the earliest and the latest arrival at a register's clock pin,
read on the release 1.0 layout. The figures take the constraints' driver (a
``BUFx4``) on the pin, so an SoC driver of another strength moves every figure
of its clock by the difference. On the release 1.3 layouts ``clk_core``'s
registers are clocked from 369.5 to 453.9 ps on sign-off's parasitics (365.3
to 449.6 ps on the router's) and each stream clock's latest register at 180.8
to 186.7 ps.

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

In the release 1.3 run ``clk_core``'s registers span 84.4 ps (84.3 ps on the
router's parasitics) against a limit of 100 ps, and its latest register stands
at 453.9 ps against 600 ps. Of them, 96.3% are behind a regional gate, and SLVT
cells are 0.7% of all cells. Each stream clock spans 9.4 ps on both
extractions. On the release 1.0 layout the eight SRAM clock pins were clocked
between 229.6 and 244.6 ps, ahead of the registers that drive them, which
covers the SRAM's hold. The routed ECO of release 1.1 keeps each SRAM pair
55.7 to 67.6 ps ahead of the registers that drive it on the router's
parasitics.

The earliest and the latest ``clk_core`` registers are both read data
registers of the line store (``u_line_store.row_data_q[13]`` at 369.5 ps and
``row_data_q[453]`` at 453.9 ps). Those registers take their clock from
their SRAM's branch (Pauillac-IOCB specification, Clock tree).

Trunk latency
~~~~~~~~~~~~~

Each regional gate must be clocked at most 200 ps after the ``clk_core`` pin,
measured on sign-off's parasitics. Every gate meets it in the release 1.3 run.

========================================  =============  ===========
regional gate                             sign-off (ps)  router (ps)
========================================  =============  ===========
``u_gate_ctrl.u_gate_sched.u_icg``        59.4           59.6
``u_gate_ctrl.u_gate_store.u_icg``        59.4           59.6
``u_port0/u_gate.u_icg``                  172.8          170.2
``u_port1/u_gate.u_icg``                  172.3          169.8
``u_port2/u_gate.u_icg``                  172.5          170.3
``u_port3/u_gate.u_icg``                  172.7          170.5
``u_port4/u_gate.u_icg``                  179.1          174.7
``u_port5/u_gate.u_icg``                  179.3          174.9
``u_port6/u_gate.u_icg``                  177.0          173.1
``u_port7/u_gate.u_icg``                  177.2          173.3
========================================  =============  ===========

The two extractions differ by at most 4.4 ps at a gate. Every partition gate
is reached through the pin net, its half's buffer, the repeater at the inner
pair's channel and the fork at the middle of the half, whose one net drives
all four partitions' pins of that half (Pauillac-IOCB specification, Trunk),
so the gates of a half stand within 2.3 ps of each other.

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

All figures are on sign-off's parasitics of the release 1.0 layout. In the
release 1.1 run the latest gate's enable path (``u_port6``) has 741.1 ps of
slack, its register clocked at 393.5 ps and the gate at 188.1 ps. The loss is
the enable register's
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
32 to 38                  ``clk_core``        853
39                        ``pclk``            310
========================  ==================  ========================

That makes 62,993 flip-flops on the chains, and the longest chain (a stream
chain, 2,128 flip-flops) takes 21.3 us to load at 100 MHz. The chains are
stitched after placement, each clock branch's flops together and by
location within a branch. Each level writes its chains, flop by
flop from ``scan_in`` to ``scan_out``, to ``reports/scan_chains.txt`` in its
build folder, and the tester's patterns must follow that order. The
partitions' lengths come from that list of the release partition, and the
top's from the release run's stitching log. A chain never ends on the first
stage of a synchronizer. The spare flops (13 in each partition, 69 at the
top) and the reset synchronizers, which have an asynchronous clear and no scan
twin, are the only flip-flops outside the chains.

Spare cells
-----------

Both levels carry spare cells for a functional fix in the metal layers alone
(Pauillac-IOCB specification, Floorplan, Spare cells). Each group holds ten
cells with their inputs tied low by the group's own tie cell and their
outputs free, and its flop is clocked like the logic that it stands by and
is kept out of the scan chains. A fix reconnects the cells that it needs and
leaves the tie on the others. Every partition copy holds the same 13 groups
(1,040 cells over the eight copies), at the places below in the partition's
own frame. The odd partitions are mirrored about the vertical axis, so their
groups' x is counted from the partition's other edge. The top holds 69
groups. ``make check-spares`` writes both tables from the final layouts.

.. include:: spares_iocb_port.rst

.. include:: spares_iocb.rst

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

Each partition draws what its own power report gives (3.3 mW in the
sustained workload of release 1.3, with the home node answering with
CompDBIDResp), and each active SRAM is taken at 3 mW. Sign-off's power check
read 80.0 mW for the whole block on release 1.3's layout. The SoC must deliver the supply
at the pads within its own drop budget, since the block's 3% starts there.

Hand-off views
--------------

``make views`` builds every view below from a clean checkout. It runs the
layouts of both levels, writes each level's abstract, a Liberty view for
each corner and an SDC view for each mode, and ends with our own check of
the views (``scripts/check_views.py``). A view marked checked has passed that check
against its level's final netlist. Pin names, directions and bus widths must
match the netlist's ports, the LEF's size must match the die and its
obstructions must cover the level's routing layers, and every cell that the
netlist uses must have a layout in the GDS. The SDC views have a check of
their own, described below. ``make check-views-broken`` runs both checks on
broken copies of the partition's views and passes only when each copy fails
for its own fault.

===================  ====================================================  ==================================
view                 path                                                  state
===================  ====================================================  ==================================
RTL                  ``rtl/``                                              frozen
partition GDS        ``build/iocb_port/11_final.gds``                      built, signed off, checked
partition netlist    ``build/iocb_port/11_final.v``                        built, signed off
partition SPEF       ``build/iocb_port/11_final.spef``                     built, serves every corner
partition LEF        ``build/iocb_port/views/iocb_port.lef``               built, checked
partition Liberty    ``build/iocb_port/views/iocb_port_{ss,tt,ff}.lib``    built, checked
partition SDC        ``constraints/iocb_port.{func,shift}.sdc``            source, read by sign-off
partition SDC func   ``build/iocb_port/views/sdc_*/iocb_port.func.sdc``    checked at SS and FF:
                                                                           651 ports, 8 exceptions
partition SDC shift  ``build/iocb_port/views/sdc_*/iocb_port.shift.sdc``   checked at SS and FF:
                                                                           651 ports, 8 exceptions
top GDS              ``build/iocb/12_final.gds``                           built, signed off, checked
top netlist          ``build/iocb/12_final.v``                             built, signed off
top SPEF             ``build/iocb/12_final.spef``                          built, serves every corner
top LEF              ``build/iocb/views/iocb.lef``                         built, checked
top Liberty          ``build/iocb/views/iocb_{ss,tt,ff}.lib``              built, checked, estimate
top SDC              ``constraints/iocb.{func,shift}.sdc``                 source, read by sign-off
top SDC func         ``build/iocb/views/sdc_*/iocb.func.sdc``              checked at SS and FF:
                                                                           2,429 ports, 8 exceptions
top SDC shift        ``build/iocb/views/sdc_*/iocb.shift.sdc``             checked at SS and FF:
                                                                           2,429 ports, 8 exceptions
trunk latency table  ``doc/trunk_latency.rst``                             every gate meets 200 ps
                                                                           (59.2 to 188.1 ps)
===================  ====================================================  ==================================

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

The files in ``constraints/`` are the source of each mode's constraints, and
sign-off reads them. They place every port budget against the mean clock
arrival of the layout that reads them, through sign-off's SDC helper
(``at_mean_arrival`` and ``mean_clock_arrival``), which exists only where
sign-off is installed. The SDC views are the hand-off. ``make sdc-views``
reads each source through the helper on the level's routed netlist and SPEF
at SS and again at FF, as sign-off reads it, and writes it out as plain SDC
(``scripts/sdc_views.tcl``). Every budget names its reference pin, the
register clock pin nearest the mean arrival, and every hold delay that takes
back the mean arrival is a number. Clocks, uncertainty, case analysis,
derates, drivers and loads follow the source, and every exception keeps the
comment that gives its reason. The partition's stream inputs in function, for
example, read::

  set_input_delay -clock clk_strm -reference_pin [get_pins {u_fifo.entry_q[4][93]$_DFFE_PP_/CLK}] -min -131.6851 [get_ports {...}]

The session reads the macros' abstracts as well, because the helper leaves
macros out of the clock sinks and knows them only from their abstracts. In the
top, the stream clocks reach no register outside the partitions, so their
budgets count from the clock's edge, as in sign-off. A session of OpenSTA
alone would take each partition's ``clk_strm`` pin for a register and place
the stream budgets 45 to 49 ps later.

Our check of the SDC views (``scripts/check_sdc_views.py``, part of ``make
check-views``) reads each view in a plain OpenSTA session and the source
through the helper in an OpenROAD session of its own, with the abstracts, at
the view's corner. Each port's input and output delays (per clock, minimum and maximum, with
their reference pins), every exception and case analysis and the other
constraints must be the same in both, and so must the worst setup and hold
slack of every port, to within 0.5 ps. The broken copies of the partition's
functional view have a budget dropped, the helper sourced, a helper call left
in and a budget moved to a register of the other clock.

The partition's hold budgets take back the mean clock arrival, which differs
by corner (195.6 ps at SS and 120.0 ps at FF for ``clk_core`` in the release
1.1 layout), so each level and mode has a view resolved at SS and one at FF,
and the SoC reads the view of the corner that it times. Read at FF, a view
resolved at SS asked up to 73.6 ps more hold at the partition's scan and
stream inputs than sign-off does. The top's views take no number from the
arrival and differ between the corners only in their reference pins.

The figures below come from the release 1.3 run (``make signoff`` on a clean
checkout of 5b4a147). In every view each port's slack was the same in both
sessions to within 0.001 ps, and the worst data port slacks were these:

=========================  ===========  ===========  ===========  ===========
view                       SS setup     SS hold      FF setup     FF hold
=========================  ===========  ===========  ===========  ===========
``iocb_port.func.sdc``     22.9 ps      51.4 ps      103.3 ps     11.6 ps
``iocb_port.shift.sdc``    1,034.3 ps   57.9 ps      1,076.1 ps   17.6 ps
``iocb.func.sdc``          57.8 ps      40.2 ps      285.5 ps     11.5 ps
``iocb.shift.sdc``         479.8 ps     40.2 ps      801.2 ps     11.5 ps
=========================  ===========  ===========  ===========  ===========

The check reads the router's SPEF, while sign-off extracts its own, so these
slacks are not sign-off's.

Exceptions in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A Liberty view carries only what the timing model writer keeps of the
level's functional SDC. We checked each exception of both levels in two
ways. The SS view of each level was written again without the exception,
into ``build/view_arcs/``, and its arcs (the ``related_pin`` and
``timing_type`` of every ``timing()`` group) and their tables were compared
with a view written with it. The partition's FF view was rewritten in the
same way for the two bounds. With every line in place, the rewritten views
equal the handed-off ones byte for byte, apart from the header that the
top's writer adds. Then each level's routed netlist and SPEF were timed with
its SDC in both modes, to find the port paths that an exception covers. The
SS, TT and FF views of a level have the same arcs, and neither level has a
multicycle path or a minimum delay.

The lines are those of ``constraints/LEVEL.func.sdc`` and then
``LEVEL.shift.sdc``.

=============  ===========  ===============================  =========  ============================================
level          lines        exception                        writer     arcs of the views
=============  ===========  ===============================  =========  ============================================
``iocb_port``  15-16,       ``scan_en`` and ``test_mode``    keeps it   Neither pin has an arc, and sign-off times
               14-15        held by case analysis                       neither. Without it, ``scan_en`` gets setup
                                                                        and hold arcs to both clocks and
                                                                        ``test_mode`` to ``clk_core``, and no other
                                                                        arc changes.
``iocb_port``  97, 92       1,111 ps on the wire from        leaves it  Each reset pin is timed as a recovery check
                            ``rst_core_n`` and               out        against its clock pins, 97.7 to 175.3 ps
                            ``rst_strm_n``                              optimistic at SS and 60.4 to 102.2 ps at FF
                                                                        (`Reset arcs`_).
``iocb_port``  98, 93       no hold check from the resets    keeps it   No reset pin has a hold arc, as in sign-off.
                                                                        Without it, each gets one to each of its
                                                                        clocks.
``iocb_port``  106-109,     1,111 ps and no hold check       leaves it  No port path crosses between the two clocks,
               99-102       between ``clk_strm`` and         out        so no arc passes through it.
                            ``clk_core``
``iocb``       22-23,       ``scan_en`` and ``test_mode``    keeps it   As in the partition. Without it, ``scan_en``
               15-16        held by case analysis                       gets arcs to ``clk_core`` and ``pclk`` and
                                                                        ``test_mode`` to ``clk_core``.
``iocb``       93, 82       1,111 ps on the wire from        leaves it  Recovery checks as in the partition, 87.6 to
                            ``rst_core_n``,                  out        316.5 ps optimistic at SS and 52.2 to
                            ``rst_strm0_n`` to                          213.1 ps at FF.
                            ``rst_strm7_n`` and ``presetn``
``iocb``       94, 83       no hold check from the resets    keeps it   Without it, ``rst_core_n`` gets hold arcs to
                                                                        ``clk_core`` and ``pclk`` and ``presetn`` to
                                                                        ``pclk``.
``iocb``       101-104,     1,111 ps and no hold check       leaves it  No port path crosses between the two clocks,
               88-91        between ``pclk`` and             out        so no arc passes through it.
                            ``clk_core``
=============  ===========  ===============================  =========  ============================================

The writer is known to leave out exceptions given with ``-to`` or
``-through``. It leaves out the bound on the resets as well, which has
``-from`` alone, and the views written with and without that line are the
same byte for byte. The bounds between clocks are left out too, but no port
arc crosses between clocks, so they change nothing in the views.

Reset arcs
~~~~~~~~~~

Without its bound, a reset pin is timed by the view as a recovery check
against each clock whose synchronizer it reaches, written as a setup arc to
that clock's pin. The arc's value is the wire to the synchronizer less the
clock's latency up to it. Our bound ignores the clock latency, so a level
that bounds the wire into the pin as we do takes that latency as room it
does not have. `Views against flat timing`_ gives each reset arc of
``u_port0`` and of the top.

At the top the error falls on paths with room to spare. Through the
partition's view the top reads the wire from the die's ``rst_core_n`` into
``u_port0`` with 257.0 ps to spare at SS, where flat timing gives 155.7 ps.
At the SoC the top's view gives ``rst_core_n`` a setup time of 637.0 ps to
``clk_core``, where flat timing needs 953.6 ps from the pin to the latest
synchronizer (in ``u_port0``). An SoC that bounds the wire in front of the
pin as our constraints do should count 953.6 ps at SS (450.2 ps at FF) as
the block's part of the bound, and not the view's figure. For a reset that
the SoC launches from a register of that clock, the arc is an ordinary
recovery check.

Writing the partition's view with no clock latency at its six reset
synchronizers (``set_clock_latency 0`` on their clock pins) raised its reset
arcs toward flat timing, that of ``rst_core_n`` at ``clk_core`` by 170.5 ps
at the smallest slews. The same synchronizers launch ``strm_awready`` and
``strm_wready``, though, and their delays then fell by up to 132 ps, which
made those arcs optimistic instead. The views are therefore written as
before.

Views in shift mode
~~~~~~~~~~~~~~~~~~~

Shift mode has no view. Views of both levels written from the shift SDC at
SS for this check (in ``build/view_arcs/``, not handed off) have the same
arcs as the functional views and the same tables on every port arc. Only
each clock's ``minimum_period`` differs, by the larger uncertainty of shift
(266.7 ps on ``clk_core``). The SoC can therefore time shift with the
functional views and its own shift clocks. ``scan_en`` and ``test_mode`` have
no arc in either mode, so the SoC gets no timing for them, and the bounds and
hold exceptions of shift act on the views as those of function do.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-arcs`` (``scripts/view_arcs.tcl``) times a few port arcs of each
view beside flat timing of the same paths, at SS and FF. A partition arc is
timed at ``u_port0``'s pin, in the top's netlist and SPEF with the
partition's view, as sign-off times the top. A top arc is timed at the die's
port, with the top's view in a shell of the die's ports. The flat session
links both routed netlists with each partition's SPEF and times the same
path, from the same start through the same pin at the same clock, into the
level's register. Every session reads the top's functional SDC before any
clock tree is known, so each port budget counts from its clock's source edge
in all of them.

The view value is the setup time at an input at SS and its hold time at FF,
and the latest (SS) or earliest (FF) delay from the clock pin at an output.
A reset's recovery is a setup time at both corners. The flat value is the one
that gives the flat path's slack, and diff is view less flat. A positive
diff is pessimistic for a setup or hold time and a latest delay, and a
negative one for an earliest delay.

The table below was read on the release 1.0 layouts (commit 733a6a9), and the
exception verdicts above on the same layouts. ``doc/view_arcs.rst`` holds the
same comparison on the layouts that main holds, where every port arc agrees
with flat timing within 1.9 ps. The figures below come with the router's
parasitics (``11_final.spef`` and ``12_final.spef``), in one run of 23 s. At
FF six port arcs end at another register than at SS, and
``build/view_arcs/view_arcs.rst`` names each.

===========================  =======================================  =====  =====  ====  =====  =====  ====
arc                          register at SS                           SS     SS     SS    FF     FF     FF
                                                                      view   flat   diff  view   flat   diff
===========================  =======================================  =====  =====  ====  =====  =====  ====
``u_port0/cfg_valid``        ``u_port0/cfg_valid_q``                  -12.2  -12.1  -0.1  53.8   53.8   0.0
``u_port0/ram_wr_ack``       ``u_port0/u_merge.ack_q``                -21.9  -21.9  0.0   74.5   74.6   0.0
``u_port0/strm_wvalid``      ``u_port0/u_front.beats_owed_q[11]``     564.4  564.5  0.0   -69.6  -69.7  0.1
``u_port0/strm_wdata[0]``    ``u_port0/u_front.beat_data_q[0]``       269.6  269.7  0.0   -64.7  -64.7  0.1
``u_port0/ram_wr_valid``     ``u_port0/u_merge.row_valid_q``          338.6  338.0  0.6   165.6  165.5  0.0
``u_port0/line_head_valid``  ``u_port0/u_queue.head_valid_q``         327.0  326.6  0.4   160.2  160.2  -0.1
``u_port0/strm_wready``      ``u_port0/u_strm_reset.shift_q[1]``      408.7  408.3  0.4   132.2  132.2  0.0
``u_port0/strm_bvalid``      ``u_port0/u_front.bvalid_q``             257.9  257.8  0.2   120.2  120.2  0.0
``chi_rxrspflitv``           ``u_commit.u_chi_link.rx_given_q[3]``    89.3   89.1   0.2   122.0  122.0  0.0
``chi_txreqlcrdv``           ``u_commit.u_chi_link.request_lcrd_q``   -52.7  -52.6  -0.1  108.4  108.2  0.2
``apb_psel``                 ``u_apb_regs.prdata_q[10]``              791.7  792.3  -0.6  21.3   20.6   0.7
``strm0_wvalid``             ``u_port0/u_front.beats_owed_q[11]``     581.0  581.0  -0.1  -69.3  -69.6  0.3
``chi_txreqflitv``           ``u_commit.u_chi_link.request_valid_q``  487.4  487.2  0.2   234.0  233.9  0.1
``apb_pready``               ``u_apb_regs.pready_q``                  271.3  270.1  1.2   123.7  123.1  0.6
``strm0_wready``             ``u_port0/u_strm_reset.shift_q[1]``      554.8  553.2  1.5   196.2  195.8  0.4
``strm0_bvalid``             ``u_port0/u_front.bvalid_q``             341.4  340.3  1.2   158.1  157.7  0.4
===========================  =======================================  =====  =====  ====  =====  =====  ====

Every port arc agrees with flat timing within 1.5 ps either way. A path that
leaves a partition and comes back into it differs more. In a first run that
did not pass such paths over, the FF path from ``u_port0/ram_wr_valid``
through the top's logic into ``u_port0/ram_wr_ack`` had 11.6 ps less hold
slack through the view, because flat timing also removes the clock
reconvergence inside the partition (29.9 ps against 18.3 ps). The script now
passes over such paths, so that each row holds one arc.

The reset arcs below are all optimistic, by about the clock's latency up to
the synchronizer (`Reset arcs`_). Of the stream resets only stream 0 is
timed.

=======================================  ========================================  =====  =====  ======  =====  =====  ======
arc                                      synchronizer                              SS     SS     SS      FF     FF     FF
                                                                                   view   flat   diff    view   flat   diff
=======================================  ========================================  =====  =====  ======  =====  =====  ======
``u_port0/rst_core_n`` at ``clk_core``   ``u_port0/u_core_reset.shift_q[0]``       -56.2  119.1  -175.3  -48.1  54.1   -102.2
``u_port0/rst_core_n`` at ``clk_strm0``  ``u_port0/u_core_strm_reset.shift_q[1]``  17.8   115.5  -97.7   -9.2   51.2   -60.4
``u_port0/rst_strm_n`` at ``clk_strm0``  ``u_port0/u_strm_reset.shift_q[1]``       -21.4  77.2   -98.6   -28.5  32.9   -61.5
``rst_core_n`` at ``clk_core``           ``u_port0/u_core_reset.shift_q[0]``       637.0  953.6  -316.5  237.1  450.2  -213.1
``rst_core_n`` at ``clk_strm0``          ``u_port0/u_core_strm_reset.shift_q[1]``  817.7  950.0  -132.3  367.4  447.4  -80.0
``rst_core_n`` at ``pclk``               ``u_reset_sync_core_pclk.shift_q[0]``     -84.4  3.3    -87.6   -50.6  1.6    -52.2
``rst_strm0_n`` at ``clk_strm0``         ``u_port0/u_strm_reset.shift_q[1]``       29.3   161.7  -132.4  -6.3   74.2   -80.5
``presetn`` at ``pclk``                  ``u_reset_sync_apb.shift_q[1]``           -75.2  14.1   -89.3   -49.7  4.3    -54.0
=======================================  ========================================  =====  =====  ======  =====  =====  ======

Revision B
----------

Revision B (release 1.2) is revision A's final layout with a change in the
metal layers alone. The partition and its views are the same files in both
revisions, and so are the top's LEF, pins and outline. Only the top's GDS,
netlist, SPEF, Liberty views and SDC views are built again.

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ===============================================
port behaviour                  revision B (revision A)
==============================  ===============================================
ID (APB 0x000)                  0x10CB0101 (0x10CB0100)
``apb_pslverr`` on a write      1 when ``apb_pstrb`` is not all ones, and the
                                write changes nothing (OKAY, nothing changes)
QoS of a resent request         15 on a request with AllowRetry 0 (the line's
                                first QoS); data flits keep the first QoS in
                                both
STATUS[11] RETRIED              set by every RetryAck, cleared only by
                                ``rst_core_n`` (reads 0)
==============================  ===============================================

Every other port, budget and timing arc stays as in revision A. From
release 1.3 the top is revision B, synthesized and laid out on every layer,
and its views above are revision B's.

Release 1.3 for the SoC
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the ports, the pin order, the die and the floorplan of
release 1.2. Two things change for the SoC. The top's abstract changes: the
partition's pins were placed anew from 1.3's netlist, and each stream's 218
pins stand under its partition's AXI pins, so 217 pins of every stream moved
along the south edge, by up to 4.224 um and in the same order. The CHI, APB,
reset, scan and clock pins did not move, and the top's outline, layers and
supply pins are unchanged. The SoC therefore takes the new top LEF and
Liberty views. The partition keeps its outline and layers, and it is inside
the block, so its new pins change nothing at the SoC.

The other change is the power budget, since register banks now take their
clock through gates of their own (specification, Bank gates). The figures
are sign-off's for the sustained workload at the typical corner, from the
release runs (README), and leakage at SS from our leakage script on the
same layouts.

==================================  ==============  ==============  ===============
figure                              release 1.2     release 1.3     1.3 target
==================================  ==============  ==============  ===============
partition, each of eight            9.254 mW        3.326 mW        at most 8.328
top's own cells                     13.641 mW       12.313 mW       at most 12.277
SRAMs (Liberty view)                17.194 mW       17.090 mW
SRAMs, stated beyond Liberty        24.000 mW       24.000 mW
whole block (power_mw)              128.870 mW      80.014 mW
whole block leakage at SS           3.213 mW        3.509 mW
==================================  ==============  ==============  ===============

The top's own cells miss their target by 0.036 mW, which is listed
(README). The workload reads only SRAMs 0 to 3 (``runs/release_1_3.rst``),
so with every stream active the SRAMs' Liberty power and the read data
gathering draw more than the table gives.

Release 1.4 for the SoC
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is in work and not yet a release (README). It keeps the ports,
the pin order, the layers and the supply pins of release 1.3 on a smaller
die, 704.808 x 140.940 um (99,336 um2) against 760.536 x 152.010 um. Every
pin keeps its edge, layer and place in the order, and every position moves:
the partition is 80.784 um wide against 87.75 um, each stream's pins stand
under its partition's AXI pins, the CHI pins under the CHI column at
x = 337.4 to 367.4 um, and the north edge's control pins around
``clk_core`` at the die's new centre. The SoC takes the new top LEF and
Liberty views, and the bump plan below is derived again from the new grid
once the release is made. The power figures of release 1.4 will be given
here from its release run.

Known limitations
-----------------

- **Top utilization.** The top's own area (the die less the partitions) is
  37.5% used at placement in release 1.3, against a 52% target. The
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
- **Reset arcs are optimistic in the Liberty views.** The timing model writer
  leaves out the bound on the reset wires, so each reset pin has a recovery
  arc to its clock pins that counts the clock's latency up to the
  synchronizer as room. At SS the arcs are optimistic by up to 175.3 ps in the
  partition's views and 316.5 ps in the top's (`Reset arcs`_).
- **Partition pins followed the netlist up to release 1.3.** The pin placer
  put the partition's pins from its netlist, so release 1.3's netlist moved
  654 of its 659 pins against release 1.2's abstract, and the top's stream
  pins with them (Release 1.3 for the SoC). Since the commit after the
  release they are placed from a file that holds release 1.3's positions,
  so a later netlist keeps them.
