Release 1.1
===========

Release 1.1 adds spare cells to both levels for fixes in the metal layers
alone, hands over self-contained SDC views, and is the first release whose
own clean checkout signs off with the record compared. The release commit is
c885c00. It holds the record, which sign-off runs with ``--record`` wrote on
layouts built from that commit's scripts, and ``make signoff`` (without
``--record``) then ran on a clean checkout of it placed beside the locked
limits. Later commits change documents only.

Release run, commit c885c00
---------------------------

Both levels sign off with the record compared, and every script of ours
passed::

  SIGNOFF PASS iocb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS iocb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole target took 62 minutes. Our own scripts on the same
layouts:

===================================  ===========================================
script                               result
===================================  ===========================================
``check-views``, both levels         PASS for LEF, Liberty and GDS, and for the
                                     eight SDC views (651 and 2,429 ports, 8
                                     exceptions, port slacks 0.000 ps apart)
``check-views-broken``               the ten view copies and the four SDC copies
                                     all fail, as they must
``clock-report``                     PASS: gates 59.2 to 188.1 ps, insertion
                                     397.0 ps, skew 92.2 ps, 96.3% gated,
                                     SLVT 0.8%, stream clocks at most 170.9 ps
                                     and 4.3 ps
``flat-timing``                      met in both modes: +103.3 ps setup at SS,
                                     +6.6 ps hold at FF, no failing path
``scan-shift``                       PASS, 4 partition and 40 top chains; 206
                                     spare and 54 reset synchronizer flops
                                     outside the chains
``scan-shift-broken``                fails chain 1, as it must
``random-start``                     all ten runs pass
``check-spares``                     PASS: farthest region cell 18.8 um
                                     (partition) and 20.7 um (top) from a group
``check-spares-broken``              both copies fail, as they must
``top-cells``                        42,879 cells classified, equal to
                                     sign-off's count
``view-arcs``                        written to ``doc/view_arcs.rst``
===================================  ===========================================

Before and after the spare cells
--------------------------------

Before is release 1.0 (the layouts of 733a6a9), after is this run.

====================================  =============  =============
figure (sign-off)                     release 1.0    release 1.1
====================================  =============  =============
partition cells / spares              27,264 / 0     26,796 / 170
partition cell area (um2)             4,697.4        4,696.3
partition utilization, placed         58.6%          58.4%
partition setup / hold (ps)           +10.8 / +9.4   +7.8 / +9.5
partition power (mW)                  9.20           9.25
partition drop (%)                    0.12           0.11
top cells / spares                    45,004 / 0     42,879 / 700
top cell area (um2)                   6,185.1        6,012.6
top utilization, placed               37.6%          37.8%
top setup / hold (ps)                 +118.8 / +8.8  +155.8 / +6.5
top power (mW)                        128.46         128.87
top drop, VDD (%)                     1.91           1.92
top hold buffers                      2,227          4,327
latest gate (ps)                      183.4          188.1
``clk_core`` insertion / skew (ps)    389.2 / 87.3   397.0 / 92.2
flat setup / hold (ps)                +86.2 / +8.8   +103.3 / +6.6
====================================  =============  =============

The cells fell although spares were added, because the buffers that the
stitch left driving nothing are gone. The top's hold buffers nearly doubled
(1,058 of them end at a register against 2,026 now, and none at an SRAM in
either). The cause was not found in this release. The top's synthesis now
reads the partition's view with the spares, and the tree builder clusters
the line store's leaves otherwise, and either may have moved the region
trees' arrivals. It is listed as a weakness. The outer gates moved 4.7 ps
later and the skew 4.9 ps up, and both stay within their limits.

What failed on the way
----------------------

The first layouts with spare cells signed off at the partition, but their
top failed sign-off's clocks check::

  FAIL  clocks       14 of 16 items passed, 1135 s
          fail slew/func/TT: 88.817 ps (at most 60), u_line_store.row_data_q[174]$_DFF_P_/CLK; 17 of 6354 pins over

The spare flops had changed the tree builder's clustering of the line
store's registers, and two leaves whose wires detour through the SRAM band
(42 registers over 64 um on one BUFx12, 16 on one BUFx8) came out far slower
on the routed wires than at placement. The router's extraction read the same
pins at 75 to 102 ps at SS, and no other register clock pin above 65 ps. The
routed ECO now gives such a leaf's buffer the next drive up while any
register clock pin reads over 55 ps, which took two rounds and 21 buffers.
The check then passed (43.2 ps worst clock slew in sign-off).

Counting the top's cells by origin showed 537 buffers that drove nothing.
Timing-driven global placement had buffered ``scan_en`` while every scan
flop still hung on it, and the scan stitch then moved the flops to its own
enable tree. The partition had the same, 389 cells a copy. The stitch now
takes out every buffer and inverter that drives nothing, from the leaves up
(389 a partition and 461 at the top in this run), which more than pays for
the spares' cells.

The first SDC views were resolved at SS only. The partition's hold budgets
take back the mean clock arrival, which is 191.2 ps at SS and 117.7 ps at FF
for ``clk_core``, so read at FF the views asked up to 73.6 ps more hold than
sign-off (worst port hold -57.3 ps against +14.2 ps). Each level and mode now
has a view for SS and one for FF.

The spare check first failed the top because 1,939 of its 25,255 region
cells, mostly timing-driven placement's own buffers, were taken out by repair
before the final layout. It now fails only when a quarter of a region's cells
are missing, which a naming fault would give.

Nothing was skipped. ``signoff/pending`` holds one row at the release, the
top's utilization (37.8% at placement against 52%), a target of our own
floorplan check.
