Pauillac-IOCB interface
=======================

This page gives everything that is seen at the ports and registers of ``iocb``
and of its partition ``iocb_port``, with the outcome wherever two requests can
meet on one address or one resource. The testbench and the reference model are
written from this page and from the specification.

Revisions
---------

Two revisions of the top level are built from the same sources. Revision A
is release 1.1. Revision B is release 1.2 and differs from A only at the top
level, in four places, each marked below:

- ID reads 0x10CB0101 in place of 0x10CB0100.
- An APB write whose ``apb_pstrb`` is not all ones answers
  ``apb_pslverr`` = 1. It still changes nothing.
- A request resent after a retry (AllowRetry = 0) carries QoS 15.
- STATUS[11] RETRIED is set by a RetryAck.

The partition ``iocb_port`` is the same in both revisions. The low byte of ID
is the revision number (0 for A, 1 for B), so software can tell them apart.

Conventions
-----------

Every reset is active low and may fall at any time. In each clock domain that
it clears it passes through a synchronizer whose output is a register, so logic
and outputs see it fall and rise only at that domain's clock edges (see
`Resets`_). The clocks of a domain must run while its reset is low. Every output
is driven from a flip-flop. A "core cycle" is one period of ``clk_core`` (1.111 ns). Numbers in
brackets are bit ranges. Unlisted bits of a register read as 0.

Top-level ports (``iocb``)
--------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================
port                   dir    width  description
=====================  =====  =====  ==========================================
``clk_core``           in     1      core clock, 900 MHz
``clk_strm0..7``       in     1      stream clocks, 100 to 600 MHz, asynchronous
``pclk``               in     1      APB clock, 100 MHz, asynchronous
``rst_core_n``         in     1      core reset
``rst_strm0..7_n``     in     1      stream resets, one per stream
``presetn``            in     1      APB reset
``scan_en``            in     1      scan shift enable, also holds every bank
                                     gate open, 0 in function
``test_mode``          in     1      holds every regional gate open, 0 in
                                     function
``scan_in``            in     40     scan chain inputs
``scan_out``           out    40     scan chain outputs
=====================  =====  =====  ==========================================

Scan chains 4p to 4p+3 belong to stream ``p``'s partition (chains 0 to 2 on
``clk_core``, chain 3 on ``clk_strmp``). Chains 32 to 38 are the top's
``clk_core`` flip-flops and chain 39 its ``pclk`` flip-flops. The chains are
stitched after placement. In the RTL ``scan_out`` is driven low and
``scan_in`` is not read.

