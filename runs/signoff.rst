Sign-off runs
=============

Quadrant
--------

The whole run of the quadrant on the layout of commit d78a638 ends
SIGNOFF PASS, with 28 checks passed and frozen, rebuilt, levels, goals,
faults and record not applicable. It was run with ``--record``, which wrote
runs/signoff.csv. Its output lines are in signoff_quadrant.txt.

The run before it, on the same layout, failed only where the project's own
lists were behind: the pending rows for mutants and electrical had nothing
left under them, and the window run of the testbench failed under the gate
check because its preset counts were loaded before reset. The bench now
loads them after a CLEAR (commit 6b1f386), and every run passes on both
netlists from every start.

The kit's extra DRC rules ran in the first whole runs of this layout and
found nothing. They take 35 of the 50 minutes, and the recorded run leaves
them out, as a release does above 10,000 cells.

==========================  =========================
Figure                      Value
==========================  =========================
setup slack, worst mode     +1.097 ns
hold slack, worst mode      +0.088 ns (shift, fast)
cell area                   0.475 mm2
die                         2.029 mm2
power, workload             27.6 mW
synthesized cells           22,257
==========================  =========================

Top
---

The first whole run of the top stopped in the kit's extra DRC rules. The
second, without them, on the layout of commit 5fc7b49, ends SIGNOFF FAIL with
27 checks passed, among them slack (setup +1.076 ns, hold +0.041 ns at
worst), clocks, electrical, routing, antenna, LVS, IR (0.16%), crossings,
equivalence, coverage and mutants. Its output lines are in signoff_top.txt.

========  =================================================================
Check     Failing items
========  =================================================================
drc       NW.b1 36, NBL.d 20 and NBL.c 4 markers along x = 5,747 um,
          y = 1,290 to 1,390 um, where standard-cell wells meet the east
          FIFO SRAM's edge; TM2.bR 1 at (3,353.5, 9.3) um, a TopMetal2
          strap end near the south edge
gatesim   every run from random starts, at the quadrant's concurrent
          assertions, which the top simulates as RTL and which are
          evaluated before reset has acted
levels    only the stale pending row, since the quadrant's run passes
record    only the stale pending row; the figures were written
========  =================================================================

The DRC markers need a keep-out around the FIFO macros and a shorter
TopMetal2 strap at the south edge, and the assertions a reset guard. Neither
was done in this release.
