iocb: first placement
=====================

The top was floorplanned, gridded and placed on the first synthesis netlist
(27,617 cells, 6,057 registers) with the partition's placed abstract, before
scan and the clock tree. Timing is at SS with ideal clocks.

=====================  ==========================================
figure                 value
=====================  ==========================================
setup WNS / TNS        -68.5 ps / -595 ps (25 endpoints)
hold WNS               +35 ps
utilization (own)      36.7% (5,650 um2 cells, 12,449 um2 SRAMs)
congestion estimate    11% of the die over capacity, worst 130% in
                       the u_ram4/u_ram5 pin channel
early static drop      0.8 to 1.4%, 2.0% at the line store gate
                       before its clock net is buffered
=====================  ==========================================

The failing paths were in the RTL, not the floorplan: the read data
collection (``u_line_store.read_data_q``, up to -68 ps), a one-hot select
broadcast with an AND-OR of eight 256-bit buses across the band, and the
scheduler's stage A (``urgent_q``, ``eligible_q``, -54 ps), which synthesis
had met by only 4 ps before any wire. Pinning the scheduler to the band
centre made it worse in three tries (-277 to -1,490 ps), so the placer is
left free.

What followed: the line store's read registers now hold zeros when their SRAM
was not read, so the collection is a plain OR, and stage A reads urgency from
the slack formed when the candidates are copied. The top synthesis estimate
went from 67 ps short to 63 ps to spare. Pin channels of 12.96 um overflowed
at 162%, so each SRAM pair's channel is 21.6 um and the gap to the partitions
4.32 um, at about 1.2 points of top utilization.
