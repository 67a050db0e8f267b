Pauillac-IOCB verification
==========================

The top-level testbench ``iocb_tb`` drives every port of one ``iocb``. Eight
AXI masters write on the stream ports, an APB master sets the registers, and a
CHI link partner plays the two home nodes. A reference model, written from the
interface document and the specification, predicts what each write must do
and checks what the home nodes receive. The bench was written without the RTL
in view and touches nothing inside ``dut``.

Testbench
---------

=============================  ================================================
file                           contents
=============================  ================================================
``tb/iocb_ref_model.sv``       package ``iocb_ref_model_pkg``: register mirror,
                               accepted beats, writes owed a B, fences, the
                               home nodes' memory, line checks and the final
                               comparison
``tb/iocb_tb.sv``              clocks, resets, monitors and the sixteen tests
``tb/iocb_tb_axi_master.sv``   AXI4 write master of one stream
``tb/iocb_tb_apb_master.sv``   APB4 master
``tb/iocb_tb_chi_home.sv``     CHI link partner with HN0 and HN1, their
                               protocol credits and memory
=============================  ================================================

``clk_core`` runs at ``+period_ns`` (1.111 ns by default), the eight stream
clocks at 1.667 ns and ``pclk`` at 10 ns. The conflict run spreads streams 1
to 5 between 100 and 600 MHz, and the run of single resets moves stream 6 to
10 ns, the slowest that the interface allows. Every reset starts high and
falls at 0.05 ns, before the first edge of any clock, so that the
asynchronous clear of every reset synchronizer fires in a netlist that starts
from random or all-ones state. The resets are released after 100 ns, in an
order that the seed chooses. Stimulus comes from the bench's own random
generator seeded by ``+seed`` (default 1), so a
seed gives the same traffic in every simulator. Every run ends with
``BENCH PASS`` or ``BENCH FAIL`` as its last line. A failed check prints an
``ERROR`` line with its time at once, and the run reports the count through
``$error`` at its end. Each test sets its own watchdog.

Stimulus data
~~~~~~~~~~~~~

Every beat that a master sends carries its stream, a sequence number of that
stream, its own byte address and a 48-bit check field. Any beat that reaches a
home node therefore names the write it came from. This is what lets the bench
accept either order of two streams on one line while still checking that the
line is whole, and catch a slot that is read before it is written or after it
is reused. Address bits 13 to 31 of a stream's lines are inverted by a pattern
of the stream and plane, so that every bit of a line address takes both values
in the tracker. Bit 12, the default HOME.BIT, follows the line number.

Home nodes
~~~~~~~~~~

The link partner takes ``chi_txlinkactivereq`` and answers it, gives up to 15
request and data link credits, raises ``chi_rxlinkactivereq`` after each
release of ``rst_core_n`` and spends the response credits that the bridge
gives. It is reset with ``rst_core_n``. A request goes to HN0 or HN1 by
address bit HOME.BIT. Each home node answers with CompDBIDResp, with DBIDResp
and Comp in either order, or with RetryAck and a later or earlier PCrdGrant
of the same home node and type, with a PCrdType from 0 to 15. The latency,
the answer and the retry rate are set by each test. DBIDs are random and
unique among live writes, so the data flits must take the DBID rather than
the TxnID. A write is applied to the
memory once Comp has been sent and both data flits have arrived.

Revisions
~~~~~~~~~

The bench expects the revision that the macro ``IOCB_TB_REVISION`` names,
else ``IOCB_REVISION``, which revision B's design file defines for the RTL
and the bench alike, else revision A. The reference model takes from it the
ID value, the answer to a write with a partial strobe and the QoS of a
resend. It also predicts STATUS[11] RETRIED for every STATUS read: 0 in
revision A, and in B 0 until the first RetryAck that the bridge takes after
the last release of ``rst_core_n`` and 1 from 40 ns (four ``pclk`` periods)
after it. A read inside those 40 ns, or within 40 ns of the release of
``rst_core_n``, is not judged. A RetryAck is timed at the core edge on which
the bridge takes it from RXRSP.

