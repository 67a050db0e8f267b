Pauillac-IOCB specification
===========================

Pauillac-IOCB takes line-sized writes from eight camera and display streams and
commits them as coherent CHI writes at 900 MHz. Each stream has its own AXI4
write port and clock. Its partition (``iocb_port``) crosses the beats into the
core clock, merges them into 64-byte lines and queues the line descriptors. The
line data waits in one SRAM per stream at the top (``iocb``). A deadline
scheduler at the top picks one line every two core cycles, sends one CHI write
for it, and reads the line's two rows out of the SRAM when the home node asks
for the data.

Ports, registers, flits and every outcome seen from outside are given in the
interface document (``doc/interface.rst``). This page explains how the design
gets there, so that the RTL, the flow and the reviews share one picture.

Levels and names
----------------

===========================  ==================================================
item                         name
===========================  ==================================================
top level                    ``iocb``
port partition (hardened)    ``iocb_port``, instances ``u_port0`` to ``u_port7``
line store wrapper           ``iocb_line_ram`` around ``fakeram7_64x256``,
                             instances ``u_ram0`` to ``u_ram7``
clock gate wrapper           ``iocb_clock_gate`` (ICG cell)
synchronizer wrapper         ``iocb_sync`` (two flip-flops)
reset synchronizer           ``iocb_reset_sync`` (two flip-flops cleared by
                             the raw reset, then a register that logic reads)
modes                        ``func``, and ``shift`` (scan shift at 100 MHz on
                             every clock, ``scan_en`` and ``test_mode`` at 1)
===========================  ==================================================

Sizes
-----

The lines per stream (parameter ``LINES`` of ``iocb_port``) may be 24 to 32.
The planned value is 32 and the choice is made from the first synthesis (see
`Size record`_). The slot index is 5 bits for any value.

Data flow
---------

A write enters its partition on the stream clock, is split into 16-byte beats
and crosses into the core clock through an 8-entry asynchronous FIFO. The core
side merges beats into one open line per plane, held in three line registers
that any plane may take. Closed lines move into the write buffer in the order
in which they closed, take the next ring slot there and are written into the
top's SRAM as two 256-bit rows. When both rows are acknowledged the line is ready and can be
offered. The two oldest ready lines that have not been picked are offered to the
scheduler. A pick pops the head, sends the CHI request and allocates a tracker
entry. The home node's DBIDResp starts the read of the two rows, and the data
goes out as two flits. When Comp has also arrived, the top tells the partition
on ``done_`` and the slot is freed once every older slot has completed.

Partition units
~~~~~~~~~~~~~~~

============================  =========  ======================================
unit                          clock      work
============================  =========  ======================================
``iocb_axi_front``            stream     AW and W acceptance, beat addresses,
                                         checks, B list of 8 writes in AW order
``iocb_strm_fifo``            both       8 beats of 169 bits (address, data,
                                         plane, write, last, fence), Gray
                                         pointers through ``iocb_sync``
``iocb_resp_path``            both       B releases from core to stream as a
                                         Gray count
``iocb_port_ctrl``            both       run and clear handshake of the FIFO and
                                         response path
``iocb_line_merge``           core       three line registers shared by the
                                         planes, close order, idle timers, write
                                         buffer and the two row writes
``iocb_line_queue``           core       ring of ``LINES`` slots, offers, pops,
                                         completions and fence releases
============================  =========  ======================================

Top units
~~~~~~~~~

============================  =========  ======================================
unit                          clock      work
============================  =========  ======================================
``iocb_line_ram`` (8)         core       SRAM wrapper
``iocb_line_store``           core       read-first port arbiter per SRAM, row
                                         write tags and acknowledges, a read
                                         data register per SRAM
``iocb_commit_sched``         core       offer copies, two-stage pick
``iocb_tracker``              core       16 outstanding writes, protocol credits
                                         per retrying node and type, 16 held
                                         grants
``iocb_chi_link``             core       link activation and link credits
``iocb_read_path``            core       DBIDResp queue, SRAM reads, read data
                                         collection, data flits
``iocb_apb_regs``             pclk       registers and the copy request
``iocb_cfg_sync``             core       core copy of the registers
``iocb_gate_ctrl``            core       enable registers of the ten gates
============================  =========  ======================================

Pipelines
---------

Commit pick
~~~~~~~~~~~

The pick is a two-stage pipeline on a fixed two-cycle cadence, with no
multicycle path.

=====  ==========================================================================
stage  work
=====  ==========================================================================
A      For each stream the candidate is compared with the 16 tracker
       addresses and its urgency is read from two sign bits of the slack
       (deadline minus core time), which is formed when the copies are taken.
       The candidate is the head copy, or the next copy when the head was
       popped and the copy has not caught up, chosen at that same time.
       Results are registered, with HOME's address bit applied and a copy
       of its two node IDs, so a request uses one value of HOME.
