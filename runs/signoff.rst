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

The top's whole run on the layout of commit 5fc7b49 did not finish in this
release: its first attempt stopped in the kit's extra DRC rules, and a
second, without them, was started after the quadrant passed. The groups
that have run pass, except gatesim, which stops at a concurrent assertion of
the quadrant's RTL evaluated from a random start before reset acts (listed as
``tdca:gatesim``), and levels and record, which need a passing quadrant run
and a whole top run.