AXI4 stream ports (``strm0_`` to ``strm7_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream ``n`` has a write-only AXI4 slave port on ``clk_strmn``. The
partition has the same port with the prefix ``strm_``.

=================  =====  =====  ==============================================
port               dir    width  description
=================  =====  =====  ==============================================
``awvalid``        in     1
``awready``        out    1
``awid``           in     4      returned on ``bid``
``awaddr``         in     40     byte address, bits [3:0] must be 0
``awlen``          in     8      beats minus one, 1 to 256 beats
``awsize``         in     3      must be 4 (16 bytes)
``awburst``        in     2      must be 1 (INCR)
``awuser``         in     3      [1:0] plane (0 luma, 1 Cb, 2 Cr), [2] fence
``wvalid``         in     1
``wready``         out    1
``wdata``          in     128
``wstrb``          in     16     must be all ones
``wlast``          in     1      not used, the beat count comes from ``awlen``
``bvalid``         out    1
``bready``         in     1
``bid``            out    4
``bresp``          out    2      0 OKAY, 2 SLVERR
=================  =====  =====  ==============================================

CHI request-node port (``chi_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge is an RN-I with the TXREQ, RXRSP and TXDAT channels of AMBA CHI
Issue B, a node ID width of 7 bits, a 44-bit address and a 256-bit data bus.

=========================  =====  =====  ======================================
port                       dir    width  description
=========================  =====  =====  ======================================
``chi_txlinkactivereq``    out    1      transmit link activation
``chi_txlinkactiveack``    in     1
``chi_rxlinkactivereq``    in     1      receive link activation
``chi_rxlinkactiveack``    out    1
``chi_txsactive``          out    1      high while any write is outstanding
``chi_rxsactive``          in     1      shown in STATUS only
``chi_txreqflitpend``      out    1      high while the transmit link runs
``chi_txreqflitv``         out    1
``chi_txreqflit``          out    117    request flit
``chi_txreqlcrdv``         in     1      one request link credit
``chi_rxrspflitpend``      in     1      not needed, the receiver is always ready
``chi_rxrspflitv``         in     1
``chi_rxrspflit``          in     51     response flit
``chi_rxrsplcrdv``         out    1      one response link credit
``chi_txdatflitpend``      out    1      high while the transmit link runs
``chi_txdatflitv``         out    1
``chi_txdatflit``          out    345    data flit
``chi_txdatlcrdv``         in     1      one data link credit
=========================  =====  =====  ======================================

APB port (``apb_``)
~~~~~~~~~~~~~~~~~~~

APB4 slave on ``pclk``, reset by ``presetn``.

=================  =====  =====  ==============================================
port               dir    width  description
=================  =====  =====  ==============================================
``apb_psel``       in     1
``apb_penable``    in     1
``apb_pwrite``     in     1
``apb_paddr``      in     12     byte address, bits [1:0] ignored
``apb_pwdata``     in     32
``apb_pstrb``      in     4      only all ones writes, see the register rules
``apb_prdata``     out    32
``apb_pready``     out    1
``apb_pslverr``    out    1
=================  =====  =====  ==============================================

``apb_pslverr`` and ``apb_prdata`` are driven low in every cycle in which
``apb_pready`` is low, so they are non-zero only in the last cycle of a
transfer.

AXI4 stream port behaviour
--------------------------

Acceptance
~~~~~~~~~~

A write is accepted on AW and then its beats on W, in AW order. ``awready``
is high when the port runs (see `Resets`_), the configuration has been copied
to the core since the last core reset, and fewer than 8 writes are waiting for
their B. ``wready`` is high when the port runs, a write accepted two or more
cycles earlier still has beats to take, and the stream FIFO has room (or the
beats are being discarded). On an idle port, a write whose AW is taken at the
edge that ends cycle 0 has ``wready`` low in cycle 1, and its first beat is
taken in cycle 2 at the earliest. A port takes one beat every ``clk_strm``
cycle at stream clocks up to 600 MHz, for writes of two or more beats
(one-beat writes are held back by the limit of 8 writes waiting for their B),
while its ring of 32 lines has room.

Beats and errors
~~~~~~~~~~~~~~~~

Beat ``i`` of a write goes to byte address ``awaddr + 16*i``. A write is
refused, answered SLVERR and none of its beats written when ``awsize`` is not 4,
``awburst`` is not INCR, ``awaddr[3:0]`` is not 0 or the plane is 3. Its beats
are still taken. A beat whose ``wstrb`` is not all ones is dropped, and its write
is answered SLVERR, while the other beats of that write are written. A refused
write is never a fence, whatever ``awuser[2]`` says. A fence whose last beat is
dropped still closes the open lines of its stream.

Responses
~~~~~~~~~

Every accepted write gets exactly one B, in AW order, with its own ``awid``.
B of an ordinary write is released once its last beat has been merged into a
line. A write marked as a fence (``awuser[2]``) closes every open line of its
stream after its last beat, and its B is released only once every line of the
stream that was closed before or by the fence has completed on CHI (its Comp
received and both data flits sent). Writes after a fence get their B after the
fence's B, because B follows AW order. The fence does not hold back later
lines: they are merged, queued and committed as usual.

Lines
~~~~~

Beats are merged per plane into 64-byte lines. Each plane has one open line. A
beat whose line address (``addr[39:6]``) equals that of its plane's open line
is merged into it. A beat for a beat position that the line already holds
replaces its data. A line closes and is queued when:

- its four beats are present (full mask);
- its plane receives a beat for another line, which then opens a new line;
- a fence write has delivered its last beat (all three planes close);
- no beat has reached it for FLUSH.IDLE core cycles (FLUSH.IDLE = 0 turns this off);
- its stream's reset clears the core side of the FIFO (see `Resets`_).

Lines that close on the same beat, as at a fence's last beat, may be sent in
any order.

A closed line takes the next of 32 slots in ring order. The line is sent as
one CHI write: WriteUniqueFull when all four beats are present, else
WriteUniquePtl with byte enables for the present beats. Absent beats carry
undefined data with their byte enables low.

The deadline stamp of a line is the core time (see `Time base`_) at which its
first beat was merged, plus its stream's BUDGET, modulo 2^14.

Commit scheduling
-----------------

The scheduler picks at most one line every two core cycles from the heads of
the eight streams. Within a stream lines are sent in the order in which they
closed.

- A line of a real-time stream (STREAMn.CLASS = 1) is urgent when its deadline
  minus the core time, as a signed 14-bit number, is at most STREAMn.WINDOW.
  Overdue lines are urgent.
- Among the heads that may go, an urgent one goes first, the one with the
  least slack (its deadline minus the core time) first. Equal slacks go to
  the lower stream number.
- When no urgent head may go, the other heads share the slot round-robin, in
  stream order starting after the stream that last won a round-robin slot.
- A head whose line address equals that of any outstanding write (in the
  tracker, from its pick to its completion) waits, and so does the rest of its
  stream. This holds across streams and within a stream.
- A stream that won a pick slot is not eligible in the next slot, two core
  cycles later, so one stream alone commits one line every four core cycles. The full rate of one line every
  two core cycles needs two or more streams with lines.
- A pick also needs a free tracker entry (16 entries) and a request link credit.

Slack is taken as a signed 14-bit number. The order among urgent heads is
exact while each of their deadlines lies between 8,192 core cycles before
and 8,191 core cycles after the core time, which BUDGET and WINDOW (13 bits)
keep for lines that are less than 8,192 core cycles overdue. Beyond that a
line is ordered by its wrapped slack, but the order never forms a cycle, so an
urgent head always goes ahead of the round-robin heads.

CHI port behaviour
------------------

Link
~~~~

After ``rst_core_n`` is released the transmit link raises
``chi_txlinkactivereq`` and runs once ``chi_txlinkactiveack`` is seen high. It
never deactivates except by reset. Request and data flits are sent only with a
link credit from ``chi_txreqlcrdv`` or ``chi_txdatlcrdv``, counted up to 15 per
channel. ``chi_txreqflitpend`` and ``chi_txdatflitpend`` are high while the
transmit link runs.

When ``chi_rxlinkactivereq`` rises, ``chi_rxlinkactiveack`` follows within two
core cycles and the bridge then gives 15 response link credits, one per cycle,
on ``chi_rxrsplcrdv``. It gives one credit back for every response flit it
receives while the link runs. When ``chi_rxlinkactivereq`` falls, no further
credit is given, and ``chi_rxlinkactiveack`` falls once all 15 credits have come
back (as response flits, RespLCrdReturn included). A response flit is always
taken in the cycle in which ``chi_rxrspflitv`` is high.

The CHI link partner must be reset with ``rst_core_n``: the bridge forgets every
outstanding write and every credit at that reset.

Request flit (117 bits)
~~~~~~~~~~~~~~~~~~~~~~~

=========  =============  ======================================================
bits       field          value
=========  =============  ======================================================
[3:0]      QoS            15 for a line that is urgent at its pick (the core time of the
                          pick's first stage, two core cycles before the request
                          flit), 8 otherwise; revision B: 15 on a resend
[10:4]     TgtID          HOME.HN0 or HOME.HN1, chosen by address bit HOME.BIT,
                          all three from the value of HOME in force in the pick's
                          first stage; on a resend the SrcID of its RetryAck
[17:11]    SrcID          NODE.ID
[25:18]    TxnID          tracker entry, 0 to 15
[32:26]    ReturnNID      0
[33]       StashNIDValid  0
[41:34]    ReturnTxnID    0
[47:42]    Opcode         0x19 WriteUniqueFull, 0x18 WriteUniquePtl
[50:48]    Size           6 (64 bytes)
[94:51]    Addr           the line address, bits [5:0] and [43:40] are 0
[95]       NS             0
[96]       LikelyShared   0
[97]       AllowRetry     1, or 0 on a resend after a retry
[99:98]    Order          0
[103:100]  PCrdType       0, or the granted type on a resend
[107:104]  MemAttr        0b1101 (allocate, cacheable, normal, early write ack)
[108]      SnpAttr        1
[113:109]  LPID           0
[114]      Excl           0
[115]      ExpCompAck     0
[116]      TraceTag       0
=========  =============  ======================================================

Response flit (51 bits)
~~~~~~~~~~~~~~~~~~~~~~~

=========  ==========  ========================================================
bits       field       use
=========  ==========  ========================================================
[3:0]      QoS         ignored
[10:4]     TgtID       ignored
[17:11]    SrcID       responder, used for data and credits
[25:18]    TxnID       tracker entry (not read on PCrdGrant and RespLCrdReturn)
[29:26]    Opcode      see below
[31:30]    RespErr     non-zero sets STATUS.RESP_ERR and changes no B
[34:32]    Resp        ignored
[37:35]    FwdState    ignored
[45:38]    DBID        TxnID of the data flits
[49:46]    PCrdType    on RetryAck and PCrdGrant
[50]       TraceTag    ignored
=========  ==========  ========================================================

Opcodes taken: 0x0 RespLCrdReturn, 0x3 RetryAck, 0x4 Comp, 0x5 CompDBIDResp,
0x6 DBIDResp, 0x7 PCrdGrant. Any other opcode, or one that its entry does not
expect (a TxnID with no outstanding write, a second DBIDResp, a Comp twice, a
RetryAck after DBIDResp), is ignored and sets STATUS.UNEXPECTED.

Data flit (345 bits)
~~~~~~~~~~~~~~~~~~~~

=========  ==========  ========================================================
bits       field       value
=========  ==========  ========================================================
[3:0]      QoS         as the request
[10:4]     TgtID       SrcID of the DBIDResp or CompDBIDResp
[17:11]    SrcID       NODE.ID
[25:18]    TxnID       DBID of that response
[32:26]    HomeNID     0
[35:33]    Opcode      0x3 NonCopyBackWrData
[37:36]    RespErr     0
[40:38]    Resp        0
[43:41]    DataPull    0
[51:44]    DBID        0
[53:52]    CCID        0
[55:54]    DataID      0 for bytes 0 to 31, 2 for bytes 32 to 63
[56]       TraceTag    0
[88:57]    BE          16 bits per beat, high for present beats
[344:89]   Data        bytes of the line, byte 0 in the low bits
=========  ==========  ========================================================

Write flow
~~~~~~~~~~

Each line is one WriteUnique with AllowRetry set and TxnID equal to its tracker
entry. The home node answers with CompDBIDResp, or with DBIDResp and Comp in
either order. After DBIDResp or CompDBIDResp the bridge sends the two data
flits, DataID 0 then 2, in consecutive cycles when it has data credits. From a
DBIDResp or CompDBIDResp on the pins to the first data flit on the pins takes
six core cycles when no other line is waiting for its data and two data
credits are free. Data flits carry the QoS of the line's first request, in
both revisions. Lines waiting for their data are read in the order in which
their DBIDResp or CompDBIDResp arrived. In revision A a resend after a retry carries that QoS too. In
revision B a resend carries QoS 15 whatever the line's urgency was at its
pick, so that a retried write is not held back a second time. The tracker
entry is freed once both Comp and the second data flit have happened,
and the line's stream is then told that its line has completed.

Retry
~~~~~

A RetryAck frees nothing. The entry records the responder's SrcID and the
PCrdType, and waits for a protocol credit from that node. A PCrdGrant goes to
the lowest-numbered waiting entry that was retried by the grant's SrcID with
its PCrdType and has no credit yet. A grant that finds no such entry is held
until a RetryAck with the same SrcID and PCrdType takes it, so a grant may
arrive before or after its RetryAck. Up to 16 grants are held, one for each
tracker entry that can be owed one. An entry with a credit resends its request
to the SrcID of its RetryAck, with AllowRetry 0 and that PCrdType. Among
several entries with a credit the lowest entry number goes first.

HOME chooses the target of a first request only. A write to HOME changes no
waiting entry, held grant or resend, and HOME.HN0 and HOME.HN1 may hold the
same ID. A grant sets STATUS.GRANT_UNKNOWN when it finds no waiting entry and
no outstanding write can still be retried (every entry in use is a resend or
has had its RetryAck, DBIDResp or Comp), and it is then still held if there
is room. A grant that finds all 16 places taken sets GRANT_UNKNOWN and is
dropped.

The sixteen tracker entries sustain one line every two core cycles while the
home node answers within 22 core cycles of the request on the pins.

Outcomes where requests meet
----------------------------

======================================  ========================================
case                                    outcome
======================================  ========================================
two streams write the same line         the order is free: whichever line is
                                        picked first is written first, and the
                                        other waits until it has completed
two lines of one stream, one address    sent in closing order, the second only
                                        after the first has completed
two planes of one stream, one address   independent lines, sent in closing
                                        order
a beat rewrites a beat of an open line  the later data is merged
fence against lines already in flight   the fence's B waits for all of them
fence against later writes              later writes are merged and committed
                                        at once, their B waits for the fence's
SRAM read against row write             the read goes first, the write waits
                                        for a free cycle
read of a line against its own write    cannot happen: a line is offered only
                                        after both of its rows are written
RetryAck against PCrdGrant              either order, the credit is kept until
                                        used
two waiting entries, one credit         the lower entry number resends
stream reset against its traffic        see `Resets`_
core reset against stream traffic       see `Resets`_
APB write against a configuration copy  PREADY stays low until the copy ends
======================================  ========================================

Time base
---------

The core time is a 14-bit counter of core cycles in the top, reset to 0 by
``rst_core_n``, that wraps from 16,383 to 0. The top sends it to every partition
(``cfg_now``), which sees it one core cycle late.

Resets
------

Minimum lengths
~~~~~~~~~~~~~~~

==================  ============  =============================================
reset               minimum low   covers
==================  ============  =============================================
``rst_core_n``      40 ns         synchronizer, gate opening, every core pipeline
``rst_strmn_n``     80 ns         8 cycles of the slowest stream clock (100 MHz)
``presetn``         80 ns         8 cycles of ``pclk``
==================  ============  =============================================

Resets may be asserted at any time, alone or together, and released in any
order. Counted from the first rising edge of a domain's clock after its reset
falls (edge 1), the domain's registers take their reset values at edge 2, and
so do its outputs. After the reset rises the domain runs again from the third
edge. If a reset changes within a flip-flop's setup time before an edge, each
of these counts can be one edge later.

==================  ===============  =============================================
reset               domain           at edge 2 after it falls
==================  ===============  =============================================
``rst_core_n``      ``clk_core``     every core register of both levels, the CHI
                                     outputs
``rst_core_n``      each stream      the port stops: ``awready`` and ``wready``
                                     low (see `Core reset`_)
``rst_core_n``      ``pclk``         APB accesses wait (``apb_pready`` low); one
                                     whose ``apb_pready`` is already high ends
``rst_strmn_n``     ``clk_strmn``    the AXI front end of stream ``n``, its
                                     ``awready``, ``wready`` and ``bvalid``
``presetn``         ``pclk``         ``apb_pready``, ``apb_pslverr``,
                                     ``apb_prdata`` and the registers (a copy in
                                     progress ends first, see `APB reset`_)
==================  ===============  =============================================

Stream reset alone
~~~~~~~~~~~~~~~~~~

``rst_strmn_n`` clears stream ``n``'s AXI front end (its client is reset with
it, so no B is owed). Through a request and acknowledge it stops the
core side of stream ``n``'s FIFO. Beats still in the FIFO are dropped, pending B
releases are dropped, open lines are closed as lines, and both FIFO pointers
and the response path are cleared. Lines already queued or in flight complete
and free their slots. ``awready`` and ``wready`` stay low from assertion until
the stream reset is released and the acknowledge has completed, which takes
about 10 stream cycles and 10 core cycles.

Core reset
~~~~~~~~~~

``rst_core_n`` clears every core-side unit of every partition and of the top:
lines, open lines, the tracker, credits and the link state. Outstanding CHI
writes are abandoned. Every stream port keeps its list of accepted writes and
stops at the first ``clk_strm`` edge after the core reset falls. Its
``awready`` and ``wready`` are low from the second edge, so an AW or a beat may
still be taken at the first two edges. Such a write belongs to those accepted
before the core reset: its beats are discarded and it is answered SLVERR. Once the core side is released, the
configuration has been copied again and the FIFO has been cleared by request
and acknowledge, the port runs again. It first takes and discards the remaining
beats of every write accepted before the core reset, and answers each such
write whose B had not been shown with SLVERR, in AW order. A B already shown
(``bvalid`` high) when the core reset comes keeps its value until taken. New
writes follow.

APB reset
~~~~~~~~~

``presetn`` returns the registers to their defaults. The core keeps its copy of
the configuration until the defaults have been copied after release, which
puts them in force in the core within five ``pclk`` cycles and four core cycles
of the release. A copy in progress at the reset is completed against the old
acknowledge before a new one starts.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core works from its own copy of the registers. The copy is made through a
request and acknowledge handshake after every release of ``rst_core_n`` or
``presetn`` and after every register write. A handshake starts only after the
previous acknowledge has been seen low. While the core domain is in reset, or a
copy is in progress, an APB write waits with ``apb_pready`` low. While the core
domain is in reset an APB read waits too. A written value is in force in the
core within two ``pclk`` cycles after the cycle in which the write's
``apb_pready`` is high.

APB registers
-------------

========  ==============  =========  ==========  ============================================================
address   name            bits       reset       description
========  ==============  =========  ==========  ============================================================
0x000     ID              31:0       see below   read only, 0x10CB0100 in revision A, 0x10CB0101 in B
0x004     NODE.ID         6:0        0x01        own node ID (SrcID)
0x008     HOME.HN0        6:0        0x10        home node for address bit HOME.BIT = 0
0x008     HOME.HN1        14:8       0x11        home node for address bit HOME.BIT = 1
0x008     HOME.BIT        21:16      12          address bit that selects the home node, 6 to 39;
                                                   any other value selects HN0 for every line
0x00C     FLUSH.IDLE      9:0        64          idle core cycles before an open line closes, 0 turns it off
0x010+4n  STREAMn.BUDGET  12:0       2048        deadline budget of stream n, core cycles
0x010+4n  STREAMn.WINDOW  28:16      256         urgency window of stream n, core cycles
0x010+4n  STREAMn.CLASS   31         0           1 real-time, 0 best-effort
0x030     STATUS          see below  0           read only
========  ==============  =========  ==========  ============================================================

STATUS bits: [0] TX_RUN (transmit link runs), [1] RX_RUN (receive link runs),
[2] RXSACTIVE (``chi_rxsactive``), [3] CFG_VALID (the core holds a copy),
[8] UNEXPECTED, [9] RESP_ERR, [10] GRANT_UNKNOWN, and in revision B [11]
RETRIED. RETRIED is set by every RetryAck flit taken from RXRSP, whether an
entry expected it or not, and reads 0 in revision A. Bits 8 to 11 are sticky
and cleared only by ``rst_core_n``, so ``presetn`` alone leaves them set.
STATUS is sampled across clock domains, so a bit is seen within four ``pclk``
cycles of its event. For RETRIED the event is the RetryAck on the pins.

An access to an address not listed answers ``apb_pslverr`` = 1 and changes
nothing. A write to ID or STATUS answers ``apb_pslverr`` = 1. A write with
``apb_pstrb`` not all ones changes nothing. It answers OKAY in revision A and
``apb_pslverr`` = 1 in revision B, because a write dropped without an error
hides a software fault. Where a write has a partial strobe and also goes to
an unlisted address or a read-only register, the answer is
``apb_pslverr`` = 1 in both revisions.

Partition ports (``iocb_port``)
-------------------------------

The partition has the AXI port of one stream (prefix ``strm_``) and the ports
below. Each output is driven straight from a flip-flop and each input is
captured straight into a flip-flop, so the top's wires to and from a partition
have a whole core cycle.

======================  =====  =====  ============================================
port                    dir    width  description
======================  =====  =====  ============================================
``clk_core``            in     1
``clk_strm``            in     1
``rst_core_n``          in     1      raw core reset
``rst_strm_n``          in     1      raw stream reset
``ram_wr_valid``        out    1      a row write is waiting
``ram_wr_tag``          out    1      toggles with each new row write
``ram_wr_row``          out    6      SRAM row, slot times 2 plus half
``ram_wr_data``         out    256    row data
``ram_wr_ack``          in     1      the row write took place this cycle
``line_head_valid``     out    1      oldest unpicked ready line
``line_head_addr``      out    34     line address, ``addr[39:6]``
``line_head_mask``      out    4      present beats
``line_head_deadline``  out    14     deadline stamp
``line_head_slot``      out    5      ring slot
``line_next_*``         out           the line after the head, same fields
``line_pop``            in     1      the head was picked
``done_valid``          in     1      a line of this stream has completed
``done_slot``           in     5      its slot
``cfg_valid``           in     1      the core holds a configuration copy
``cfg_budget``          in     13     STREAMn.BUDGET
``cfg_idle``            in     10     FLUSH.IDLE
``cfg_now``             in     14     core time
``scan_en``             in     1
``test_mode``           in     1
``scan_in``             in     4      chains 0 to 2 on ``clk_core``, 3 on ``clk_strm``
``scan_out``            out    4
======================  =====  =====  ============================================

Row writes. The partition holds ``ram_wr_valid``, ``ram_wr_tag``,
``ram_wr_row`` and ``ram_wr_data`` steady until it sees ``ram_wr_ack``. The top
writes a request at most once, when its tag differs from the tag of the last
row it wrote for that stream, and raises ``ram_wr_ack`` in that cycle. A line
is written as rows 2s and 2s+1 of its slot s, both rows always, and becomes
ready once both acknowledges have been seen.

Offers and pops. ``line_head_*`` and ``line_next_*`` show the two oldest ready
lines that have not been popped. A ``line_pop`` pulse removes the head. The
offer shows the change two core cycles after the pop is on the input. The top
pops a stream at most once every four core cycles.

Completions. ``done_valid`` with ``done_slot`` marks one line complete, at most
one per core cycle, in any order. A slot is free once it and every older slot
have completed.
