iocb: first route and sign-off
==============================

The top was taken from the current netlist (before the commit engine's
timing changes) through scan, the planned ``clk_core`` trunk, the region
trees, global and detailed routing, fill and GDS, and one whole sign-off run.
The layout routes with 102 router markers left in one spot, and the trunk
misses its latency limit on the routed wires.

Results by stage
----------------

Slack is the worst over all path groups in ps. Up to global routing the wires
are estimates, from detailed routing on they are extracted. Area and
utilization are the top's own cells over the die less the partitions.

==================  ========  ========  =======  =======  ========  ====  ==========  =====
stage               setup SS  setup FF  hold SS  hold FF  overflow  DRC   cells um2   util
==================  ========  ========  =======  =======  ========  ====  ==========  =====
7 detail place (*)  -122.1    not run   +29.2    not run  n/a       n/a   6,173       37.8%
9 clock tree        +28.2     +295.9    +19.4    +10.0    n/a       n/a   5,695       36.8%
10 global route     -52.1     +281.6    +29.6    +10.0    188       n/a   7,229       40.0%
11 route, 12 final  +28.7     +294.7    +26.8    -36.7    n/a       102   7,061 (**)  n/a
sign-off            +16.3               -98.4                       n/a   n/a         n/a
==================  ========  ========  =======  =======  ========  ====  ==========  =====

(*) Ideal clocks, slow corner alone; TNS -2,674 ps. TNS is 0 at the clock tree
and after routing, -309 ps at global routing.
(**) Sign-off's ``cell_area_um2``.
Sign-off's hold miss is on the stream inputs into the partitions, see below.

Global routing first held back a quarter of each layer, as in the partition,
and left 27,000 tracks over capacity in the SRAM band. A lower placement
density (0.45) with 15% held back left 16,000, at the inner SRAM pair
channels. Density 0.60 with 5% held back left 188 gcell edges one track
over, along u_ram4's pin edge. repair_design on the global routes put 45,000
buffers on band nets and was taken out. The routed repair's hold buffers
took the wires off 14,800 nets (77,000 markers) and was stopped and taken
out too.

Flat ``clk_core`` (``doc/trunk_latency.rst``, SS, extracted):

===========================  ===========  ======
figure                       value        limit
===========================  ===========  ======
top gates                    81, 158 ps   200
partition gates              242 to 284   200
insertion                    491.9 ps     600
skew                         163.8 ps     100
registers behind a gate      96.4%        90%
SLVT cells                   1.5%         28%
===========================  ===========  ======

Sign-off
--------

``SIGNOFF FAIL iocb``, 14 checks passed::

   ERROR rtl  ... final.v:162392: ERROR: Cannot add cell `\clock_sram_east' because a
          signal with the same name was already created
   FAIL  parasitics  21 of 61718 loaded nets have no or partial parasitics: clock_sram_east ...
   FAIL  electrical  slew/func/SS: 133 pins over; worst u_port0/test_mode 1.652 ns
   FAIL  slack  hold/func/SS: -0.09841 ns, strm4_wdata[52] to u_port4/strm_wdata[52];
          1687 of 16265 endpoints miss
   FAIL  lvs  shorts: 54 shorts
   FAIL  routing  rules/Lef58CutSpacingTable/V6: 3 ... at 479.152 101.072 um
   FAIL  drc  rule/M4.S.2 at (453.34, 105.80), rule/M5.S.2 at (465.13, 100.50)
   FAIL  mutants  76.667 % (at least 85)
   FAIL  levels  build/signoff/iocb_port/report.json says FAIL

rtl, structure, crossings, equiv, gatesim, power and ir all stopped on the
netlist: the hand-placed clock buffers have the names of their own output
nets, which the netlist reader refuses. The routing, lvs and drc faults all
lie around x = 450 to 480 um, y = 100 to 108 um, where u_port4's and
u_port5's north pins meet the u_ram4/u_ram5 pin channel, the spot that the
global router already found over capacity. The router names wires over
u_port5 and the supply straps that cross them.

Diagnosis and next steps
------------------------

The trunk's routed nets are far more resistive than estimated. The root net
carries 541 um of wire and reaches the west trunk buffer with a 250 ps slew,
83 ps late, so the trunk needs a repeater every 100 um or so. The top's
regions were balanced to the estimated partition pin arrival (178 ps), while
the routed arrival is 227 to 258 ps, which gives the flat skew. The stream
input hold misses sit in the partition's view: its stream clock latency lies
inside the hold arcs, while the port budget counts from the partition's pin.
test_mode needs a buffer tree, and the FF hold misses at the partitions'
core-side scan_in pins need repair.

Not checked
-----------

The netlist checks, power and drop did not run. The commit engine's RTL was
still changing, so this run is on the earlier netlist.
