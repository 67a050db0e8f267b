Runs
====

One row per run that decided something. Slack is the worst over all path
groups in ps, at SS for setup and at FF for hold unless the stage had only the
slow corner; TNS in ps; overflow is the global router's; DRC counts the
router's markers after detailed routing; area is standard-cell area.

=========================  =========  ======  ====  =======  ========  ===  =========  ==============================
run                        stage      WNS     TNS   hold     overflow  DRC  area um2   record
=========================  =========  ======  ====  =======  ========  ===  =========  ==============================
port, first synthesis      synthesis  -16     n/a   n/a      n/a       n/a  3,675      ``first_synthesis.rst``
top, first synthesis       synthesis  -67     n/a   n/a      n/a       n/a  3,955      ``first_synthesis.rst``
SRAM pin access trial      route      n/a     n/a   n/a      0         0    n/a        ``sram_access_trial.rst``
port, first placement      placed     +44     0     +18 SS   n/a       n/a  4,446      ``iocb_port_first_route.rst``
top, first placement       placed     -68.5   -595  +35 SS   n/a       n/a  5,650      ``iocb_first_placement.rst``
port, first route          final      +31.5   0     +7.2     0         0    4,531      ``iocb_port_first_route.rst``
port, third sign-off run   signed     +31.5   0     +7.2     0         0    4,531      ``iocb_port_first_route.rst``
top, first route           final      +16.3   0     -98.4    188       102  7,061      ``iocb_first_route.rst``
port, pin hold, 5:1 shape  signed     +5.1    0     +11.7    0         0    4,737      ``iocb_port_second_route.rst``
top, second route          signed     +75.4   0     +9.7     0         0    6,485      ``iocb_second_route.rst``
top, clean rebuild         signed     +87.0   0     +7.9     0         0    6,253      ``iocb_second_route.rst``
port, clock pin at corner  final      +10.8   0     +9.4     2         0    4,697      ``iocb_trunk_latency.rst``
top, repeated trunk        final      +103.5  0     +8.8     n/a       0    6,172      ``iocb_trunk_latency.rst``
first release run          final      +118.8  0     +8.8     43        0    6,185      ``release_1_0.rst``
release 1.0                signed     +118.8  0     +8.8     43        0    6,185      ``release_1_0.rst``
top, first with spares     final      +159.4  0     +8.8     n/a       0    5,999      ``release_1_1.rst``
release 1.1                signed     +155.8  0     +6.5     n/a       0    6,013      ``release_1_1.rst``
rev. B, patch scratch      route      +49.0   0     +32.1    0         0    6,013      ``release_1_2.rst``
rev. B, first record run   final      +92.3   0     +6.5     n/a       0    6,013      ``release_1_2.rst``
port, bank gates (1.3)     signed     +17.5   0     +2.4     0         0    3,917      ``release_1_3.rst``
top, bank gates (1.3)      final      n/a     0     met      n/a       n/a  n/a        ``release_1_3.rst``
port, scan budget (1.3)    signed     +22.3   0     +8.7     0         0    3,937      ``release_1_3.rst``
top, rows on SRAM branch   final      +11.8   0     +8.2     n/a       0    n/a        ``release_1_3.rst``
top, inner pair delay      final      +0.6    0     +8.1     n/a       0    5,819      ``release_1_3.rst``
top, 1.3 working build     final      +102.0  0     +8.5     n/a       0    5,821      ``release_1_3.rst``
top, fork trunk            signed     +82.8   0     +7.6     n/a       0    6,055      ``release_1_3.rst``
top, no placer repair      final      +88.3   0     +8.0     n/a       0    n/a        ``release_1_3.rst``
top, far-pin clock buffer  signed     +61.8   0     +8.6     n/a       0    5,700      ``release_1_3.rst``
top, 1.3 working build 2   signed     +57.3   0     +8.6     n/a       0    5,703      ``release_1_3.rst``
top, 1.2's partition pins  route      -1.6    -2    +8.5     n/a       0    7,030      ``release_1_3.rst``
release 1.3, partition     signed     +22.3   0     +8.7     0         0    3,936      ``release_1_3.rst``
release 1.3, top           signed     +57.3   0     +8.6     n/a       0    5,703      ``release_1_3.rst``
top, read rows kept        final      +69.0   0     +5.2     n/a       0    5,697      ``release_1_3.rst``
port, 1.4 outline          signed     +15.1   0     +9.1     4         0    3,909      ``release_1_4.rst``
top, 1.4 first build       final      +87.1   0     +7.1     21        63   6,218      ``release_1_4.rst``
port, 1.4 added spares     signed     +15.0   0     +9.1     4         0    3,914      ``release_1_4.rst``
top, 1.4 second build      route      +95.3   0     -14.6    20        0    6,177      ``release_1_4.rst``
port, 1.4 spare clocks     signed     +15.0   0     +9.0     4         0    3,914      ``release_1_4.rst``
top, 1.4 third build       final      +103.8  0     +2.9     14        0    6,100      ``release_1_4.rst``
top, placer repair later   tree       +82.4   0     +10.0    n/a       n/a  5,369      ``rtl_repairs.rst``
port, RTL repairs          signed     +29.6   0     +9.4     6         0    3,943      ``rtl_repairs.rst``
top, RTL repairs           signed     +123.1  0     +2.8     33        0    5,434      ``rtl_repairs.rst``
top, HOME copy, 1st build  ECO        +118.6  0     +10.0    68        852  n/a        ``home_target.rst``
top, SRAM read nets held   final      +99.4   0     +5.1     5         0    n/a        ``home_target.rst``
port, HOME copy            signed     +29.6   0     +9.4     6         0    3,943      ``home_target.rst``
top, HOME copy             signed     +117.1  0     +3.9     5         0    5,491      ``home_target.rst``
=========================  =========  ======  ====  =======  ========  ===  =========  ==============================