B      The winner is chosen (urgent by least slack, else round-robin), the
       tracker entry is written, the request flit is formed and the pop is
       registered.
=====  ==========================================================================

The next pick's stage A comes in the cycle after stage B and reads the new
tracker entry from its register, so no bypass is needed. A pop reaches the
partition a cycle after stage B and the new offer returns to the top's copy
two cycles after that, so the scheduler keeps a copy of the head and the next
line of each stream, with a flag that says the head was popped. A stream picked
in one pick cannot be picked in the next one. Its next pick (two picks later)
uses the copy of the next line. One stream alone therefore commits one line
every four core cycles, and two or more streams reach one line every two.

Read path, DBIDResp to first data flit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =====================  ===============================================
cycle  where                  work
=====  =====================  ===============================================
0      CHI column, south      response flit captured at the pins
1      top band, centre       tracker read by TxnID gives stream, slot, mask,
                              responder and DBID
2      top band               row address and read enable driven to the
                              stream's SRAM, captured by the SRAM
3      top band               SRAM read (218 ps typical), data registered
                              in the SRAM's read data register
4      band to CHI column     AND-OR collection of the eight read buses,
                              registered
5      CHI column, south      flit formed, output register
6      pins                   first flit out, the second follows in cycle 7
=====  =====================  ===============================================

A line waiting for data when another is being read, or with fewer than two data
credits, queues and is read when the path is free, in the order in which the
DBIDResp or CompDBIDResp arrived. Reads win the
SRAM port over row writes. A line is never offered before both of its rows are
written, so a read cannot overtake its own write.

Tracker lifetime
~~~~~~~~~~~~~~~~

An entry lives from stage B to the second data flit, about 2 + L + 8 cycles
for a home node that answers in L cycles. Sixteen entries at one line every two
cycles allow 32 cycles, so the full rate holds up to L = 22. A slower home node
lowers the commit rate to about (L + 10) / 16 cycles a line.

Stream FIFO clear handshake
---------------------------

The stream side (S) and the core side (C) of each FIFO and response path are
cleared together by a handshake, because a pointer must never jump while the
other side uses it. Neither reset clears a pointer directly.

- S holds one request bit. Its own reset sets it, so a stream reset starts a
  clear, and S stops taking writes.
- C holds a two-bit state that moves one bit at a time through RUN (11),
  DRAIN (10), HALT (00) and ACKED (01). Under its reset it steps towards HALT
  one bit at a time, so the state never shows a false value across the
  synchronizer.
- C in RUN that sees the request stops reading, closes its open lines, drops
  its pending B releases and goes to DRAIN. In HALT it clears the read pointer
  and the release count, and moves to ACKED.
- S in a request that sees ACKED clears its write pointer and its copy of the
  release count, then drops the request. C in ACKED that sees the request low
  and the synchronized write pointer at 0 goes to RUN. S sees RUN and runs.
- S running that sees C leave RUN (a core reset) raises the request, marks every
  write it owes a B as abandoned, and answers them SLVERR in order once it runs
  again, after discarding their remaining beats. S also raises the request
  while its own copy of the core reset is low, so every core reset ends in a
  clear, and it stops at the edge where that copy falls.

The pointers therefore change only while the other side ignores them. A core
reset alone and a stream reset alone both end in the same clear.

Top internals
-------------

The top's commit engine (``iocb_commit``, holding ``iocb_commit_sched``,
``iocb_tracker``, ``iocb_read_path`` and ``iocb_chi_link``) meets the rest of the
top at the ports below. Arrays are packed, indexed by stream.

=======================  =====  ==========  ===================================
port                     dir    width       description
=======================  =====  ==========  ===================================
``clk_core``             in     1           ungated core clock
``clk_sched``            in     1           behind the scheduler gate
``rst_n``                in     1           synchronized core reset
``head_valid``           in     8           partitions' ``line_head_*``, raw,
``head_addr``            in     8 x 34      captured inside
``head_mask``            in     8 x 4
``head_deadline``        in     8 x 14
``head_slot``            in     8 x 5
``next_*``               in                 partitions' ``line_next_*``, same
``pop``                  out    8           to ``line_pop``, registered
``done_valid``           out    8           to ``done_valid``, registered
``done_slot``            out    8 x 5       to ``done_slot``, registered
``read_enable``          out    8           one-hot SRAM read, registered
``read_row``             out    6           row of that read, registered
``read_data``            in     256         collected row, valid three cycles
                                            after ``read_enable``