The revision checks sit in four of the existing runs:

=================  ==============================  ==============================
run                revision A                      revision B
=================  ==============================  ==============================
``apb``            ID reads 0x10CB0100             ID reads 0x10CB0101
``apb``            a write with each of the 15     the same writes answer
                   partial strobes (0 included)    PSLVERR = 1 and leave the
                   to NODE, HOME, FLUSH, STREAM0   registers unchanged
                   and STREAM7 answers OKAY and
                   leaves the register unchanged
``apb``            a partial strobe to ID, STATUS  the same
                   or an unlisted address answers
                   PSLVERR = 1
``fence_retry``    RETRIED reads 0 after the core  RETRIED reads 0 after the core
                   reset, 40 ns after the          reset, then 1 on the first
                   RetryAck and after later lines  read 40 ns after the RetryAck
                                                   and after later lines
``fence_retry``    the stream 2 line, first sent   the same line is resent with
                   with QoS 8, is resent with      QoS 15
                   QoS 8
``credits``        a RetryAck for an entry with    the same RetryAck also sets
                   no write outstanding sets       RETRIED, seen on the first
                   UNEXPECTED and leaves RETRIED   read 40 ns after it
                   at 0
``reset_alone``    RETRIED reads 0 throughout      RETRIED reads 1 before and
                                                   after an APB reset alone,
                                                   after a second APB reset and
                                                   later traffic, and 0 after
                                                   the last core reset
every run          a resend keeps its line's       a resend has QoS 15
                   first QoS
every run          the data flits keep the line's  the same
                   first QoS
=================  ==============================  ==============================

In ``reset_alone`` the random retries stop before the APB reset, and a
planned retry of one line of stream 5 sets RETRIED, so that no RetryAck
after the APB reset can set it again. A RetryAck taken during that reset
fails the run.

Sign-off runs the bench at revision B, the design file's revision.
``make bench-revision-a`` builds the same bench without ``IOCB_REVISION``, so
that both the RTL and the bench's expectations are revision A's, and runs
every entry of the design file's run list. Each must end in ``BENCH PASS``,
and all twelve did in the CI rehearsal of release 1.3's working tree.

