Late-hit bin: testbench and model
=================================

Release 1.2 adds ``CONTROL.LATE_BIN`` (interface specification, "Histogram",
paragraph "Late hits"). The RTL change and the change of the testbench and
reference model are both patches, applied in that order by
``make late-bin-sources`` to a copy of ``rtl/``, ``tb/`` and ``model/`` in
``build/late_bin/src/``. The frozen folders are not touched.

The bench and model patch
-------------------------

The testbench's shadow of ``CONTROL`` keeps bit 1, and its scoreboard counts
a hit past bin 127 in bin 127 while the bit is set. Several runs write
``CONTROL`` with random bits above bit 0, which now set ``LATE_BIN`` at
random, and the shadow follows them. The model's ``bin_of`` takes the bit in
the same way, and ``make_cases.py`` writes the late-bin window cases beside
release 1.0's, which it still writes byte for byte.

The window run keeps its release 1.0 steps and adds these:

=============================  ==================================================================
Step                           What it checks
=============================  ==================================================================
late-bin case                  The memories are loaded again from
                               ``late_bin_window_preload.hex``. Quadrant 0 runs the model's
                               case with ``LATE_BIN`` set: for every pixel relative -1, bins
                               126 to 129, 255 and 256, codes 0 and 16383 at ``BIN_SHIFT`` 0,
                               and bin 127 of pixels 4 to 11 saturating at 65535. The bench's
                               histograms are compared with the model's.
first core reset               Late hits of pixels 0 to 3 are dropped, since the reset clears
                               the bit.
second core reset              A ``CONTROL`` write queued during the reset moves in the first
                               cycle of ``cmd_ready``, and late hits count in bin 127 again.
widest bins                    Code 16383 lands in bin 127 at ``BIN_SHIFT`` 7 with the bit set.
readout                        One READOUT of quadrant 0 checks all of the above.
=============================  ==================================================================

The window run takes 23,326 cycles, against 18,011 for release 1.0's steps
alone. A first version that read two quadrants took 27,201.

Case files
----------

``tests/cases/late_bin_window_*.hex`` are written by the patched
``model/make_cases.py`` and say so in their first line. ``make
late-bin-cases-check`` runs that generator in the copy and compares every
file it writes with ``tests/cases/``, release 1.0's cases included.
``make late-bin-cases-case`` lowers one count of bin 127 in a copy and expects
the comparison to fail at that line::

   compare_cases: FAIL, build/late_bin/cases/changed/late_bin_window_readout.hex differs: line 595 is fffeffff00000000, the generator writes ffffffff00000000
   compare_cases: changed count refused, as it must be

Both take about 3 s.

Function checks
---------------

Every run below used ``--only lock,design,bench,coverage,mutants -j 4`` with
its own ``--out`` folder. The patched runs are those of
``make ci-function-late-bin CI_CORES=4`` at commit ab134f9, when the target
still ran both levels. The unpatched runs were made from the same worktree,
whose ``rtl/``, ``tb/`` and ``model/`` are those of commit e08238b.

========================  ==========  ==========  ==========  ==========
Figure                    Quadrant    Quadrant    Top         Top
                          unpatched   late bin    unpatched   late bin
========================  ==========  ==========  ==========  ==========
Lines                     98.98%      98.99%      98.67%      98.67%
Branches                  98.08%      98.08%      98.10%      98.10%
Mutants, all              29 of 30    29 of 30    29 of 30    29 of 30
Mutants, control          18 of 20    18 of 20    20 of 20    20 of 20
Design's bench alone      28, 18      28, 18      29, 20      29, 20
Survivors                 3, 94, 99   3, 94, 99   27          27
Bench runs (s)            36.8        39.9        39.5        37.8
Window run (cycles)       18,011      23,326      18,011      23,326
Wall time                 9 min 26 s  9 min 1 s   10 min 9 s  9 min 35 s
========================  ==========  ==========  ==========  ==========

Every run passed all five checks and ended SIGNOFF PARTIAL, since ``--only``
leaves the other checks out. The quadrant's mutant counts include its own
readout bench, which a release does not count. The row "Design's bench alone"
leaves that bench out. The survivors are those that the unpatched runs
left, and "Surviving mutants of the last sign-off" gives their proofs.
Quadrant survivor 94 is on the line that opens the hit lane's output
registers, which the patch does not change. The quadrant's draw is the same
50 mutants as before the patch. The top's draw takes mutant 8 in the new
logic in place of a stuck bit of ``bin_bank`` in hit lane 1, which was
caught, and is otherwise the same. The bench times vary by a few seconds from
run to run with the machine's load, which other jobs shared during these
runs.

Mutants in the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

The patch adds or changes lines 20, 91 and 101 to 104 of ``tdca_config.sv``
and lines 12, 29, 57, 66, 68 and 69 of ``tdca_hit_lane.sv``, and port
connections elsewhere. The quadrant's draw has no mutant there. The top's
draw has one, number 8, ``'late_bin && stage_valid' stuck at 0`` in
``late`` of lane 0 of quadrant 0, and ``test=random,seed=1`` catches it.