``cfg_class``            in     8           core copy of the registers
``cfg_window``           in     8 x 13
``cfg_node_id``          in     7
``cfg_hn0``              in     7
``cfg_hn1``              in     7
``cfg_hn_bit``           in     6
``now``                  in     14          core time
``sched_busy``           out    1           a tracker entry is in use
``data_busy``            out    1           an entry waits for data, or a read
                                            is in flight
``status_*``             out    1 each      TX_RUN, RX_RUN, UNEXPECTED,
                                            RESP_ERR, GRANT_UNKNOWN
``chi_*``                                   the CHI port
=======================  =====  ==========  ===================================

The line store (``iocb_line_store``) owns the eight SRAM wrappers, the row
write tags and acknowledges, a read data register for each SRAM and the
collection register. A row write of stream ``s`` is acknowledged in a cycle in
which ``read_enable[s]`` is low and the line store gate is open. ``read_enable``
is visible in cycle 2 of the read path, the SRAM captures it at the end of that
cycle, the SRAM's read data register loads at the end of cycle 3 and the
collection register at the end of cycle 4, so ``read_data`` is valid in cycle 5.

A gate stays open for one edge after its enable register falls, because the
register is sampled by the gate's latch. Registers behind a gate must therefore
be set only in cycles in which the gate's condition holds, and a register that
must see an input at any time (the response flit, link credits, protocol
credits, the time value in a partition) sits on the ungated clock.

Protocol model results
----------------------

The write protocol and the pick were model-checked in Murphi before the
scheduler and tracker were written (``make model``, ``protocol/``). The message
model has two streams, three ring slots, two tracker entries and two home
nodes. The pick model has two streams, two ring slots and two tracker entries,
one rule per core cycle. ``protocol/findings.rst`` gives sizes, state counts
and what each model leaves out. Writing them fixed these rules:

- A PCrdGrant is counted per node that retried (its SrcID) and PCrdType
  whether or not an entry waits, and kept until used. A RetryAck is taken only by an entry that waits
  for its first response, and it frees nothing.
- A resend goes to the node that retried it and needs a credit of that node
  and type, taken at the resend. The lowest waiting entry goes first. The
  model's home nodes are fixed, so it has no HOME write, and it does not bound
  the grants held.
- Comp before DBIDResp is recorded and the entry keeps waiting. An entry is
  freed, and its stream told, once it has Comp and has sent its second flit,
  in either order.
- A slot is freed only when the oldest-incomplete pointer moves past it, one
  slot per cycle, and a fence's B is released in the cycle that pointer passes
  the fence's last line.
- Same-address order in memory relies on the home node not completing a second
  write to a line before the first one's data has arrived, because the bridge
  frees an entry when its data is sent. This is ordinary CHI home node
  behaviour for WriteUnique and is a requirement on the SoC.
- After a pop, stage A uses the copy of the next line while the popped flag is
  set. The flag is set at the stage B edge and cleared exactly three cycles
  later. Only the last pick's winner is excluded, and a pick with no winner
  clears the exclusion.

At these sizes the pick model does not show a skipped line, a double pick or a
read before write, which need more slots and entries than fit in five minutes.
The bench checks those directly (``doc/verification.rst``).

Clocks
------

``clk_core`` enters on the north edge at the centre. A planned trunk runs east
and west from the pin on M6 and M7 and ends at ten regional gates: one inside
each partition at its ``clk_core`` pin, and the line store and scheduler gates
at the band centre. Each gate must be at most 200 ps from the root, measured
on sign-off's parasitics, and we aim at 185 ps.

Trunk
~~~~~

The pin drives three SLVT buffers right under it: a BUFx24 for each half of
the partition row (``clock_trunk_west``, ``clock_trunk_east``) and a BUFx16f
for the band centre taps. A half's buffer drives a line down to the strip
between the partitions and the SRAMs and along the strip to the shared channel
of the inner pair of partitions, where a BUFx24 repeater
(``clock_trunk_west_23``, ``clock_trunk_east_45``) drives it on to the middle
of the half. There a BUFx24 fork (``clock_trunk_west_fork``,
``clock_trunk_east_fork``) drives one net that runs back to the inner pair's
channel and on to the outer pair's, and ends at the four partitions'
``clk_core`` pins. Every partition pin therefore has the same path from the
root. A partition's ``clk_core`` pin sits at the end of its north edge next to
the pair's channel, and inside the partition the pin drives the regional gate
and the ungated branch with no buffer ahead of them.