``make bench-cross-revision`` builds the bench as sign-off does
(``verilator --binary --timing``) with ``IOCB_REVISION`` unset and
``IOCB_TB_REVISION=1``, so it runs revision B's checks against revision A's
RTL. It runs ``apb``, ``fence_retry``, ``credits`` and ``reset_alone`` in
``build/bench_cross`` and passes only when every run fails and each check in
which the revisions differ has printed its own message, as listed in the
target. Checks that read the same in both revisions cannot fail there: the
clear of RETRIED by ``rst_core_n``, PSLVERR = 1 for a partial strobe to ID,
STATUS or an unlisted address, and the QoS of a resent line's data flits.
Each of these was seen to fail on revision B's RTL in a copy of the bench
given a wrong expectation (RETRIED kept across a core reset, OKAY for those
writes, the resend's QoS on the data flits).

Checks
------

=============================  ================================================
check                          rule
=============================  ================================================
request flit                   every field of the interface's table, TgtID of
                               a first request by one value of HOME (the old
                               or the new one in the window after a change),
                               SrcID from NODE.ID, AllowRetry and
                               PCrdType on first sends and resends, and the
                               QoS of a resend by revision (see `Revisions`_)
resend                         only after a RetryAck, with a PCrdGrant of the
                               same home node and type counted and unused;
                               the lowest waiting TxnID first
data flits                     TgtID, TxnID from the DBID, DataID 0 then 2,
                               whole-beat byte enables, QoS of the line's
                               first request, the second flit in the next
                               cycle with credits in hand, the first six
                               cycles after the DBID response when the read
                               path is idle
link                           no flit without a link credit or before the
                               link runs, ``chi_rxlinkactiveack`` within two
                               cycles, at most 15 response credits, no credit
                               while ``chi_rxlinkactivereq`` is low, the ack
                               low only after every credit came back,
                               ``chi_txsactive`` high while a write is out
pick rate                      two first sends at least two cycles apart, two
                               of one stream at least four; QoS 8 on every
                               line of a best-effort stream
throughput                     at most 2.02 core cycles a line in the
                               workload runs, at most 1.01 stream cycles a
                               beat on the lone port
same line                      no request to a line while another write to
                               it is outstanding, from its request to its
                               completion, retries included
line contents                  every enabled beat decodes to a beat that a
                               stream wrote to exactly that address with a
                               full strobe, in a write that was neither
                               refused nor abandoned; all beats of a line come
                               from one stream; each beat position holds the
                               latest beat that its stream wrote there while
                               the line was open; WriteUniqueFull exactly
                               when all four beats are present
order in a stream              each stream's beats at one address reach memory
                               in the order written, and the lines of one
                               plane of a stream are requested in the order
                               of their beats, so a waiting head holds back
                               the rest of its stream
B                              one per write, in AW order, with its own
                               ``awid``, after its last beat; SLVERR for a
                               refused write or a partial strobe, and for a
                               write owed across a core reset once the core is
                               back; at most eight writes waiting for B; eight
                               released B held by ``bready`` go out in eight
                               consecutive cycles once it rises
fence                          a fence's B only after every line holding a
                               beat up to the fence's last beat has completed
reset                          ``awready`` and ``wready`` low while the
                               stream's or the core's reset is low, ``pready``
                               low while ``rst_core_n`` is low, and no AW or W
                               taken while either is low
final memory                   every beat written after the stream's last
                               reset reaches memory; each address holds the
                               last beat of one of the streams that wrote it
registers                      read-back against the mirror, PSLVERR where the
                               register table says, STATUS bits, RETRIED on
                               every STATUS read once it has settled
APB answer                     ``apb_pslverr`` and ``apb_prdata`` low in
                               every ``pclk`` cycle in which ``apb_pready`` is
                               low, from the end of start-up on
=============================  ================================================

The first two edges after a reset falls are not judged by the level checks
of ``awready`` and ``wready``, because the reset reaches the port's registers
at the first and the ready flip-flops at the second (interface, Resets). An
AW or W beat taken at those edges after a core reset belongs to the writes
before it and must be answered SLVERR; after a stream reset, whose client is
reset too, it is an error. Every output must change only at a rising edge of
its own clock in ``reset_edges``, and ``iocb_reset_sync`` holds by assertion
that each reset copy never changes while its clock is low. The APB monitor waits on ``pclk`` in the same way as
the APB master, so that both judge the same edge in every simulator.

Runs
----

The sign-off bench has these twelve runs, the most that sign-off runs. Five of
them carry a second test after a full reset, which returns the bench's settings
to their defaults. Each of the sixteen tests also runs alone by its name
(``+test=plane_order``, for example). ``+period_ns`` is added last by the
sign-off command.

========================  ============================================  ===========
plusargs                  drives and checks                             findings
========================  ============================================  ===========
``+test=workload``        streams 0 to 3 at full rate, 256-beat bursts  DR-7
``+chi=comp_dbid``        with fences, home nodes answer CompDBIDResp
                          in 20 cycles; 2,304 lines, figure over 2,000
``+test=workload``        the same with DBIDResp in 20 cycles and Comp  DR-7
``+chi=split``            two cycles later
``+test=port_rate``       stream 0 alone at 600 MHz, writes of 4, 16
                          and 256 beats back to back, 3,072 beats of
                          each, home nodes answering in 4 to 20
                          cycles; one beat every stream cycle
``+test=conflict``        six streams on a few shared lines, partial
                          lines, repeated lines in one stream, random
                          answers and retries, stream clocks between
                          100 and 600 MHz; then, after every reset,
                          ``plane_order``: lines of three planes
                          closing by a full mask, another line, a
                          fence and idle time, with the ring full and
                          FLUSH.IDLE 20, then six groups with
                          FLUSH.IDLE 0; requests in closing order and
                          the memory image
``+test=fence_retry``     line, fence, line with the first line         DR-4
                          retried for 80 cycles; then random fences
                          under random latencies, answer orders and
                          retries, with three data credits
``+test=credits``         grant after and before RetryAck, HN1          DR-8
                          granting first with HN0's write of the same
                          type waiting, two entries on one credit,
                          every home node and PCrdType with 3 to 9
                          grants counted before the RetryAcks, an
                          unknown grant, unexpected responses and
                          RespErr in STATUS, then 40% retries on all
                          streams; then, after every reset,
                          ``retry_home``: a RetryAck from 0x10,
                          HOME.HN0 moved to 0x20, 0x10's grant 500
                          cycles later; a stray grant from 0x10 and
                          0x20's retry; a retry and grant from 0x33.
                          Each
                          resend goes to its retrying node, and
                          GRANT_UNKNOWN only for the stray grant
``+test=slots``           stream 0 alone, 12 or more answers held and   DR-1, DR-10
                          released back to back while the ring wraps,
                          four times; data credits withheld until 15
                          or more lines wait for their data, twice;
                          then DBIDResp in 3 cycles and Comp in 40 to
                          60; stream 2 lines into an idle and into an
                          open line store, to time the gate's wake-up
``+test=errors``          AWSIZE 3 and 5, FIXED and WRAP, an unaligned
                          address, plane 3, partial strobes, 1 and 256
                          beats, WLAST low, W before AW, the limit of
                          eight writes owed and their B back to back
                          on every stream, idle flush with
                          FLUSH.IDLE 100 and 0, a core reset with
                          every B list full and a 48-beat write under
                          way, then 40-beat writes
``+test=deadline``        request credits one at a time: urgent
                          streams by deadline, round robin for the
                          rest, a real-time stream turning urgent
                          beside one urgent over a 700-cycle window
                          and one that stays calm, stamped while
                          bit 9 of the core time is set, QoS;
                          deadlines across the wrap of the core
                          time (past 16,384 cycles); then every
                          stream real-time, lines just outside the
                          window at 16 phases of the core time going
                          round robin with QoS 8, and eight urgent
                          lines in eight orders that place every
                          ordered pair of streams side by side going
                          by deadline; then, after every reset,
                          ``edf_far``: one urgent line 1,100 cycles
                          overdue and one 7,400 cycles ahead, in both
                          stream orders, the overdue one first
``+test=apb``             reset values, PSLVERR, partial strobes,       DR-9
                          unlisted bits, new NODE.ID and HOME, a class
                          change through the copy, RXSACTIVE, the
                          receive link taken down and up, traffic with
                          ``test_mode`` holding every gate open
``home_switch``           second test of ``+test=apb``, after every
                          reset. All eight streams run at 600 MHz,
                          mostly whole lines back to back, and address
                          bits 12, 13 and 20 change from write to
                          write. HOME is written 32 times between the
                          defaults and HN0 0x21, HN1 0x22, BIT 13, and
                          then twelve 80 ns ``presetn`` pulses alone
                          return it from HN0 0x31, HN1 0x32, BIT 20,
                          each followed by a rewrite. A first request
                          may go by the old or the new value for 20 ns
                          and three core cycles after a write, or for
                          50 ns and seven core cycles after the
                          release, and by the current value at any
                          other time, never by a mix of two
``+test=reset_alone``     in mid traffic: stream 3 reset, stream 6 at   DR-2, DR-3,
                          100 MHz reset, core reset with an APB read    DR-9
                          waiting across it, core reset with an APB
                          write in the first cycle after, APB reset,
                          APB reset during a copy with a write in the
                          first cycle after, core reset with AW and
                          the first W beat held on every stream; all
                          at their minimum lengths
``+test=reset_sweep``     a stream reset, a core reset and all resets   DR-2, DR-3
                          together, each asserted at 16 offsets 1.53
                          ns apart after a beat is taken, across the
                          FIFO and B crossings, with traffic on the
                          next stream; then traffic on every port;
                          then, after every reset, ``reset_edges``:
                          core and APB resets falling at eight points
                          between clock edges with every port and APB
                          busy, and around a configuration copy; every
                          output changes only at an edge of its own
                          clock, the ports run again and answer, APB
                          reads complete right
========================  ============================================  ===========

Findings DR-5, DR-6, DR-11 and DR-12 concern the layout and are covered by
the flow's runs, not by the bench.

Figures
~~~~~~~

The workload runs print ``FIGURE commit_cycles_per_line``: the core cycles
between the 201st and the 2,201st first request, over 2,000. The port run
prints ``FIGURE port_cycles_per_beat`` to six decimals: the worst of its three
phases, each the stream cycles from the phase's first beat to its last, over
its 3,072 beats. Any lost cycle fails the run.

Random start state
~~~~~~~~~~~~~~~~~~

The bench cannot set the state of ``dut``. The netlist simulations of sign-off
start from random and all-ones states. ``make -f tools/sim.mk random-start``
runs ``reset_alone`` and ``reset_sweep`` in the simulator with every
flip-flop and memory of ``iocb`` starting from random values, for four seeds,
and then once more with every one of them unknown. The target fails on any
run whose last line is not ``BENCH PASS``.

No output is judged before the first reset has acted. The level check of the
ready signals starts on the second edge, and from 60 core cycles after the
first release every control output must be known at each edge of its clock,
through later resets too:

=========  ======================================================================
port       outputs
=========  ======================================================================
CHI        ``chi_txlinkactivereq``, ``chi_rxlinkactiveack``, ``chi_txsactive``,
           ``chi_txreqflitpend``, ``chi_txreqflitv``, ``chi_rxrsplcrdv``,
           ``chi_txdatflitpend``, ``chi_txdatflitv``
stream     ``awready``, ``wready``, ``bvalid`` of each stream
APB        ``apb_pready``, ``apb_pslverr``
=========  ======================================================================

The request flit and the header of a data flit must also be known whenever
their valid is high. In a two-state simulator these checks cannot fail.

Mutants
~~~~~~~

Sign-off's mutant draws catch 28 of 30 over all modules and 20 of 20 in
control logic (sign-off run of the top with ``--only bench,mutants`` on the
working tree after commit a4751f7). Earlier catches came from the window edges
and pair orders of the deadline run and from the withheld data credits of the
slots run. Before the line store check below, the same draw caught 26 of 30
and left these four:

======  ===============================================  ======================
number  change                                           now
======  ===============================================  ======================
8       read-in-flight term of the line store gate's     caught by ``slots``
        enable inverted, which holds the enable high
        whenever no read is in flight
10      line store gate's enable register stuck at 1     caught by ``slots``
16      stream 3's copy of the core reset on its own     survives, changes no
        clock (``u_core_strm_reset``) released one       specified output
        stream edge early
19      core time reset to 64 instead of 0               survives, changes no
                                                         specified output
======  ===============================================  ======================

The checks below were added for them. Each was seen to fail once, either on its
mutant or in a copy of the bench given a wrong expectation.

=================  ============================================  ======================
run                check                                         seen to fail on
=================  ============================================  ======================
``slots``          a line written into a closed line store is    mutants 8 and 10
                   requested two cycles later than one written   (0 cycles later)
                   into an open line store, summed over both
                   parities of the pick
``slots``          lines at one parity all have the same         equal latencies taken
                   latency, lines end at both parities, the      as a fault, one line
                   held line is requested and a line waits for   per case, answers kept
                   its data before the open case                 held, a wrong address
every run          ``awready`` and ``wready`` low on the first   a bound of 40 edges
                   two stream edges after ``rst_core_n`` rises   (``awready`` high on
                                                                 edge 29)
``reset_alone``    core reset with AW and the first W beat       two answers expected
                   held on every stream, each answered once
                   with OKAY
=================  ============================================  ======================

The line store gate's enable register loads one cycle after its condition
appears, and a row write is acknowledged only while the gate is open
(Pauillac-IOCB specification, Clocks). After an idle period a row write
therefore waits one cycle for the gate, and a gate that never closes saves that
cycle. Sign-off's design check allows the bench no reference inside ``dut``,
and the mutants run on a flattened netlist, so the bench cannot watch the SRAM
clock. It measures the cycle at the CHI port instead. At the start of the slots
run the home node gives no data credits and holds every answer, the first to a
line of stream 1, whose tracker entry keeps the scheduler clocked. Stream 2
runs at exactly a third of the core clock, so every line crosses in the same
number of core cycles, and writes six whole lines one at a time into the idle
line store. Then the answers are released, so the lines wait for their data and
hold the line store open, and six more lines follow. The pick runs every second
cycle, so a line that is ready one cycle later is requested two cycles later at
one parity and on time at the other. On the RTL the requests come 19 and 20
core cycles after the last beat into the closed line store and 19 and 18 into
the open one. With either mutant both cases give 18 and 19.

Sign-off does not replace the other two, so they stay in its figure as
survivors. Neither can change an output that the interface specifies:

- Core time reset value. The time reaches the outputs only through
  differences modulo 2^14. A partition stamps a line with the time it sees
  plus BUDGET, and the scheduler compares a deadline with its copy of the time
  (``now_q``) and two deadlines with each other. A core reset of at least
  40 ns (Pauillac-IOCB interface, Resets) clears every open line, queued line,
  offer and tracker entry and restarts the time with them, so every deadline
  in use was stamped from the same run of the counter that it is compared
  with. Another reset value adds one constant to every stamp and to the time,
  and every slack and deadline difference stays the same, across the wrap too.
  The one exception is ``now_q``, which resets to 0 and differs from the time
  in the first cycle after the release. No line is offered in that cycle,
  because the partitions' core sides leave reset on the same edge and offer
  nothing before a line has been merged. The time is not shown in STATUS or at
  any port, so no urgency, QoS, pick order or register read can differ.
- Stream copy of the core reset. The copy gates ``awready`` and ``wready`` and
  the stream side's view of the core state (``core_seen_run`` in
  ``iocb_port_ctrl``). Both copies clear at once when ``rst_core_n`` falls, so
  they differ only between the first and second stream edges after the release.
  Under a core reset of at least 40 ns the core side reaches HALT within four
  core cycles and leaves it no earlier than the third core edge after the
  release. In that stream cycle the state synchronizer still shows what it took
  at the last stream edge before the release, which with stream clocks of
  100 MHz or faster lies well inside the reset, so it reads HALT in both.
  ``core_seen_run`` is then low on both sides of the first edge, so the ready
  flip-flops, the running flag and the request bit load the same values, and
  the early copy only opens an AND gate whose other input, a ready flip-flop,
  is low. From the second edge on both copies are high. The ``reset_alone``
  check above passes with this mutant, as the argument predicts.

