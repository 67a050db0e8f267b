Top-level floorplan
===================

The top ``iocb`` is a long, low die. Its eight partitions (``u_port0`` to
``u_port7``) stand in one row along the south edge, streams 0 to 3 in the west
half and 4 to 7 in the east half, with a column of top logic between
``u_port3`` and ``u_port4`` that carries the CHI port down to its pins. A thin
strip of top logic under the row holds the port buffers. Above the row, the
SRAM band holds the eight line store SRAMs, each above its own partition, and
the scheduler, tracker and register file in the free stretch at its centre.

The scripts are in ``flow/iocb/``, one file a stage, with every size and
margin in ``flow/iocb/settings.tcl``. The die is not typed in anywhere: the
floorplan stage derives it from the partition's abstract and the SRAM's LEF,
so a new partition size moves the outline with it.

Outline
-------

The core width is the partition row, and the core height is the south strip,
a partition and the SRAM band:

.. code-block:: text

   core width  = 8 x partition width + 6 x plain channel + CHI column + 2 x 0.216
   core height = south strip + partition height + 4.32 + SRAM height + 2.16

Both are rounded up to whole sites (0.054 um) and rows (0.27 um), and the die
adds 1.08 um on each side. The 0.216 um at each row end lets ``place_macro``
move a partition by up to a track to bring its pins onto the routing grid.

The CHI column is as wide as its pins need, and at least 25 um. Its 528 pins
take the slots of M5 and M7 merged by position, each layer's on every second
track (0.096 and 0.128 um), which is about 18 pins per micron of edge, so the
column is 30 um and its 546 slots hold 312 M5 and 234 M7 pins at most.

==========================  ================  ===================================
item                        size (um)         from
==========================  ================  ===================================
partition                   80.784 x 81.0     the partition's abstract
SRAM                        33.25 x 46.8      the kit's LEF
plain channel               4.32              two keep-outs of 2.16
CHI column                  30.024            528 pins at 18 a micron
south strip                 4.32              port buffers, 12 rows after the
                                              keep-out
partition to SRAM           4.32              routing room for the partition's
                                              north pins
SRAM band                   53.46             SRAM, 4.32 below, 2.16 above,
                                              rounding
core                        702.648 x 138.78  sum of the above
die                         704.808 x 140.94  core plus 1.08 a side
==========================  ================  ===================================

The height is fixed by the partition and the SRAM, and the width by the
partition row, so the ratio follows the partition's shape. With a partition
die of width w and height h (its core plus 1.08 um a side), the die is
8w + 58.54 um wide and h + 59.76 um high before rounding, so 5:1 asks for
8w = 5h + 240.26 um. The partition's core is then sized to its placed
cells. The outline fixed at RTL freeze had a core of 85.59 x 89.91 um for
about 4,450 um2 of placed cells at 58%, and a die of 760.5 x 152.0 um.

Release 1.4 derived it again, because release 1.3's bank gates took the
enable multiplexers out of the partition and its placed cells fell to
3,663 um2 (47.6% of that core). At 59% they need 6,210 um2 of core. Solving
the two conditions gives a core of about 78.6 x 79.0 um, and on whole sites
and rows 1,456 sites by 292 rows (78.624 x 78.84 um, ``flow/iocb_port.mk``)
give 59.1% and a top of 704.808 x 140.94 um, which is 5.00:1 (99,336 um2).
The first placement on that outline placed 3,651 um2 of cells, which is
58.9% (``runs/release_1_4.rst``), so the core was not derived a third time.

=========  ==============  ===============  =================  ========
release    partition core  partition die    top die            ratio
=========  ==============  ===============  =================  ========
1.0-1.3    85.59 x 89.91   87.75 x 92.07    760.536 x 152.01   5.00:1
1.4        78.624 x 78.84  80.784 x 81.0    704.808 x 140.94   5.00:1
=========  ==============  ===============  =================  ========

Partition row
-------------

Partitions stand at the top of the south strip (y = 5.4 um), 4.32 um apart,
with the CHI column between x = 337.4 and 367.4 um. Even partitions stand in R0
and odd ones are mirrored (MY). A partition's line store pins fill the east
half of its north edge, so mirroring puts the line store pins of both
partitions of a pair next to their SRAMs' shared pin channel. With every
partition in R0 the odd partition's 265 line store wires ran west along the
strip under the SRAMs, and the router left 188 gcell edges over capacity there
and its detailed routing left shorts (``runs/iocb_first_route.rst``). Each partition has
its AXI pins on its south edge and its core side pins on its north edge, so its
stream's wires run straight down to the die edge and its line store and
scheduler wires run up into the band. The plain channels carry no cells: the
keep-out around every macro is half a channel wide (2.16 um), which takes all
rows out of them.