Up to the working builds of release 1.3 each pair had its own BUFx16f at its
channel, and the repeater to the outer pair stood behind the inner pair's
tap. The inner pairs' gates were then clocked about 75 ps before the outer
pairs' (106 against 184 ps), and with the partition's own spread of about
33 ps the partitions alone spanned about 122 ps, more than the 100 ps skew
limit. Delay ahead of the inner pairs' taps took every partition gate to 210
to 228 ps on sign-off's parasitics. The fork costs the outer pairs nothing: it
replaces the outer pair's 184 um line by a 92 um line and a buffer stage
whose own branch is only 92 um long. A pair buffer on each branch of the fork
was tried and made the gates 4 ps later on the placement's estimate and
23 ps later on the global routes, so the fork drives the pins itself.

The trunk keeps the least width of M6 and M7 (0.032 um), since the kit's
extraction rules have no other width, with four times the least spacing
(0.128 um). A wider wire is read
by the rules at the least width's resistance, which made sign-off's clock 25 to
30 ps later at the partitions than the router's in the earlier trunk. At the
least width both extractions read 11.9 ohm/um on M6 (12.5 on M7), and the
routed lines carry about 0.16 fF/um.

The repeater spacing follows from the wire and the buffer. A BUFx24 SLVT at SS
has about 21 ps of intrinsic delay (t0), 0.24 kohm of output resistance (Rd)
and 2.3 fF of input capacitance (Cin). A segment of length L driven by it and
ending in the next one takes about

  t(L) = t0 + Rd (c L + Cin) + 0.69 r L (c L / 2 + Cin)

with r and c per micron. The delay per micron is least where
t0 + Rd Cin = 0.35 r c L\ :sup:`2`, which is about 180 um on M6, and the slew
at the end of such a segment (about 80 ps) already slows the next stage. The
row's geometry gives each half a first segment near that length, 157 um from
the pin to the inner pair's channel (52 um down and 105 um along the strip).
The inner and the outer pair's channels stand 184 um apart, and the fork
halves that: the repeater drives 92 um of line to the fork, and each branch
of the fork runs 92 um to its pair's pins. A single 184 um line to the outer
pair took 37 ps, while a branch of half that length takes about a quarter of
it, which pays for the fork's own stage. With the half buffers in the strip
instead of under the pin, the pin's own driver took 38 ps to reach them
across 52 um, and the outer gates came 14 ps later.

The budget takes each buffer stage at 30 ps (a BUFx24 SLVT at SS driving
about 30 fF from a 100 ps edge, on its effective load; 35 ps for the fork,
which drives 41 fF) and each line at its full Elmore delay,
r L (c L / 2 + Cin), with 0.16 fF/um and the four pins' 12 fF at the end of
a branch. The routed figures are late arrivals in release 1.3's release run
on sign-off's parasitics, for the latest partition gate (``u_port5``)
and the earliest (``u_port1``), with the router's total beside them.

==================================  ======  ======  =============  =============
segment                             um      budget  ``u_port5``    ``u_port1``
==================================  ======  ======  =============  =============
SoC driver and pin net              2       16      16.1           16.1
half buffer (BUFx24)                        30      29.5           29.5
line to the inner pair's channel    157     28      26.6           25.0
repeater (BUFx24)                           30      35.8           35.2
line to the fork                    92      11      14.9           14.3
fork (BUFx24)                               35      33.4           33.3
branch, pin and gate                98      16      23.1           18.9
gate, sign-off                              166     179.3          172.3
gate, router                                        174.9          169.8
==================================  ======  ======  =============  =============

Times are in ps. ``u_port5`` is an inner partition of the east half and
``u_port1`` an outer one of the west half. All eight gates lie between 172.3
and 179.3 ps on sign-off's parasitics (``doc/trunk_latency.rst``). The pins
see a 66 to 77 ps edge at SS from the fork, against 20 ps from the pair
buffers before, which makes the partition's first clock buffer about 12 ps
slower.

The band centre taps feed the ungated top registers and the two top gates.
Below each top gate, and below the ungated tap, delay buffers stand ahead of
the region's tree until its registers' mean arrival comes 210 ps after the
partitions' pins at SS. The partition's slow view puts its own registers 196
to 236 ps after its pin, and the top aims a little ahead of the middle,
because most paths across the boundary run from the partition into the top
(the line offers and row writes) and a top that captures them early needs
fewer hold buffers. With an aim of 239 ps and the SRAM lead at 60 ps the top
needed 2,368 hold buffers in a trial, and with 210 ps and the lead below
1,448. The SRAM clocks come off the line store gate on a branch of their own,
built like the trunk: a buffer for each half beside the gate, a line along the
SRAM row to the inner pair's pin channel, a buffer there for the pair and a
repeater to the outer pair. Each SRAM's inputs come from the line store
registers and from its stream's partition, so each pair of SRAMs must lead the
earlier of the two by 80 ps: the SRAM's 50 ps of hold and the 5% derates on
the 200 ps or so of tree at FF that the SRAM does not share with the
registers. With a lead of 60 ps, 331 SRAM inputs needed hold buffers in that
trial. Delay buffers ahead of each pair's buffer are set
from the placed estimates, and the routed ECO then chooses each one's
threshold (SLVT, LVT or RVT, one footprint) from the routed arrivals.