In release 1.3's release run the partition's draw catches 29 of 30 (96.7%)
and the top's 27 of 30 (90.0%), against 85%. The partition's survivor holds
the first stage of its core reset synchronizer at 1. The top's three hold
the scheduler gate's test enable at 1 at ``u_port5``'s gate, the first stage
of ``u_port3``'s stream copy of the core reset at 1, and one bit of the core
time's reset value inverted. The bench is locked in that release, so they
stay as weaknesses of its checks (``runs/release_1_3.rst``) and were not
mended. The last two are of the kinds argued above.

On the layouts that main holds the partition's draw catches 30 of 30
(100%) and 19 of 20 in control logic. Mutant 102, a fence that no longer seals
the line register of the third plane, survived a first run and is caught since
``plane_order`` fences each plane's line in turn with every plane open. The
survivor, mutant 91, inverts register 0's idle time-out in the term that
writes the close order record (``sealing`` in ``iocb_line_merge``). The record
of a register that seals by time-out is then written from the cycle before,
so a line of register 1 or 2 that sealed exactly one cycle earlier counts as
sealed in the same cycle and may close after it. No run times an idle
close one cycle after another line's close on the same stream, so it stays a
weakness of the checks.

The top's draw catches 26 of 30 (86.7%) and 18 of 20 in control logic. Its
survivors 14, 17 and 19 are the three of release 1.3 above. Survivor 0
makes a line's row writes start one cycle later when they follow another
line's, which the shared line registers absorb, so no figure that the
interface gives changes. In control logic, survivor 90 seals a plane's open
line when a beat that joins it waits at the merge stage, which happens only
when the beat also goes, so the line is written as before. Survivor 91 lets a
line close by idle time while a beat of its plane waits in the compare
stage, which closes it at most two core cycles early on a boundary that no
stream can time. They stay as weaknesses of the checks.