From the partition's corner clock pin on, overflow is the global router's
last count in tracks, which detailed routing then cleared. The 1.4 top rows
give the flow's own slack (the final stage's report for the first build,
after detailed routing for the second, and the routed ECO's report for the
third), the router's markers after the routed ECO (first and third builds)
or after detailed routing (second), and cells by origin. The first release
run failed only the top's slew check (``release_1_0.rst``), and the top with
double-spaced trunk wires failed only ``levels``, which read a partition
report that was then out of date.

The first top with spare cells failed only sign-off's clocks check (17
register clock pins over 60 ps of slew), which the routed ECO's clock slew
rounds fixed (``release_1_1.rst``).

Revision B's patch routed its 50 nets with no overflow and no marker; the
slack of that row is the patch's endpoints on the router's parasitics. Its
first record run failed only ``levels`` and read the partitions' power from
their Liberty views, because the partition had not been signed off in that
build folder (``release_1_2.rst``).

In release 1.3's work the top's rows on the SRAM branch (16d687f) give the
router's final slack, since that sign-off run was stopped once the next
change was made; the inner pair delay (7081b6b) signed off but for the goals
and a levels check that read an out-of-date partition report, and took the
partition gates over 200 ps in the flat clock report.

The fork trunk (f2a67a7) failed sign-off's clocks check on one register
clock pin and the area goal, 2d6fb45 (far-pin clock buffer) only the
electrical check, and 0989678 (working build 2) is open on the logic power
goal alone. The third power attempt's row gives the router's final slack,
since it was not signed off (``release_1_3.rst``).

The trial with release 1.2's partition pins gives the flow's routed slack and
its cell area after global routing, since it was stopped in the routed ECO.
Release 1.3's release run (5b4a147) signed off the partition and left the top
open on its logic power goal alone, with the same layouts as the working
builds (``release_1_3.rst``). The row with the read data registers that keep their row
(after the release, not landed) gives the flow's final slack; only sign-off's
power check ran on it.

The row with the placer's repair left until after detailed placement gives
the tree stage's report on the partition of the time (5008dba's RTL), before
any routing, and its cells by origin. The rows of the RTL repairs are whole sign-off runs with ``--record``
on one layout of each level.

The HOME copy's first top build gives the global routing stage's slack and
overflow and the markers after the routed ECO's fourth slew round, where it
was stopped. The build with the SRAM read nets held out of repair gives the
final stage's slack with the first form of the clean stage; its sign-off run
failed the electrical check on one net and was stopped in its DRC check.
The partition's row is a whole sign-off run with ``--record`` on the same
layout as the RTL repairs' with the bench of ba97e6b.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, which sign-off's record check compares against.
