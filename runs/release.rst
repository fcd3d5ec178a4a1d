Rebuild from a clean checkout
=============================

Commit 40ab173
--------------

``make signoff`` was run again at commit 40ab173 in the clone of the rebuild
below, after ``git pull``, with ``SIGNOFF_JOBS=6``. The RTL and the layout
scripts had not changed, so synthesis and both layouts were taken from the
rebuild as they stood. The commit adds the bench's new checks and the
quadrant's own testbench, and the hold-buffer step now reports the macros'
clock lead. Both whole sign-off runs end SIGNOFF PASS, with the same slacks
as the rebuild, and every step passed.

.. code-block:: text

   synthesis                  PASS      1s
   quadrant-layout            PASS      1s
   top-layout                 PASS      2s
   signoff-quadrant           PASS   1257s  SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff-tdca               PASS   1941s  SIGNOFF PASS tdca: 31 passed; not applicable: frozen, rebuilt, faults
   scan-shift                 PASS    163s  scan shift: passed, 8 chains, lengths 2252, 2253, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x                    PASS      2s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all known
   edge-paths-quadrant        PASS     41s  edge_paths: PASS
   edge-paths-top             PASS    199s  edge_paths: PASS
   flat-timing                PASS    939s  flat_timing: PASS
   hold-buffers-quadrant      PASS     18s  hold_buffers: PASS
   hold-buffers-tdca          PASS      3s  hold_buffers: PASS
   floorplan-quadrant         PASS      1s
   channels-top               PASS      1s
   current-density-quadrant   PASS     11s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.105 of the limit
   current-density-tdca       PASS     10s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.234 of the limit
   handoff                    PASS     55s  handoff: PASS, 28 files in build/handoff

The floorplan and channel checks print nothing in this run, because make
found their results of the rebuild up to date. Both scripts were then run by
hand on the same placed databases and passed (``floorplan check passed``,
``3 of 3 channels within 40.00 um``).

========================  ===========================  ==========
Mutants caught            Quadrant                     Top
========================  ===========================  ==========
all (bar 85%)             29 of 30, 28 of 30 without   29 of 30
                          the extra bench
control (bar 70%)         18 of 20                     20 of 20
survivors                 3, 94, 99                    27
========================  ===========================  ==========

The quadrant's own testbench runs as an extra bench, which catches mutant 30
and which does not count at a release. Coverage is 99.0% of lines and 98.1%
of branches at the quadrant, and 98.7% and 98.1% at the top.

Flat timing across the hierarchy, worst slack in ns:

=======  ==================  ==================  ==================
Corner   func setup, hold    shift setup, hold   bist setup, hold
=======  ==================  ==================  ==================
slow     +1.063, +0.044      +1.194, +0.044      +1.063, +0.044
typ      +2.170, +0.119      +2.170, +0.119      +2.170, +0.119
fast     +2.704, +0.027      +2.704, +0.027      +2.704, +0.027
=======  ==================  ==================  ==================

The quadrant's macros see the clock 0.656 to 0.697 ns ahead of the mean of
their bank registers at the slow corner (hold-buffer step, sign-off
parasitics).

Commit 522e447
--------------

``make signoff`` was run in a fresh clone of commit 522e447 on a new machine,
with an empty build folder, at ``SIGNOFF_JOBS=6`` and four threads for each
layout stage. Every step passed. Both sign-off runs end SIGNOFF PASS, and their
``record`` checks find the figures of ``signoff.csv``: the slack figures came
out to the picosecond (quadrant setup +0.969 ns and hold +0.097 ns, top setup
+1.115 ns and hold +0.027 ns), as did the cell counts and areas. The whole
run took about 80 minutes. The mutant checks left the same survivors as before
(quadrant 3, 30, 94 and 99, top 27 and 94).

.. code-block:: text

   synthesis                  PASS     10s
   quadrant-layout            PASS     86s
   top-layout                 PASS     95s
   signoff-quadrant           PASS   1201s  SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff-tdca               PASS   1961s  SIGNOFF PASS tdca: 31 passed; not applicable: frozen, rebuilt, faults
   scan-shift                 PASS     23s  scan shift: passed, 8 chains, lengths 2252, 2253, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x                    PASS      3s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all known
   edge-paths-quadrant        PASS     46s  edge_paths: PASS
   edge-paths-top             PASS    235s  edge_paths: PASS
   flat-timing                PASS   1096s  flat_timing: PASS
   hold-buffers-quadrant      PASS      2s  hold_buffers: PASS
   hold-buffers-tdca          PASS      2s  hold_buffers: PASS
   floorplan-quadrant         PASS      3s  check: floorplan check passed
   channels-top               PASS      1s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant   PASS      9s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.105 of the limit
   current-density-tdca       PASS     10s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.234 of the limit
   handoff                    PASS     43s  handoff: PASS, 28 files in build/handoff

The hold-buffer step did not yet report the macros' clock lead. Run on this
build with the sign-off's slow-corner parasitics, the script gives a lead of
0.66 to 0.70 ns, against the plan's 0.8 ns:

.. code-block:: text

   bank macro pins  macro ns registers  mean ns early by ns
      0          2     0.536       133    1.233       0.697
      1          2     0.551       133    1.217       0.665
      2          2     0.537       133    1.232       0.695
      3          2     0.552       133    1.208       0.656

Commit 7a1b6a4
--------------

``make signoff`` was run in a fresh clone of commit 7a1b6a4 with an empty
build folder, at ``SIGNOFF_JOBS=6`` and four threads for each layout stage.
It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the
quadrant and then of the top, the project's own checks and the hand-off
views. Every step passed, and both sign-off runs compared their figures
with ``signoff.csv`` (the ``record`` check), so the committed figures are
reproduced by a rebuild.

Its summary, as written:

.. code-block:: text

   synthesis                  PASS     11s
   quadrant-layout            PASS     87s
   top-layout                 PASS     85s
   signoff-quadrant           PASS   1189s  SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff-tdca               PASS   1871s  SIGNOFF PASS tdca: 31 passed; not applicable: frozen, rebuilt, faults
   scan-shift                 PASS     94s  scan shift: passed, 8 chains, lengths 2252, 2253, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x                    PASS      3s  reset x: passed on the netlist
   edge-paths-quadrant        PASS     49s  edge_paths: PASS
   edge-paths-top             PASS    224s  edge_paths: PASS
   flat-timing                PASS   1112s  flat_timing: PASS
   hold-buffers-quadrant      PASS      2s  hold_buffers: PASS
   hold-buffers-tdca          PASS      4s  hold_buffers: PASS
   floorplan-quadrant         PASS      3s  check: floorplan check passed
   channels-top               PASS      2s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant   PASS     13s  worst 0.105 of the limit on VDD Metal1
   current-density-tdca       PASS     15s  worst 0.234 of the limit on VDD Metal1
   handoff                    PASS     68s  handoff: PASS, 28 files in build/handoff

The run took about 80 minutes while other runs shared the machine. It used the
bench of that commit, before the checks of commit 35ab8c2 and before the
quadrant's bench took the ``cuts`` run (commit 3df46e7), so its mutant
figures are those of the earlier bench.