The HOME check of ``home_switch`` allows the new value from the completion of
its write, so a core that took a value too early would pass. The bench's pclk
is almost exactly nine core cycles, so a change lands at either phase of the
two-cycle pick but at nearly one phase within a core cycle. NODE.ID and the
other registers are not written under traffic. These stay as weaknesses of the
checks.

Scan shift
~~~~~~~~~~

``make -f tools/sim.mk scan-shift`` simulates a shift through every chain of
the final netlists, at the partition (four chains, 7,089 flip-flops) and at
the top with both netlists (40 chains, 62,990 flip-flops). It traces each
chain in the netlist and holds it to the chain list that the stitch stage
wrote (length, flop order, clock, inverters), then shifts a random stream with
``scan_en`` and ``test_mode`` high. Each ``scan_out`` must repeat its
``scan_in`` after the chain's length, inverted when the length is odd, since
every ASAP7 scan flip-flop drives the next one from QN. ``scan-shift-broken``
runs the same check on a copy of the partition netlist in which two flops of
chain 1 have their scan inputs swapped, and passes only when the check fails
that chain. Both levels pass on the current layout.

Clocks of the RETRIED flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 built RETRIED from spare flops whose clock pins stayed on the
leaves that release 1.1's tree gave them, and a gate-level check traced and
simulated their clock branches (release 1.2's commit holds it). From release
1.3 RETRIED is synthesized like any register: the sticky flop is on the
ungated ``clk_core`` branch by the RTL (``iocb_cfg_sync``), the bench's
``fence_retry``, ``credits`` and ``reset_alone`` runs check it at the APB
port, and its two-stage synchronizer into ``pclk`` is one of the top's listed
crossings.

Flat timing
~~~~~~~~~~~

Sign-off times each level alone, the top through the partition's views.
``make -f flow/iocb.mk -f tools/top.mk flat-timing`` times both levels as one
netlist, each partition with its own routed netlist and parasitics, for
``func`` and ``shift`` at SS and FF, each in a session of its own. It judges
the paths between registers and macros, which include every path across a
partition's edge, and counts port paths only, because their budgets are each
level's own. The stream clocks get the partition's own crossing bound, which
the top's constraints cannot see. On sign-off's netlists and parasitics of the
signed-off layouts it reads +74.0 ps of setup at SS and +9.7 ps of hold at FF,
with no failing path. It fails when an input is missing, a partition does not
link or a loaded driver has no parasitics, and it was seen to stop on a
missing partition SPEF.
