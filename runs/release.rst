Rebuild from a clean checkout
=============================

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