Because the draw reaches so little of the new logic, each of those lines was
also mutated by hand in a scratch copy of the patched RTL, one change at a
time, and the window run was simulated on each in the team's simulator. All
21 mutants fail, 20 of them in the window run. The release 1.0 readout is
the one after release 1.0's cases, and the final readout is that of quadrant
0 at the end of the late-bin steps.

======  ===================================================  ======================================
Name    Change                                               First failure
======  ===================================================  ======================================
C1      ``late_bin`` without reset                           final readout, bin 127 of pixel 0
C2      reset value of ``late_bin`` inverted                 final readout, bin 127 of pixel 0
C3      written bit inverted                                 release 1.0 readout
C4      written bit stuck at 0                               final readout
C5      written bit stuck at 1                               release 1.0 readout
C6      ``clear_on_read`` bit inverted                       passes the window run; fails
                                                             ``test=readout`` and ``test=cuts``
H1      ``late_bin`` stuck at 1 in ``late``                  release 1.0 readout
H2      ``late_bin`` stuck at 0 in ``late``                  final readout
H3      ``stage_valid`` stuck at 1 in ``late``               release 1.0 steps, quadrants not
                                                             drained
H4      sign test stuck at 1 in ``late``                     final readout, bin 127 of pixel 0
H5      window test stuck at 1 in ``late``                   release 1.0 readout
H6      ``late`` inverted                                    release 1.0 steps, not drained
H7      ``late`` stuck at 0 in ``bin_valid``                 final readout
H8      in-window term stuck at 0 in ``bin_valid``           release 1.0 readout
H9      ``late`` stuck at 1 in ``bin_valid``                 release 1.0 steps, not drained
H10     ``late`` stuck at 0 in ``bin_address``               final readout
H11     ``late`` stuck at 1 in ``bin_address``               release 1.0 readout
H12     bit 0 of the late mask of ``bin_address`` at 0       final readout
H13     bit 5 of the late mask of ``bin_address`` at 0       final readout
H14     ``late`` stuck at 0 in ``bin_half``                  final readout
H15     ``late`` stuck at 1 in ``bin_half``                  release 1.0 readout
======  ===================================================  ======================================

Mutants that count hits with the bit clear, or that change every hit, fail in
release 1.0's steps, which run with ``LATE_BIN`` clear until the saturation
step sets it at random. The release 1.0 RTL, simulated with the patched
bench, passes release 1.0's steps and fails the final readout (nine errors, the first ``quadrant 0 pixel 0 bins
124 to 127 read 0006000200000000, expected 0013000200000000``).

Both simulators
---------------

All twelve runs pass in Verilator in the sign-off's bench check, and in the
team's simulator with the patched RTL and bench (the tools notes, section
"Late-hit bin bench", give the command). The team's simulator took 34 s for
the twelve runs one after another, 4 s of it for the window run.

Release bars
------------

``signoff run`` refuses ``--release`` together with ``--only`` (``SIGNOFF
ERROR: a release runs every check: drop --only``). Both configurations were
therefore run whole with ``--release -j 4`` at commit a1e225c. Every check
that needs a netlist or a layout fails on its missing file, since the
late-bin layouts are not built, and both runs end SIGNOFF FAIL. The function
checks pass at the release bars, which count the design's bench alone:

================  ==================================  ==================================
Check             Quadrant                            Top
================  ==================================  ==================================
design            14 of 14                            14 of 14
bench             15 of 15                            16 of 16
coverage          lines 98.99%, branches 98.08%       lines 98.67%, branches 98.10%
mutants           28 of 30 and 18 of 20 (bars 85%     29 of 30 and 20 of 20; survivor 27;
                  and 70%); survivors 3, 30, 94, 99   mutant 8 caught by ``test=random``
goals             fails, no die area without a        ``bench_hits_per_kcycle`` 2000 passes
                  layout                              (bar 1990); no die area
bench runs        37.7 s                              41.1 s
wall time         8 min 34 s                          9 min 58 s
================  ==================================  ==================================

Quadrant mutant 30 is caught by the quadrant's own readout bench alone, which
a release does not count, as before the patch. The bench check of the top
noted ``the runs took 41 s in all; over 40 s makes gatesim and mutants
slow``. The window run took 3.3 s and 3.6 s unpatched and 4.0 to 5.5 s
patched in these runs, while the twelve runs took 36.8 to 39.5 s unpatched
and 37.7 to 41.1 s patched, so the bench is now at the 40 s bound whenever
the machine is busy.

Continuous integration
----------------------

``make ci-function-late-bin`` runs ``--only lock,design,bench`` on both
late-bin configurations, and leaves their coverage and mutants, about nine
minutes a level, to ``make signoff``. ``.ci/run`` took 16.1 minutes (968 s)
in a clean clone of commit f7a38ff with an empty HOME, while both late-bin
sign-offs ran on the same machine.

Gate-level simulation
---------------------

Both configurations name the patched memory model in
``build/late_bin/src/tb/models/``. Sign-off's gate-level check on the routed
late-bin quadrant and top passed all 24 runs each in the record runs of
commit f7a38ff and in the release run of commit 7423d27
(``runs/signoff_quadrant_late_bin.txt``, ``runs/signoff_top_late_bin.txt``).
