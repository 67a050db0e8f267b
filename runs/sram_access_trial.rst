SRAM pin access trial
=====================

The line store SRAM (``fakeram7_64x256``, 33.25 x 46.8 um) has all 521 signal
pins on one edge, on M4 at a 0.048 um pitch. The specification (Floorplan)
keeps the SRAMs unturned, in R0 and MY, with each pair's pin edges facing one
common channel. The design review (DR-6) asked for a router trial that shows
those pins can be reached before the top floorplan depends on it. This run is
that trial.

Setup
-----

We routed two small designs with the top's own settings: M2 to M7 for
signals, the kit's rails on M1 and M2, M5 and M6 straps, and M5 straps over the
SRAM joined to its M4 rails. Every SRAM pin is driven by, or drives, a register
in the channel beside it, so each of the 521 nets ends on a placed cell as it
will at the top.

- One SRAM in MY (pins facing east) at the west edge of a 64 x 54 um die, with
  the wrapper's pins on the east edge. The same design in R0 (pins facing west)
  as a reference.
- Two SRAMs as a mirrored pair, the west one in MY and the east one in R0,
  with 8, 12 and 20 um between their pin edges. Both share the row address and
  the write data, and each has its own read registers, 1,034 registers in all.

The netlists were synthesized at the slow corner, placed, routed globally and
in detail, and then checked afresh by the router's checker and by a check of
the wiring for opens.

.. code-block:: tcl

   place_macro -macro_name u_west -location {2.16 3.24} -orientation MY
   place_macro -macro_name u_east -location "[expr {2.16 + 33.25 + $channel}] 3.24" -orientation R0
   set_routing_layers -signal M2-M7
   define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
   add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
   add_pdn_connect -grid sram -layers {M4 M5}
   ...
   global_route
   detailed_route -droute_end_iter 40
   drt::check_drc

Result
------

Every SRAM pin was reached, in both orientations and at every channel width,
with no violation left. Each pin is entered on M4 straight out of the SRAM's
edge, so the stubs need no stagger. The router's own markers in its first pass
were cut spacing and metal spacing near the pins, and all were cleared within
six or seven passes.

The router's log lines for the 8 um pair are kept in
``tools/logs/sram_access_trial.txt``.

==================  ========  ===========  ===========  =========  ======  ========
design              channel   first pass   violations   wire (um)  vias    rows used
                    (um)      markers      at the end
==================  ========  ===========  ===========  =========  ======  ========
one SRAM, MY        24        38           0            15,886     9,269   54.6%
one SRAM, R0        24        20           0            15,838     9,365   54.6%
pair, MY and R0     8         175          0            32,830     21,131  78.7%
pair, MY and R0     12        147          0            31,776     20,183  74.8%
pair, MY and R0     20        127          0            34,113     20,156  68.0%
==================  ========  ===========  ===========  =========  ======  ========

"Rows used" is the placer's figure over the whole core, SRAMs included.

Decision
--------

The SRAMs stay unturned in mirrored pairs. The 8 um case above had 6 um of
rows after its 1 um keep-outs and still routed clean with all of a pair's
registers in it, so the pins themselves set no width for the channel. The top
floorplan gives each pair 21.6 um (17.3 um of rows after its 2.16 um
keep-outs), which the partitions' row write wires need (see the top-level
floorplan document).

Not covered
-----------

The trial has no partition wiring entering the channel and no clock tree. The
DRC run was the router's checker with the technology LEF's rules. KLayout's
deck was not run on the trial, since the kit's fakeram has no layout of its own
to check against.