Each SRAM's read data registers take the SRAM's own branch. Their
slice gates hang on the SRAM line at the pair's buffer, behind one buffer for
the row (``clock_store_row0`` to ``7``), ahead of the SRAMs' delay, and the
row waits there for the partitions' leaves like a top region. The SRAM's
typical view gives its read data 196 ps after the clock at every corner, so a
register can come at most about 185 ps after its SRAM at SS before it needs
hold delay. On the line store's tree the registers came up to 260 ps after
their SRAM. On their own branch they stay within about 150 ps of it.

The balance is made again on the global routes. The trunk and the gated
regions' upper tree levels run longer on the routes than the placement
estimates them (a scheduler net of 140 um took 422 um of route), while the
ungated tree under its tap hardly moves, so the ungated tree and the
scheduler get delay buffers again where they came early against the
partitions' leaves on the routes. The rows stay tied to their SRAMs.

================  ===================================  ======================
gate              enable (registered, reset to 1)      behind it
================  ===================================  ======================
partition (8)     FIFO not empty, open lines, ring     the partition's core
                  not empty, row write pending, a      units
                  clear in progress
line store        a row write requested by any         SRAM clocks, read data
                  partition, a tracker entry waiting   registers, write tags
                  for data, a read in flight
scheduler         an offer from any stream, or a       offer copies, pick,
                  tracker entry in use                 tracker
================  ===================================  ======================

Each gate's enable register is an ordinary leaf on an ungated branch, placed
beside its gate and balanced with the region's leaves. Its input gets a whole
cycle and its output goes to the gate's enable pin with no logic. An enable set
in cycle t opens the gate for the edge that ends cycle t+1, so each region
wakes one cycle after its condition appears. The line store acknowledges a row
write only while its gate is open. The ungated ``clk_core`` flip-flops are the
enable registers, the synchronizers, the configuration copy and the CHI link
layer with the read collection register, well under the 10% allowed.

Every enable register resets to 1, so each region is clocked during its
domain's reset. The SRAM clock pins are clocked about 80 ps ahead of the
flip-flops that drive them, which covers the SRAM's 50 ps hold and the
derates without hold buffers on its inputs. Each stream clock enters on the south edge with its
stream's pins and feeds only its own partition. ``pclk`` enters on the north
edge with APB. All clocks are asynchronous to each other. In ``shift`` every
clock runs at 100 MHz, ``test_mode`` holds every regional gate open and
``scan_en`` every bank gate, and each scan chain
stays within one clock domain. Flip-flops use a synchronous reset after the
synchronizers, because ASAP7 has no scan flip-flop with an asynchronous reset.

Bank gates
~~~~~~~~~~

Below the regional gates, register banks that load rarely take their clock
through a gate of their own (``iocb_clock_gate``) in place of an enable
multiplexer. A bank gate's enable is the bank's load condition, decoded from
registers, and it opens the gate for the edge that loads the bank, so the
bank's function is the multiplexer's.

=============================  ======================  ======  ======================================
bank                           clock                   gates   enable
=============================  ======================  ======  ======================================
stream FIFO entry              ``clk_strm``            8       a push at this entry
line merge, line address,      partition's gated core  3       a new line opens in this register
plane and deadline
line merge, one beat of a      partition's gated core  12      a beat for this register and position
line register (128 bits)
line merge, write buffer       partition's gated core  1       a closed line takes the buffer
line merge, row register       partition's gated core  1       a row write starts
line queue slot descriptor     partition's gated core  32      the write buffer writes this slot
SRAM read data register, per   store region            128     a read of this SRAM is pending, or
16-bit slice                                                   its data waits for collection, or
                                                               the core is in reset
=============================  ======================  ======  ======================================

A bank has no enable left besides its gate, so ``scan_en``, not
``test_mode``, holds a bank gate open: in shift every bank loads on every
edge, and in capture the gate follows its own enable, so that scan tests the
enable. The SRAMs' read data registers are cut into 16-bit slices,
each with a small tree behind its gate, on the SRAM's own clock branch (Clock
tree). A gate of 256 flops on the store region's tree took three levels of
tree and made the region 140 ps later than the partitions' leaves, and a
slice gate driving its 16 flops straight reached 164 ps of clock slew at TT
over 100 to 150 um of wire. The scan stitch keeps each branch's flops together
in a chain, since a shift hop between branches carries their skew into its hold
check. No bank gate's enable has a timing exception. The clock report tells
the regional gates (on the trunk) from the bank gates (behind a regional
gate or on a stream clock), and only the regional gates count against the
200 ps limit.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

