Integration notes
=================

These notes are for the SoC team that places ``iocb`` in the camera and display
subsystem. The SoC carries two copies, one on the camera side and one on the
display side, and each is hardened from the same views.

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
minimum length is set by the slowest stream clock. In scan shift every clock
runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Resets
~~~~~~

Each reset may be asserted and released at any time, alone or with the others,
for at least its minimum length (interface, Resets). The CHI link partner must be
reset together with ``rst_core_n``, because the bridge forgets every
outstanding write and every credit at that reset. A stream's client should be
reset with its ``rst_strmn_n``. After a core reset alone, the client receives
SLVERR for every write whose B it had not yet received.

Pins
~~~~

All wide interfaces sit on the south edge in the media hub's order: stream 0 to
3, then CHI, then stream 4 to 7. APB, ``pclk``, ``clk_core``, the resets and the
test ports sit on the north edge. The stream clocks enter on the south edge with
their streams' pins.

Port budgets
~~~~~~~~~~~~

==============  ==========  ==========  ========================================
interface       input       output      of period
==============  ==========  ==========  ========================================
AXI streams     750 ps      670 ps      1,667 ps
CHI             555 ps      555 ps      1,111 ps
APB             4 ns        4 ns        10 ns
==============  ==========  ==========  ========================================

Budgets count from the mean clock arrival at the port registers.

Inside the top, the partition's stream inputs and scan inputs are driven
straight from the top's pins, with only a port buffer ahead of them and no
clock tree ahead of the partition's clock pin. The partition therefore meets
hold on those inputs for data that changes as soon as the clock reaches its
own pin, with 20 ps to spare for the top's clock buffer. A top that clocks a
partition later than its stream inputs' data must add that difference as
hold delay.

Odd partitions (``u_port1``, 3, 5, 7) are placed mirrored (MY) at the top, so
that the line store pins of both partitions of a pair face their SRAMs'
shared pin channel. The die's stream pins follow each partition's AXI pins.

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
trunk latency table  ``doc/trunk_latency.rst``                             partition gates miss
                                                                           200 ps by 9 to 17 ps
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
