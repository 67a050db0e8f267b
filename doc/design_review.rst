Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
saw only the requirements and the plan. Each row below is a fault that they
showed with a concrete case, the fix now in the specification, and the test or
run that covers it. A second set of cases (R2-1 to R2-4) came from a later
reading of the plan and the requirements. The status column says whether the
covering test or run has been run on the current design.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - One busy stream, eight lines waiting for DBIDResp. Reads then win the
       SRAM every cycle, a line closing into a reused slot keeps losing its row
       writes, is offered, picked and answered, and leaves with the slot's old
       data.
     - high
     - A line is ready, and offered, only after both row writes are
       acknowledged. The line store gate stays open while a write is pending.
     - bench run ``slots`` (DBIDResps held, then released back to back),
       checked against the memory image; the line store assertion that no read
       targets a slot with a pending write.
     - run, passes
   * - DR-2
     - From a random power-up state the enable registers come up 0 and a
       tracker entry valid. The gated regions see no edge during reset and the
       entry blocks its address for good.
     - high
     - Every enable register resets to 1. Each reset's minimum length covers
       the synchronizers, the gate opening and the deepest pipeline.
     - bench reset runs; gate-level simulation from random starts in sign-off;
       the four-state simulation (no control output unknown after reset).
     - run: bench and ``make random-start`` pass, and sign-off's gate
       simulation passes at both levels from all four starts
   * - DR-3
     - A stream reset alone returns the write pointer to 0 while the read
       pointer stays at 9, so the core replays stale beats and old releases
       answer new writes. A core reset alone replays the other way and leaves
       AWREADY high.
     - high
     - The FIFO clear handshake of the specification. Neither reset clears a
       pointer. Ports stay not ready until both sides run again.
     - bench runs ``reset_alone`` and ``reset_sweep`` (alone, together,
       mid-traffic, minimum length, 16 offsets across a crossing, access in
       the first cycle after release).
     - run, passes
   * - DR-4
     - Line A is retried and waits 40 cycles while fence F and line C
       complete. A counter loaded with 2 reaches zero and F's B goes out before
       A has completed.
     - high
     - A fence is released when the ring's oldest incomplete slot has passed
       the fence's own last line.
     - bench run ``fence_retry``; the fence order invariant of the message
       model.
     - run, passes
   * - DR-5
     - The scheduler's enable register near the root and a tracker flag at
       600 ps insertion give 400 ps of skew, and a scan hop from the register
       misses hold in shift at the fast corner.
     - high
     - Each enable register is an ordinary leaf beside its gate, balanced with
       its region. The loss is taken on the short wire to the gate's enable.
     - the project's flat skew and gate latency scripts; hold in ``shift`` at
       the fast corner in sign-off.
     - run: flat skew 65.0 ps (``doc/trunk_latency.rst``), hold in ``shift``
       at FF met at the partition and flat (+9.5 ps); the top's own sign-off
       in ``runs/iocb_second_route.rst``
   * - DR-6
     - The first outline missed 52% at the top, and turned SRAM pins stand
       closer than two V4 cuts may.
     - high
     - SRAMs stay unturned (see R2-3). The outline is derived from 58% and the
       first synthesis. The top's shortfall against 52% is listed as a miss.
     - the SRAM pin access trial (``runs/``) and the floorplan check at every
       floorplan.
     - run: trial routes clean; top at 37.5% of its own area, listed
   * - DR-7
     - A home node that answers CompDBIDResp after 24 cycles keeps an entry 33
       to 34 cycles, so the rate falls to 2.06 to 2.13 cycles a line.
     - medium
     - The specification states the limit: the full rate holds for a home node
       that answers within 22 cycles. The workload's home node answers in 20.
     - bench runs ``workload`` (CompDBIDResp) and ``workload_split`` (DBIDResp
       and Comp), each printing ``commit_cycles_per_line``.
     - run, 2.000 in both
   * - DR-8
     - A PCrdGrant arrives one cycle before its RetryAck, finds no waiting
       entry and is dropped. The entry waits for ever.
     - medium
     - Protocol credits are counted outside the entries, per home node and
       type (see R2-4).
     - the message model (grant and RetryAck in both orders); bench run
       ``credits``.
     - run, passes
   * - DR-9
     - After a core reset alone the core copy holds defaults while APB reads
       back real values. A presetn during a handshake leaves the acknowledge
       high, and an APB write in the first cycle completes against it and is
       lost.
     - medium
     - The whole set is copied after either reset before traffic is accepted.
       A handshake starts only after its acknowledge is seen low. PREADY is
       low while the core is in reset.
     - bench run ``reset_alone`` with an APB write in the first cycle after
       release, checked by read-back and by scheduling.
     - run, passes
   * - DR-10
     - A slot freed at read-out and again at completion: line D takes the slot
       early and line E overwrites it at the second free.
     - medium
     - A slot is freed only at its line's completion, and only once every
       older slot has completed.
     - bench run ``slots`` (early DBIDResp, late Comp) against the memory
       image; the pipeline model.
     - run, passes
   * - DR-11
     - 3 mW per SRAM is about 1.9 W/mm2 over the row, which with one feed
       point per bump drops about 3.3% at the top against its 2.0% share.
     - medium
     - The grid is fed along the M9 straps under the bump pads, with denser M8
       and M9 straps over the SRAM row.
     - an early drop run at the top, then sign-off's drop check at both levels.
     - run: partition 0.12%, top 1.93% in sign-off with the bump points on
       the M9 straps (``scripts/power_sources.py``)
   * - DR-12
     - The read path, tracker and lookahead need about 4,800 registers, and
       five hold buffers on each of 2,100 SRAM inputs would add 10,600 cells.
     - low
     - Estimates raised to 5,300 flip-flops. The SRAM clocks run about 60 ps
       early in place of hold buffers.
     - the cell count at the first synthesis (``runs/``); the hold buffer count
       at the top after the clock tree.
     - run, closed: the SRAM branch is now a repeated line with delay ahead
       of each pair's buffer, trimmed on the routed layout, and the SRAMs
       lead the earlier of their drivers by 57 to 85 ps. No hold buffer
       stands at an SRAM input, and the top holds 2,227 hold buffers in all
       (3,562, 709 at SRAM inputs, before; ``runs/iocb_trunk_latency.rst``)
   * - R2-1
     - A core reset alone clears the response path, so the B owed for a write
       whose beats were all taken is never sent and the client hangs. If the
       list of writes were kept without care, every later B would be one early.
     - high
     - The stream side keeps its list of accepted writes through a core reset,
       discards their remaining beats and answers each unanswered one with
       SLVERR in order before new writes.
     - bench runs ``reset_alone`` and ``errors`` (core reset with full B
       lists and a long burst under way).
     - run, passes
   * - R2-2
     - After a stream reset the write pointer jumps from 5 to 0 ahead of the
       clear request, and the core reads entry 5, which was never written, as
       a beat at a random address.
     - high
     - No reset clears a pointer. Pointers are cleared only inside the clear
       handshake, while the other side ignores them, and the core runs again
       only once the synchronized write pointer reads 0.
     - bench runs ``reset_alone`` and ``reset_sweep`` (every CHI write must
       match a reference beat); the partition's assertions on pointers.
     - run, passes
   * - R2-3
     - ASAP7 is a FinFET process with fins and gates in one direction. An SRAM
       turned by 90 degrees puts its devices across them, which neither
       routing nor DRC of an abstract shows.
     - high
     - SRAMs are placed only unturned or mirrored, in pairs facing a shared
       pin channel. The top's utilization falls short of 52% and is listed.
     - the floorplan check (no R90 or R270 macro).
     - run, passes
   * - R2-4
     - Credits pooled per PCrdType only: home node H1 grants type 0 first and
       the bridge resends a write retried by H0 without a credit there, a
       protocol violation, while H1 holds a resource for nothing.
     - high
     - Credits are counted per home node and PCrdType. An entry stores both
       from its RetryAck and resends only with a matching credit. The model
       and the bench use two home nodes.
     - the message model with two home nodes; bench run ``credits``.
     - run, passes