==============================  ============  =================================
signal                          scheme        note
==============================  ============  =================================
resets                          reset         ``iocb_reset_sync`` in each domain
FIFO write pointer (Gray)       synchronizer  S to C
FIFO read pointer (Gray)        synchronizer  C to S
B release count (Gray)          synchronizer  C to S
clear request, C state          synchronizer  one bit, and two bits that change
                                              one at a time
FIFO words                      qualified     read behind the synchronized
                                              write pointer
``cfg_valid``                   synchronizer  core to stream
copy request and acknowledge    synchronizer  pclk to core and back
configuration words             qualified     copied behind the request
core up, STATUS bits            synchronizer  core to pclk
==============================  ============  =================================

Floorplan
---------

The first cut, from the plan's estimates, is replaced by measured figures at
the first synthesis (see ``runs/``).

The partitions stand in one row along the south edge, streams 0 to 3 west and 4
to 7 east. Between stream 3 and stream 4 a column of top logic carries the CHI
port down to its pins. A strip of top logic along the south edge holds the port
buffers. The top band holds the SRAM row, each SRAM above its own partition, the
read collection along it, and the scheduler, tracker and registers at its
centre.

The SRAMs are not turned. ASAP7 is a FinFET process in which every fin and gate
runs in one direction, and a macro turned by 90 degrees would put its own
devices across it. Only mirrored placements (R0, MY) are used, in pairs whose
pin edges face a shared channel. The band is then about 51 um high, and with
partitions at 58% the top's own area holds its cells and SRAMs at about 40%,
short of the 52% target. That miss is listed with this reason.

Partitions route on M1 to M5 with power pins on M5. The top routes on M1 to M7,
and only on M6 and M7 over the partitions. M8 and M9 carry power. Static drop
is shared out as 1.0% inside a partition and 2.0% at the top. The top's grid is
fed along the M9 straps under the SoC's bump pads, with denser M8 and M9 straps
over the SRAM row, where each active SRAM is taken at 3 mW.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a small functional fix
after tape-out can be made in the metal layers alone. A group holds two
inverters, a two-input NAND, NOR and XOR, an AOI21, an OAI21, an AO22 and a
DFFHQNx1 flop, with a tie cell that holds every input low. The kit has no
2:1 multiplexer, and the AO22 with one of the inverters serves as one. The
outputs are left free. The combinational cells and the tie cell may not be
touched by repair, while the flop is left free, because the tree builder
stops on a flop that it may not touch. Each flop takes the clock of the
region that its group serves (behind the region's gate, but on the ungated
branch for the CHI link and on ``pclk`` for the register file), and stays out
of the scan chains, so a fix can use it without stitching the chains again. Instances are
named ``spare_REGION_GROUP_INDEX_CELL`` (``spare_merge_4_3_nand2x1``), so an
ECO's ``[frozen]`` table can name them.

The groups stand where fixes are likely. A region is the registers of a unit
and the combinational cells in their input cones, up to the next register,
macro or port. The FIFO's read side also takes the output cone of the FIFO
entries, which is its read multiplexer, and the line store's control takes
the cones into each SRAM's enable and address pins.

=========  =============================================================
level      regions
=========  =============================================================
partition  FIFO read side (``fifo_read``), beat merge (``merge``), line
           queue (``queue``)
top        commit scheduler's pick and conflict logic (``sched``),
           tracker (``tracker``), CHI request and data builders
           (``chi``), APB register file (``regs``), line store control
           (``store``)
=========  =============================================================

Groups are placed right after global placement (``flow/spares.tcl``). Each
new group goes on the region cell that lies farthest from every group placed
so far, until every region cell has a group within 20 um. The detailed placer
then moves cells by a few microns, and ``make check-spares`` holds the final
layout to 25 um. At the top the tree, the repairs and the legalizer move
cells further, and in release 1.3 a repair buffer of the scheduler's region
ended 25.3 um from its group. So once the repair on the global routes is
done, every region cell that now stands more than 20 um from all groups gets
a group of its own, farthest first (``flow/spares_add.tcl``). A hexagonal cover of radius 20 um serves about 1,040 um2 a
group, so the partition's regions, which fill nearly its whole core of
6,199 um2 (release 1.4), need at least six. The farthest-first rule starts
at the edges and took 13 on release 1.3's layout. At the top the scheduler's head and
candidate registers stand by each partition's line pins, so its region runs
the length of the band, and it takes 37 of the 69 groups.

