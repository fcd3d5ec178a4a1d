Rebuild from a clean checkout
=============================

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