Trunk change
------------

The clock plan changed after the first signed-off layout: the trunk became a
repeated line per half with the inner partitions' gates clocked about 75 ps
before the outer ones, least-width wires, the regional gate first on each
partition's clock pin, and an SRAM branch built the same way. The change was
given with the requirements and the plan to a reviewer who had no part in it,
with the measured figures of the routed layout. Each row is a case that the
reviewer worked, with the answer from the design.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 27 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - TR-1
     - Partition leaves come 181 to 191 ps after their pins, so inner leaves
       at 288 ps and the latest at 389 ps would span 101 ps, over the 100 ps
       skew limit. The split also costs hold on paths between the top and
       the outer partitions.
     - high
     - None to the trunk. The case adds the partition's standalone latency
       to the gates, but in the flat layout the earliest register (an inner
       partition's) reads 301.9 ps, since the pin's real edge is slower than
       the ideal one of the partition's own run. The measured spread over
       every ``clk_core`` register is 87.3 ps on sign-off's parasitics. The
       skew is the spread of late arrivals at one corner, without the OCV
       derate. Delaying the inner taps would spend gate latency to buy skew,
       which the plan excludes. Hold across the split is repaired in the flow
       and judged by sign-off at FF.
     - ``scripts/clock_report.tcl`` (latest minus earliest register over
       all of ``clk_core``); sign-off's hold at FF
     - run, passes
   * - TR-2
     - The SRAM pair ``pair2`` leads its earlier driver by 57.5 ps, under the
       60 ps that the specification aims at, and less still under OCV.
     - medium
     - The lead is set in steps of one delay buffer's threshold, and 57.5 ps
       is the nearest step. The SRAM's 50 ps hold is judged with OCV by
       sign-off at SS and FF.
     - sign-off's hold on every SRAM input pin
     - run, passes
   * - TR-3
     - The delay thresholds and the top's balance are chosen from SS
       arrivals, and the trunk's wire delay does not shrink at FF as the
       cells do, so hold at FF could fail where SS passes.
     - medium
     - The flow repairs hold at SS and FF together, and the routed ECO's hold
       round reads both corners.
     - sign-off's hold at FF in both modes; flat timing at FF
     - run, passes
   * - TR-4
     - A scan chain from a top flop to an outer partition's flop would need
       87 ps of hold in shift with no lockup latch.
     - medium
     - No chain crosses a level. Each partition's chains run between its own
       scan ports, which the top wires to die pins, and the top's chains 32
       to 39 hold top flops only.
     - sign-off's hold in ``shift``; ``make scan-shift``
     - run, passes
   * - TR-5
     - The specification said double spacing for the trunk, which is not the
       rule routed.
     - low
     - Corrected to four times the least spacing (0.128 um).
     - the specification's clocking section
     - done
   * - TR-6
     - The least delay per micron falls at about 181 um on M6, not 190 um,
       so the 184 um segment lies just above it.
     - low
     - Corrected. Its delay per micron is within 0.1% of the least.
     - the specification's clocking section
     - done
   * - TR-7
     - The trunk's budget table was not filled in.
     - low
     - Filled with the budget and the release run's figures.
     - the specification's clocking section
     - done

Revision B
----------

Revision B changes the top level's function in four places and is made in
the metal layers alone (see the specification). The cases below were worked
through that change before its patch was made, each with the fix that the
specification now gives and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RB-1
     - A RetryAck that no entry expects arrives while no line is offered or
       outstanding, so the scheduler's regional gate is closed. A RETRIED flop
       on that branch never sees the edge and the bit stays 0.
     - high
     - The sticky flop is a spare of the CHI region, whose flops are on the
       ungated clk_core branch, like the response registers that feed it.
     - in release 1.2, the gate-level check of RETRIED's clock branches; from
       release 1.3 the RTL puts the flop on the ungated branch
       (``iocb_cfg_sync``), and bench run ``credits``
     - run, passes
   * - RB-2
     - RETRIED is set in the core and read in pclk. A bit taken through
       logic, or a synchronizer whose first stage also feeds the read mux,
       can be seen half set.
     - medium
     - The sticky flop's output goes straight into a two-stage synchronizer
       of spare flops on pclk, and only the second stage feeds PRDATA[11].
       The crossing is listed in revision B's configuration.
     - sign-off's crossings check on revision B
     - run, passes
   * - RB-3
     - A write with a partial strobe to an unlisted address, or to ID or
       STATUS, fits both the old error rule and the new one.
     - low
     - It answers PSLVERR = 1 in both revisions, and nothing changes.
     - bench run ``apb``
     - run, passes
   * - RB-4
     - A retried line's data flits would take QoS 15 if they read the
       resend's QoS, so a line's flits would carry two QoS values.
     - medium
     - Only the request flit of a resend carries QoS 15. The data flits keep
       the QoS of the line's first request, which the tracker holds.
     - bench run ``fence_retry``
     - run, passes
   * - RB-5
     - ``presetn`` alone resets the register file. Were RETRIED on the APB
       reset, software would lose the record of a retry on every APB reset.
     - low
     - RETRIED is cleared by the core reset alone. Its pclk stages have no
       reset and follow the core flop within two pclk cycles.
     - bench run ``reset_alone``
     - run, passes
   * - RB-6
     - The spare flops carry the RVT flop, not the LVT one that the spare
       groups were built with, and the patch's cells are x1 gates up to
       40 um from their loads. A patched path on clk_core can then miss
       setup at SS or hold at FF.
     - medium
     - Each patched register's slack is compared with revision A's at SS
       and FF. The patch is placed on groups within 40 um of its loads and
       routed on M2 to M5.
     - sign-off's slack check on revision B; the patch's endpoint table
     - run, passes

Bank gates (release 1.3)
------------------------

Release 1.3 puts register banks behind clock gates of their own below the
regional gates, which changes the clock plan. The cases below were worked
through that change, each with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - RC-1
     - In shift, a bank gate whose enable is the bank's load condition stays
       closed, so the bank's flops never shift and every chain through them
       breaks.
     - high
     - ``scan_en`` holds every bank gate open. In capture the gate follows
       its enable, so scan still tests it.
     - ``make scan-shift`` on the final netlists; sign-off's timing in
       ``shift``
     - run in release 1.3's release run, passes
   * - RC-2
     - A gate of 256 flops takes a tree of its own, and the tree builder
       balances the whole store region to those flops: the region came 140 ps
       after the partitions' leaves, and the SRAM read data registers then
       needed hold buffers by the thousand.
     - high
     - The read data registers are cut into 16-bit slices, one gate a slice.
       Their clocking is settled in RC-5.
     - the top's clock tree stage and the flat clock report
     - run, superseded by RC-5
   * - RC-3
     - A shift hop from a flop of one clock branch into a bank's flop carries
       their skew into its hold check, at the fast corner in shift. On the
       partition with bank gates 4,152 hold buffers stood on scan inputs.
     - medium
     - The stitch keeps each branch's flops together in a chain, and walks
       the branches in snake order.
     - ``scripts/hold_classes.py`` on the partition (6,159 hold buffers down
       to 2,331) and on the top's tree stage (446)
     - run, passes
   * - RC-4
     - At global routing the top's scheduler and store trees read up to
       140 ps later than at placement, while the ungated top tree does not,
       so the repair adds hold buffers on data paths from the ungated tree
       into them (about 6,100 at global routing in an early 1.3 working build).
     - high
     - The global routing stage measures the regions again on the routes and
       gives the ungated tree and the scheduler delay buffers where they come
       early (``flow/iocb/10_global_route.tcl``).
     - ``scripts/hold_classes.py`` on the top's stage DEFs (6,118 hold
       buffers before, 1,183 in release 1.3)
     - run on release 1.3's release build, passes
   * - RC-5
     - A 16-bit slice gate driving its flops straight reached 164 ps of
       clock slew at TT over 100 to 150 um of wire (892 register pins over
       sign-off's 60 ps). As leaves of the store's tree the slice gates put
       the read data registers up to 260 ps after their SRAM at SS, where the
       SRAM's typical view gives 196 ps of read data delay, so about 2,000
       of them needed hold buffers.
     - high
     - Each slice gate stands at its flops' centre and drives one buffer
       there. Each row's gates hang on the SRAM line at the pair's buffer,
       behind one row buffer, ahead of the SRAMs' own delay, and the row
       waits there for the partitions' leaves (``flow/iocb/9_clock_tree.tcl``).
     - sign-off's clock slew check on the top; ``scripts/hold_classes.py``
     - run in release 1.3's release run, passes
   * - RC-6
     - With the bank gates the partition's own leaves spread over 33 ps, and
       with the trunk's 75 ps between the inner and outer pairs the
       partitions alone span 122 ps, against the 100 ps skew limit; the
       flat clock report read 160.6 ps at 16d687f and 134.9 ps at b7bf849.
     - high
     - Each half of the trunk ends in a fork at its middle, whose one net
       drives the inner and the outer pair's pins, so every partition pin has
       the same path from the root (specification, Trunk). Delay ahead of the
       inner pairs' taps (7081b6b) had taken every partition gate over the
       200 ps limit and was taken out again. The top's regions aim at the
       partitions' pins plus 210 ps.
     - ``scripts/clock_report.tcl``, flat, with sign-off's parasitics
       (84.4 ps of skew, gates at 172.3 to 179.3 ps)
     - run in release 1.3's release run, passes

Outline change (release 1.4)
----------------------------

Release 1.4 derives the partition's outline again at about 59% of release
1.3's placed cells and the top's die from it at 5:1. One reviewer with no
part in the change was given the requirements and the changed
specification and floorplan, and worked pin density, the pair channels,
the trunk distances, the drop on the new grid and the edge band through
it. The cases that it showed are below. It found that the partition's
pins fit (439 north pins take 55% of the M5 slots), that the pair channel
keeps its width and its rows (about 195 um2 of cells on 886 um2), that the
trunk's longest run shortens from 157 to 150 um (about 174 ps to the
worst gate by its estimate), and that the formulas give 5.00:1 and die
areas under both goals.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - OR-1
     - The floorplan said that the CHI column's 528 pins alternate between
       M5 and M7 on every second track. Strictly alternating, the 264 M7
       pins need 33.8 um of edge at 0.128 um, against a column of 30.0 um.
     - low
     - None in the layout: the pin placer merges both layers' slots by
       position (546 in the column) and spreads the pins over them. The
       floorplan now says so.
     - the top's pin stage, which stops when a group does not fit, and
       sign-off's routing and DRC checks
     - run on both 1.4 working builds: every pin placed
   * - OR-2
     - Odd partitions are mirrored, so their south AXI pins run in the
       reverse of the order file's stream order, and the 218 wires of each
       odd stream cross in the 5.4 um between the die edge and the
       partition, where about 190 tracks are free without M2.
     - medium
     - None: the media hub's order stays as it is (clock, AW, W, B in
       every stream), as it has since release 1.0. The crossing is judged
       by the top's global and detailed routing in the south strip.
     - the top's global route (overflow and picture) and its detailed
       route
     - run on both 1.4 working builds: the south strip routes with no marker
   * - OR-3
     - 3,663 um2 on a core of 6,198.7 um2 is 59.1% against the 58% stated,
       and the routed partition is higher still.
     - medium
     - Kept. The target is held at placement (58% with 3 points of
       tolerance in ``scripts/check_floorplan.py``), and the core is sized
       for 59% so that a placement that moves the cells by 1% stays
       between 58% and 60%. The first placement read 58.9%. A 58.1%
       outline would have put a placement 1% smaller under 58%.
     - the floorplan check on the placed partition in CI
     - run: 58.9% placed, CI passes
   * - OR-4
     - The plan did not state the partition's edge band. On the shorter
       north edge the band is 169.8 um2, so 101.9 um2 at 60%, and the 439
       port buffers with one flop for each of the 265 line store pins take
       109 um2.
     - medium
     - The floorplan now states the band. The port buffers go in ahead of
       global placement, which keeps the band at half density and moves
       the facing flops out of it where they do not fit.
     - the floorplan check at detailed placement, in CI (48% of the north
       band in the first 1.4 placement)
     - run: 48% of the north band, CI passes
   * - OR-5
     - The floorplan's utilization section and one sentence of the
       specification still gave release 1.3's outline and areas.
     - low
     - Written again from the 1.4 placed and routed layouts.
     - documents
     - done
   * - OR-6
     - The same power on a smaller die raises the current density by 16%
       at the top and 24% in the partition, and 140.94 um of die height
       holds three rows of 16 um bump pads 43.2 um apart where 152.01 um
       held four. The plan gave no drop figure after the tree.
     - medium
     - The early estimate at placement and sign-off's ir check at both
       levels on the 1.4 layouts, with the bump map derived again from the
       routed grid.
     - ``make timing`` at the top (early estimate), sign-off's ir check at
       both levels
     - done: early estimate 1.80 and 2.02%; sign-off's ir check passes at both levels on the layouts that main holds (0.08% and 1.44%), bumps from the routed grid