=========  ==========  ======  ======  =============  ================
level      region      groups  cells   region cells   farthest (um)
=========  ==========  ======  ======  =============  ================
partition  fifo_read   2       20      2,286          17.3
partition  merge       7       70      5,574          18.5
partition  queue       4       40      4,886          19.5
top        sched       37      370     11,511         25.3
top        tracker     9       90      6,894          19.5
top        chi         10      100     3,407          16.8
top        store       12      120     275            20.8
top        regs        1       10      1,169          19.1
=========  ==========  ======  ======  =============  ================

A partition's 130 spare cells take 14.8 um2, 0.7% of its 19,469 placed cells
and 0.4% of their area, and add 0.19 points to its utilization. The eight
copies hold 1,040. The top's 690 take 78.5 um2, 1.8% of its 38,802 cells,
and add 0.16 points. The figures are from the layouts of the release 1.3
run, where the top's farthest scheduler cell stands 25.3 um from a group,
over the 25 um that the check allows (listed). Each group's flop is a sink
of the tree of the logic that it stands by, 13 in each partition and 69 at
the top, and the trunk latency table gives the gates and the skew with them
in.

Size record
-----------

The first synthesis at the slow corner (``runs/first_synthesis.rst``) gave
21,654 cells and 7,031 registers for the partition with 32 lines, and 27,605
cells and 6,052 registers for the top with the partition as a black box. Each
line removed would take about 200 cells and 55 registers from a partition,
which is already below the 26,000 cells planned, so ``LINES`` stays at 32, the
largest value allowed.

The outline was derived from the placed cells at RTL freeze and again for
release 1.4 (RTL freeze, ``doc/floorplan.rst``):

=================  =======================  ==================  ===================
outline            partition placed cells   partition die (um)  top die (um)
=================  =======================  ==================  ===================
at RTL freeze      about 4,450 um2          87.75 x 92.07       760.536 x 152.010
release 1.4        3,663 um2 (release 1.3)  80.784 x 81.0       704.808 x 140.94
=================  =======================  ==================  ===================

The routed top holds 35,586 cells by sign-off's count, which leaves out taps,
end caps, fill and macros, against 25,747 synthesized and about 15,000 planned
(``make top-cells`` on the layout that main holds, held to the count of its
last sign-off run). Synthesis was already over the plan, and its 25,398
remaining cells (7,682 of them the scheduler's logic with its compares
against the tracker's entries) make up 71% of the count. The growth after
synthesis is mostly buffers: 4,378 from repair (most of them on the long wires
inside the top band and on the partitions' core-side links), 2,417 at the
ports, 1,390 for hold, 555 after routing, and the 510 spare cells.

.. include:: top_cells.rst

Power and area
--------------

Power is sign-off's at the sustained workload (the bench's ``workload`` run
with the home node answering with CompDBIDResp, seen by ``u_port0`` at the
partition) at the typical corner. Release 1.2 gives the baseline
(``runs/release_1_3.rst``): 9.254 mW for the partition, and 13.641 mW for the
top's own cells, which is the top's power less its partitions and SRAMs, or
the sum of its clock (3.163 mW), register (6.531 mW) and logic (3.947 mW)
groups. Registers draw two thirds of the partition's power and half of the
top's, nearly all of it at the clock pin of flops that seldom change, so the
recovery comes from the bank gates (Clocks).

From release 1.3 on the targets are:

=================================  ==========================================
figure                             target
=================================  ==========================================
partition power                    at most 8.328 mW (10% below 9.254)
top's own power                    at most 12.277 mW (10% below 13.641),
                                   taken from the registers: sequential at
                                   most 5.167 mW, clock at most 3.163 mW and
                                   logic at most 3.947 mW
partition cell area, routed        at most 4,697 um2
top cell area, routed              at most 6,013 um2
SLVT share                         at most 28% of cells
=================================  ==========================================

They stand as goals in each level's sign-off configuration. Sign-off has no
figure for the top's own power, so its target is set on the three groups
that make it up. Registers and clock gates stay LVT.

RTL freeze
----------

The RTL was frozen at commit 0371f86. From there on a change to the RTL
needs a reason from a report, a review finding or a failing test, given in
its commit message and in a record under ``runs/``. The changes since are
revision B (b5162c7, Revisions) and release 1.3's bank gates (1bb1a91,
a9bc1d6 and 16d687f, recorded in ``runs/release_1_3.rst``).

==============================  =====================================  ====================================
item                            at freeze                              release 1.4
==============================  =====================================  ====================================
``LINES``                       32                                     32
partition, synthesized          22,086 cells, 7,095 registers,         unchanged since release 1.3
                                3,725 um2