Every partition has 439 pins on its north edge. Wires from the ones under an
SRAM must turn before they reach it, so the band starts 4.32 um above the row.
With 2.16 um the router's estimate put 14% of the die over capacity, worst at
the partitions' north edges, and with 4.32 um it expects the design to route.
On release 1.4's edge of 80.8 um the 439 pins take 55% of the M5 slots
between the end margins (every second track).

Inside the partition a band 2.16 um deep along each pin edge holds the port
buffers and the flops that face the ports. Global placement keeps it at
half density, and ``scripts/check_floorplan.py`` allows 10 points more for
the scan ports' buffers and the repair that follows, so at most 60% of the
band is cells after detailed placement. Up to release 1.3 the port buffers
went in after global placement, straight beside their pins, and took the
north band from 44% to 62%. From release 1.4 they go in ahead of it
(``flow/global_place.tcl``), so the placer spreads them with the flops, and
the band holds 48% after detailed placement. CI checks the band at that
stage.

SRAM band
---------

The SRAMs are not turned (see the specification, Floorplan). Streams 2p and
2p+1 form a pair whose pin edges face one 25.92 um channel centred over the
plain channel between their partitions. The even SRAM is mirrored (MY), so its
pins face east, and the odd one stays in R0 with its pins facing west. Each
SRAM then sits over the inner end of its own partition, as in this example for
stream 0 and 1:

.. code-block:: text

   u_ram0 (MY)   38.04 to  71.29    pins on its east edge
   pin channel   71.29 to  97.21    21.6 um of rows after the keep-outs
   u_ram1 (R0)   97.21 to 130.46    pins on its west edge

The partitions' row write wires come up into the channel to the SRAMs' pins.
The router reached every pin of a mirrored pair with 8 um between the pin
edges (SRAM pin access trial, in the run records). At 12.96 um the router's
estimate put the channels at 162% of capacity once the partitions' wires came
in, so the channel was 21.6 um up to release 1.3. On release 1.4's narrower
partitions more of each partition's line store pins lie under its SRAM, and
the first 1.4 layout left 63 routing markers at the lower corners of u_ram2
after the routed ECO. In a trial on that placement a channel of 25.92 um took
the global router's overflow from 21 gcell edges to 2
(``runs/release_1_4.rst``), so the channel is 25.92 um from release 1.4 on.

The read data registers are not held to their SRAMs, and the placer puts
those of the outer pairs towards the collection register at the centre. In
the layout that main holds (the HOME repair's, ``runs/home_target.rst``),
streams 0 and 1 have theirs around u_ram2 and streams 6 and 7 around u_ram5,
in the inner pairs' pin channels, in the gaps on the outer side of those
pairs and in the rows under the SRAMs. The distances below are the median
over each SRAM's 256 registers, from the final DEF, of the distance to the
SRAM's pin edge (across it in x, and in y outside the SRAM's extent).
Sign-off's setup is met with them there.

.. list-table::
   :header-rows: 1

   * - streams
     - where the read data registers stand
     - median distance to the SRAM's pin edge
   * - 0 and 1
     - around u_ram2
     - 157 and 150 um
   * - 2 and 3
     - their own channel
     - 8 and 14 um
   * - 4 and 5
     - their own channel
     - 10 and 17 um
   * - 6 and 7
     - around u_ram5
     - 151 and 176 um

Between u_ram3 and u_ram4 the band has about 103 um free over the CHI column
and the inner ends of partitions 3 and 4. The placer puts the register file
and the configuration copy there and the tracker in the CHI column below, and
the read collection runs along the band towards them.

Pins
----

``flow/iocb_pins.order`` lists every port west to east on its edge, and
``flow/iocb/pin_order.py`` writes it. The south edge holds, in the media hub's
order, streams 0 to 3, the CHI port, then streams 4 to 7, each stream in AXI
channel order (its clock, then AW, W and B). A stream's 218 pins are spread
under the part of its partition's south edge that holds the partition's own
AXI pins, and the CHI pins under the CHI column. On the north edge each
partition's four scan chains and its stream reset stand above it, and
``clk_core`` takes the centre, with ``pclk``, APB, ``rst_core_n``, the test
enables and the top's own chains (32 to 39) on either side, 0.384 um apart.

