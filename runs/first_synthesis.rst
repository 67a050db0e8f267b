First synthesis and the line count
==================================

Both levels were synthesized at the slow corner (SS) from the full RTL, the
partition alone and the top with the partition as a black box, with LVT first
and every register kept by name.

=============  =======  =========  ==========  ================================
level          cells    registers  area (um2)  estimate of the layout
=============  =======  =========  ==========  ================================
``iocb_port``  21,654   7,031      3,675       missed by 16 ps, on the 200 ps
                                               left inside for ``ram_wr_data``
``iocb``       27,605   6,052      3,955 (*)   missed by 67 ps, stage A of the
                                               pick (``urgent_q``)
=============  =======  =========  ==========  ================================

(*) Standard cells only. The SRAMs and partitions are counted apart.

The plan expected about 26,000 cells and 5,500 registers per partition. The
partition has fewer cells and more registers: 2,131 on the stream side (the
FIFO's 8 x 169 bits) and 4,963 on the core side, where the three open lines,
the write buffer and the 32 slots of descriptors hold 3,900. The top holds
more cells than its 15,000, mainly the 2,304 read data registers, the 16
tracker entries with their 34-bit compares against eight candidates, and the
253 bits of the configuration copy.

Lines per stream
----------------

``LINES`` may be 24 to 32, and should bring a partition nearest 26,000 cells.
At 32 the partition has 21,654 cells, below the target, and each line removed
takes about 55 registers and 200 cells away. So we keep ``LINES = 32``, the
largest allowed, which also gives each stream the most burst absorption.

The placed partition then holds 25,566 instances (with port buffers, repair
and the scan enable tree) at 57.9% of a core of 81.4 x 94.5 um, larger than
the plan's 71 x 82.5 um because of the registers. The top's die follows from
it (``doc/floorplan.rst``).

Next
----

The top's misses are in the scheduler's stage A (the popped flag selects the
candidate before the urgency compare) and, once placed, in the read data
collection across the band. Both are RTL changes that keep the cycle
behaviour.