top, synthesized                26,091 cells, 6,284 registers          unchanged since release 1.3
                                (partition as a black box, SRAMs by
                                their views)
partition placed cells          about 4,450 um2 (estimate)             3,663 um2 in release 1.3
partition outline               core 85.59 x 89.91 um (1,585 sites by  core 78.624 x 78.84 um (1,456 sites
                                333 rows), die 87.75 x 92.07 um        by 292 rows), die 80.784 x 81.0 um
top outline                     die 760.536 x 152.010 um               die 704.808 x 140.94 um
                                (115,609 um2), 5.00:1                  (99,336 um2), 5.00:1
==============================  =====================================  ====================================

The partition's core is its placed cells at 58%. Synthesis gives 3,725 um2,
and scan flops, taps, port buffers and repair bring the placed cells to about
4,450 um2, so the core takes 7,690 um2. Release 1.4 is a derivative on a
smaller outline with the same RTL, ports, pin order and targets. Release
1.3's bank gates had taken the partition's placed cells down to 3,663 um2,
and at 59% they need about 6,210 um2 of core, shaped again so that the top
stays at 5:1. The top then follows from the partition
and the SRAM. Its width is eight partitions, six 4.32 um channels and the CHI
column, and its height a partition, the SRAM band and the strips around them
(``doc/floorplan.rst``). We chose the partition's shape so that the die comes
out at 5:1 for that core area, at freeze and again in release 1.4. The top's own area (the die less the
partitions) holds its cells and SRAMs at well under 52%, because the SRAMs are
not turned (see Floorplan), and that miss is listed.

Revisions
---------

Revision B is the design from release 1.2 on. It changes four things at the
top level, all seen at the APB and CHI ports (the interface document marks
each): ID reads 0x10CB0101, a write with a partial strobe answers PSLVERR, a
request resent after a retry goes at QoS 15, and STATUS[11] (RETRIED) records
that a RetryAck arrived. The partition is the same in both revisions.
Release 1.2 made revision B in the metal layers alone, on the spare cells of
release 1.1's layout. From release 1.3 on it is synthesized and laid out on
every layer like any other change, and the metal-only patch stays with
release 1.2's commit (README, Releases).

Both revisions in one source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has a parameter ``REVISION`` (the ID's low byte, 0 for A and 1 for
B), whose default comes from the macro ``IOCB_REVISION``. The design file
(``design.json``) defines the macro as 1, so that synthesis, the bench,
coverage and mutants all see revision B. Every new register and term stands
under a ``REVISION`` condition in ``iocb_apb_regs``, ``iocb_cfg_sync`` and
``iocb_commit_sched``. The bench checks each revision: built without the
macro it expects revision A, and ``make bench-cross-revision`` shows that
each of revision B's checks fails on revision A's RTL.

We chose a parameter over a second copy of the RTL because one source keeps a
later fix from reaching one revision and not the other, and the difference
reads in one place. Under ``REVISION`` = 0 the elaborated design is the one of
release 1.1.

RTL of revision B
~~~~~~~~~~~~~~~~~

==========================  ===================================================
change                      where
==========================  ===================================================
ID 0x10CB0101               ``ID_VALUE`` takes ``REVISION`` as its low byte
PSLVERR on partial strobe   ``pslverr_q`` takes ``pready_d`` and (access error
                            or a write whose ``pstrb`` is not all ones)
QoS 15 on a resend          request flit [3:0] is 15 when the line is urgent
                            or the send is a resend (``pick_now_q`` low)
RETRIED                     ``u_cfg_sync.g_retried.retried_q`` on the ungated
                            ``clk_core``, set by the RetryAck opcode register
                            of the CHI link, cleared by the core reset, and a
                            two-stage ``iocb_sync`` into ``pclk``
==========================  ===================================================

RETRIED sits on the ungated core clock because a RetryAck can arrive while
the scheduler's regional gate is closed (one that no entry expects, for
example), like every response that the CHI link registers. Its register is in
the core chains like any other, and its synchronizer is listed with the other
crossings of the top's sign-off configuration.

Spare flops
~~~~~~~~~~~

The spare groups are built with DFFHQNx1_ASAP7_75t_L. In release 1.1 and 1.2
the top's spare flops came out as DFFHQNx1_ASAP7_75t_R, because the clock tree
stage's ``repair_timing`` sizes every cell that it may touch and the top's
list of cells kept out of repair did not bar the RVT and SLVT flops, as the
partition's does. The spare flop is the one cell of a group that is left free
(the tree builder stops on a flop that it may not touch). From release 1.3 the
top's list bars ``DFFHQN*`` and ``DFFASRHQN*`` in RVT and SLVT, and the spare
flops stay LVT like every register.