Pins on a horizontal edge must be on vertical layers, and they use M5 and M7.
A layer never has pins on two neighbouring tracks.

The partition's signal pins keep the order and the layers of release 1.3's
abstract. ``flow/iocb_port_pins.place`` gives each one's edge, layer and
position, and ``flow/port_pins.py`` wrote it from that abstract, moved onto
release 1.4's narrower edge: each position is scaled between 2 um end
margins, put on every second M5 track (0.096 um) and pushed along where two
pins would come closer than that. No pin moved more than 0.34 um from its
scaled place. The floorplan checks that every port has a row and that its
edge is the one that ``flow/iocb_port.mk`` gives its group. Up to release
1.3 the pin placer put them from the netlist, so 1.3's netlist moved 654 of
them against release 1.2's abstract, and the top's stream pins with them by
up to 4.224 um, in the same order (``runs/release_1_3.rst``, Partition
pins). The file keeps a later netlist from moving them again.

Power grid
----------

The grid follows the kit's block grid up to M7 and adds M8 and M9 for the SoC's
bumps, which feed the M9 straps. The M9 straps are the top's supply pins.

=====  ============  ==========  ===========  ===================================
layer  width (um)    pitch (um)  direction    note
=====  ============  ==========  ===========  ===================================
M1     0.018         0.54        horizontal   rails
M2     0.018         0.54        horizontal   rails
M5     0.12          5.4         vertical     top logic only, cut over partitions;
                                              2.7 over the SRAMs
M6     0.288         10.8        horizontal   also over partitions, joined to
                                              their M5 supply pins
M7     0.544         21.6        vertical
M8     1.6           21.6        horizontal   10.8 over the SRAM band
M9     1.6           21.6        vertical     one more pair over each SRAM
=====  ============  ==========  ===========  ===================================

M8 and M9 straps keep 1.0 um between a pair, which their spacing table asks
for at this width and length. The V6 and V7 arrays are given a 0.078 um cut
pitch and the V8 arrays 0.114 um, because the grid builder's own arrays break
the cut spacing there. M8 and M9 carry a resistance (8.4 and 8.9 mohm/um) in
every stage, since the kit's estimates have none for them.

With M5 at 10.8 um the rails between the last strap and an SRAM's keep-out ran
up to 10 um from a strap, and the early drop estimate peaked at 3.3% beside
u_ram4. At 5.4 um it fell to about 1%. Note that before the clock tree the
whole line store clock net loads its gate. In the last run that gate stood at
a rail end and the drop peaked at it, at 2.0% on VDD and 2.1% on VSS, against
the top's 2.0% share. The tree spreads that load over its buffers, so the
drop after the tree is the figure that counts.

The report stage estimates the static drop with a bump map of our own until
the SoC's is known: a 16 um pad on every second regular M9 strap of a net, in
rows 43.2 um apart, VDD and VSS staggered. Each partition draws the total of
its own run's power report, each SRAM 3 mW, and the top's cells what the timer
gives at its default activity.

Utilization
-----------

Each level's utilization is its own cells and macros over its own area. The
top's area is the die less the partitions, and its cells include taps, port
buffers and the buffers of the placement repair. ``scripts/check_floorplan.py``
measures both on the placed layouts (``make floorplan-check``).

=============  ============  ============  ============  ===========
level          area (um2)    cells (um2)   macros (um2)  utilization
=============  ============  ============  ============  ===========
partition      6,199 (core)  3,669         none          59.2%
top            45,165        5,062         12,449        38.8%
=============  ============  ============  ============  ===========

The figures are those of the placed layouts that main holds. The top misses
its 52% target. With unturned SRAMs the band is 53 um high, and it runs the
full length of the partition row, which the partitions fix at 702.6 um of
core. The top's own area is then the core's 97,514 um2 less eight partitions
of 6,543.5 um2, or 45,165 um2, while its SRAMs (12,449 um2) and its placed
cells (about 5,100 um2) take about 17,500 um2. At 52% they would need an own
area of about 33,700 um2, which along the row means a band about 16 um
lower. Turned SRAMs would lower it by about 14 um, which is still short, and
the specification keeps them unturned, so the miss stands with this reason.
The first placed layouts on release 1.4's outline gave 58.9% and 41.0%
(``runs/release_1_4.rst``), and release 1.3's outline 47.6% in the partition
and 37.5% at the top.
