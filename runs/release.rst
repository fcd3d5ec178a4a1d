Rebuild from a clean checkout
=============================

Release 1.2
-----------

Release 1.2 runs ``make signoff SIGNOFF_JOBS=5 SIGNOFF_LANES=late-bin``: the
layouts that the late-hit bin needs (release 1.0's frozen and ECO'd layouts
and the late-bin ECO), release 1.0's checksum and constraint comparisons,
then release 1.2's lane alone, with both sign-offs under the release bars
(``signoff/pending`` holds no row of it), its own checks and its hand-off.
Release 1.0's and 1.1's sign-offs and the grade's layouts are not part of
it; a whole ``make signoff`` of all four lanes did not run in this session.

Release run, commit 7423d27
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a fresh clone of commit 7423d27 with an empty build folder, the run took
1 hour 35 minutes and ended with exit 0; 35 of 35 steps passed. Release 1.0's
four layouts kept their checksums and its written constraints equal commit
247e7a6's. The late-bin layouts have the DEF checksums 87c689713538
(quadrant) and 9c9058ec7c99 (top), as in the working build. Both sign-offs
ended SIGNOFF PASS with ``--release``: the quadrant with 31 checks, the top
with 32, its record check among them (18 of 18 figures within 2% of
``runs/signoff.csv``). The hand-off holds 32 files, and its constraint files
equal commit 247e7a6's. ``.ci/run`` passed in another clean clone of the same
commit in 20.9 minutes while this run went on.

.. code-block:: text

   synthesis                      PASS     12s  (detail left out: the synthesis tool's note on its netlist)
   quadrant-layout                PASS     96s  make[1]: Nothing to be done for 'quadrant-views'.
   top-layout                     PASS    100s    > build/tdca/logs/final_picture.log 2>&1
   eco-layout                     PASS    233s    || { tail -n 20 build/eco/tdca/logs/gds.log; rm -f build/eco/tdca/final.gds; echo "eco tdca: gds failed
   late-bin-layout                PASS    233s    || { tail -n 20 build/late_bin/tdca/logs/gds.log; rm -f build/late_bin/tdca/final.gds; echo "late bin t
   release-1.0-layouts            PASS      2s  release_layouts: PASS, release 1.0's layouts are unchanged
   release-1.0-constraints        PASS      3s  compare_sdc: PASS 6 files equal those of commit 247e7a6
   signoff-quadrant-late-bin      PASS   1249s  SIGNOFF PASS quadrant_late_bin: 31 passed; not applicable: rebuilt, levels, faults
   signoff-tdca-late-bin          PASS   1840s  SIGNOFF PASS tdca_late_bin: 32 passed; not applicable: rebuilt, faults
   banned-cells-quadrant-late-bin PASS      6s  check_banned: PASS, quadrant: no banned cell
   banned-cells-tdca-late-bin     PASS      8s  check_banned: PASS, tdca: no banned cell
   changes-quadrant-late-bin      PASS      4s  check_eco_changes: PASS, quadrant: changes 0.08% of 27664 standard cells, no base cell moved, 370 spares
   changes-tdca-late-bin          PASS     15s  check_eco_changes: PASS, tdca: changes 0.00% of 12815 standard cells, no base cell moved, 514 spares apar
   spares-quadrant-late-bin       PASS      7s  check_spares: PASS, quadrant: 370 spares in 42 groups, one prefix spare_, none banned, every site within
   spares-tdca-late-bin           PASS     11s  check_spares: PASS, tdca: 514 spares in 98 groups, one prefix spare_, none banned, every site within 197.
   equiv-routed-late-bin          PASS     96s  late-bin equiv: PASS, routed quadrant equal to the late-bin RTL in 93 s
   equiv-base-late-bin            PASS     11s  late_bin_points: PASS, the base differs from the late-bin RTL at 17 points, every one in the late-bin log
   equiv-routed-case-late-bin     PASS     96s  late-bin equiv: FAIL, routed quadrant
   gate-bench-tdca-late-bin       PASS     77s  gate_bench: PASS every one of 12 runs
   find-nets-case-late-bin        PASS      3s  find_nets: FAIL, lane 0: no net and no OR of two nets in the cone carries the sign
   window-cases-late-bin          PASS      1s  compare_cases: PASS, 10 files equal to the generator's
   scan-shift-late-bin            PASS     20s  scan shift: passed, 8 chains, lengths 2252, 2257, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x-late-bin               PASS      2s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all
   edge-paths-quadrant-late-bin   PASS     32s  edge_paths: PASS
   edge-paths-top-late-bin        PASS    155s  edge_paths: PASS
   flat-timing-late-bin           PASS   1253s  flat_timing: PASS
   flat-timing-case-late-bin      PASS     95s  stripped SPEF: 2 passed, 0 failed
   hold-buffers-quadrant-late-bin PASS     13s  hold_buffers: PASS
   hold-buffers-tdca-late-bin     PASS      3s  hold_buffers: PASS
   floorplan-quadrant-late-bin    PASS      4s  check: floorplan check passed
   channels-top-late-bin          PASS      3s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant-late-bin PASS      9s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.110 of the limit on
   current-density-tdca-late-bin  PASS      9s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.262 of the limit on VDD Me
   handoff-late-bin               PASS      5s  handoff: PASS, 32 files in build/late_bin/handoff
   late-bin-handoff-sdc           PASS      1s  compare_sdc: PASS 6 files equal those of commit 247e7a6

Some detail columns show the last line of a step's log, which for the layout
steps is a command line. Those steps passed by their exit status, and the
case steps (``equiv-routed-case``, ``find-nets-case``) by refusing their bad
input, whose FAIL line they show.

First run, commit d22d790
~~~~~~~~~~~~~~~~~~~~~~~~~

In a fresh clone of commit d22d790 with an empty build folder, the run took
1 hour 25 minutes and ended with exit 2: 34 of 35 steps passed. The top's
sign-off failed only its record, on power (130.59 mW measured, 17.396
recorded by a run that had not counted the quadrants; runs/late_bin.rst,
section "Sign-off"). Release 1.0's four layouts kept their checksums, and
the late-bin layouts had the DEF checksums 87c689713538 and 9c9058ec7c99,
as in the working build.

.. code-block:: text

   synthesis                      PASS     10s  (detail left out: the synthesis tool's note on its netlist)
   quadrant-layout                PASS     64s  make[1]: Nothing to be done for 'quadrant-views'.
   top-layout                     PASS     67s    > build/tdca/logs/final_picture.log 2>&1
   eco-layout                     PASS    169s    || { tail -n 20 build/eco/tdca/logs/gds.log; rm -f build/eco/tdca/final.gds; echo "eco tdca: gds failed
   late-bin-layout                PASS    245s    || { tail -n 20 build/late_bin/tdca/logs/gds.log; rm -f build/late_bin/tdca/final.gds; echo "late bin t
   release-1.0-layouts            PASS      1s  release_layouts: PASS, release 1.0's layouts are unchanged
   release-1.0-constraints        PASS      3s  compare_sdc: PASS 6 files equal those of commit 247e7a6
   signoff-quadrant-late-bin      PASS   1112s  SIGNOFF PASS quadrant_late_bin: 31 passed; not applicable: rebuilt, levels, faults
   signoff-tdca-late-bin          FAIL   1790s  SIGNOFF FAIL tdca_late_bin (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
   banned-cells-quadrant-late-bin PASS      6s  check_banned: PASS, quadrant: no banned cell
   banned-cells-tdca-late-bin     PASS      8s  check_banned: PASS, tdca: no banned cell
   changes-quadrant-late-bin      PASS      5s  check_eco_changes: PASS, quadrant: changes 0.08% of 27664 standard cells, no base cell moved, 370 spares
   changes-tdca-late-bin          PASS     15s  check_eco_changes: PASS, tdca: changes 0.00% of 12815 standard cells, no base cell moved, 514 spares apar
   spares-quadrant-late-bin       PASS      8s  check_spares: PASS, quadrant: 370 spares in 42 groups, one prefix spare_, none banned, every site within
   spares-tdca-late-bin           PASS     13s  check_spares: PASS, tdca: 514 spares in 98 groups, one prefix spare_, none banned, every site within 197.
   equiv-routed-late-bin          PASS     84s  late-bin equiv: PASS, routed quadrant equal to the late-bin RTL in 81 s
   equiv-base-late-bin            PASS     11s  late_bin_points: PASS, the base differs from the late-bin RTL at 17 points, every one in the late-bin log
   equiv-routed-case-late-bin     PASS     79s  late-bin equiv: FAIL, routed quadrant
   gate-bench-tdca-late-bin       PASS     59s  gate_bench: PASS every one of 12 runs
   find-nets-case-late-bin        PASS      4s  find_nets: FAIL, lane 0: no net and no OR of two nets in the cone carries the sign
   window-cases-late-bin          PASS      2s  compare_cases: PASS, 10 files equal to the generator's
   scan-shift-late-bin            PASS     22s  scan shift: passed, 8 chains, lengths 2252, 2257, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x-late-bin               PASS      3s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all
   edge-paths-quadrant-late-bin   PASS     41s  edge_paths: PASS
   edge-paths-top-late-bin        PASS    141s  edge_paths: PASS
   flat-timing-late-bin           PASS    949s  flat_timing: PASS
   flat-timing-case-late-bin      PASS    119s  stripped SPEF: 2 passed, 0 failed
   hold-buffers-quadrant-late-bin PASS     18s  hold_buffers: PASS
   hold-buffers-tdca-late-bin     PASS      5s  hold_buffers: PASS
   floorplan-quadrant-late-bin    PASS     10s  check: floorplan check passed
   channels-top-late-bin          PASS      3s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant-late-bin PASS     11s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.110 of the limit on
   current-density-tdca-late-bin  PASS     13s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.262 of the limit on VDD Me
   handoff-late-bin               PASS     10s  handoff: PASS, 32 files in build/late_bin/handoff
   late-bin-handoff-sdc           PASS      1s  compare_sdc: PASS 6 files equal those of commit 247e7a6

Release 1.1, commit c302596
---------------------------

``make signoff SIGNOFF_JOBS=5`` ran in a fresh clone of commit c302596 with an
empty build folder. It synthesized and laid out release 1.0's frozen build,
applied the kit update by ECO, built the 110 MHz grade, compared release
1.0's four DEF checksums and its written constraints with commit 247e7a6's,
and then ran three lanes side by side: release 1.0's frozen build, its ECO
and the grade, each with its sign-offs and the project's own checks. Every
sign-off ran with ``--release``, the grade's too, since ``signoff/pending``
holds no row of it. Both hand-offs were built at the end, and release 1.0's
hand-off constraints were compared with commit 247e7a6's. The whole run took
1 hour 40 minutes and ended with exit 0; 56 of 56 steps passed.

.. code-block:: text

   synthesis                      PASS     13s  (detail left out: the synthesis tool's note on its netlist)
   quadrant-layout                PASS     85s  make[1]: Nothing to be done for 'quadrant-views'.
   top-layout                     PASS     74s    > build/tdca/logs/final_picture.log 2>&1
   eco-layout                     PASS    172s    || { tail -n 20 build/eco/tdca/logs/gds.log; rm -f build/eco/tdca/final.gds; echo "eco tdca: gds failed
   grade-110-layout               PASS    244s  scale_parasitics: PASS
   release-1.0-layouts            PASS      2s  release_layouts: PASS, release 1.0's layouts are unchanged
   release-1.0-constraints        PASS      2s  compare_sdc: PASS 6 files equal those of commit 247e7a6
   signoff-quadrant-110           PASS   1611s  SIGNOFF PASS quadrant_110: 31 passed; not applicable: rebuilt, levels, faults
   signoff-quadrant-eco           PASS   1630s  SIGNOFF PASS quadrant_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff-quadrant               PASS   1681s  SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-tdca-110               PASS   1923s  SIGNOFF PASS tdca_110: 32 passed; not applicable: rebuilt, faults
   banned-cells-quadrant-110      PASS      4s  check_banned: PASS, quadrant: no banned cell
   banned-cells-tdca-110          PASS      6s  check_banned: PASS, tdca: no banned cell
   signoff-tdca                   PASS   1931s  SIGNOFF PASS tdca: 31 passed; not applicable: frozen, rebuilt, faults
   gate-bench-tdca-110            PASS     97s  gate_bench: PASS every one of 12 runs
   scan-shift                     PASS     29s  scan shift: passed, 8 chains, lengths 2252, 2253, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x                        PASS      4s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all 
   scan-shift-110                 PASS     36s  scan shift: passed, 8 chains, lengths 2252, 2253, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x-110                    PASS      2s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all 
   edge-paths-quadrant            PASS     55s  edge_paths: PASS
   edge-paths-quadrant-110        PASS     48s  edge_paths: PASS
   signoff-tdca-eco               PASS   2200s  SIGNOFF PASS tdca_eco: 32 passed; not applicable: rebuilt, faults
   banned-cells-quadrant          PASS      3s  check_banned: PASS, quadrant: no banned cell
   banned-cells-tdca              PASS      4s  check_banned: PASS, tdca: no banned cell
   eco-changes-quadrant           PASS      3s  check_eco_changes: PASS, quadrant: changes 1.41% of 27655 standard cells, macros in place
   eco-changes-tdca               PASS      9s  check_eco_changes: PASS, tdca: changes 3.38% of 12731 standard cells, macros in place
   scan-shift-eco                 PASS     26s  scan shift: passed, 8 chains, lengths 2252, 2253, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x-eco                    PASS      2s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all 
   edge-paths-top                 PASS    184s  edge_paths: PASS
   edge-paths-top-110             PASS    180s  edge_paths: PASS
   edge-paths-quadrant-eco        PASS     48s  edge_paths: PASS
   edge-paths-top-eco             PASS    239s  edge_paths: PASS
   flat-timing                    PASS   1184s  flat_timing: PASS
   hold-buffers-quadrant          PASS     22s  hold_buffers: PASS
   hold-buffers-tdca              PASS      4s  hold_buffers: PASS
   floorplan-quadrant             PASS      3s  check: floorplan check passed
   channels-top                   PASS      1s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant       PASS     11s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.105 of the limit on VD
   flat-timing-110                PASS   1208s  flat_timing: PASS
   current-density-tdca           PASS     14s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.234 of the limit on VDD Me
   hold-buffers-quadrant-110      PASS     20s  hold_buffers: PASS
   hold-buffers-tdca-110          PASS      4s  hold_buffers: PASS
   floorplan-quadrant-110         PASS      4s  check: floorplan check passed
   channels-top-110               PASS      1s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant-110   PASS     14s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.105 of the limit on VD
   current-density-tdca-110       PASS     12s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.247 of the limit on VDD Me
   flat-timing-eco                PASS   1222s  flat_timing: PASS
   hold-buffers-quadrant-eco      PASS     22s  hold_buffers: PASS
   hold-buffers-tdca-eco          PASS      4s  hold_buffers: PASS
   floorplan-quadrant-eco         PASS      7s  check: floorplan check passed
   channels-top-eco               PASS      4s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant-eco   PASS     14s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.110 of the limit on VS
   current-density-tdca-eco       PASS     19s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.257 of the limit on VDD Me
   handoff                        PASS      4s  handoff: PASS, 30 files in build/handoff
   release-1.0-handoff-sdc        PASS      1s  compare_sdc: PASS 6 files equal those of commit 247e7a6
   handoff-110                    PASS      3s  handoff: PASS, 30 files in build/grade_110/handoff

The first release run, of commit e47c8fa, was stopped after the quadrants'
sign-offs: release 1.0's quadrant and ECO'd quadrant failed their record,
23 timing exceptions counted against 15 recorded, because release 1.0's
self-test constraints then sourced the functional template. Commit c302596
makes every build's self-test file source its written functional file, and
release 1.0's sign-off again counts 15. The grade's quadrant had passed with
the release bars in that run too.

Release 1.0, commit b45d40c
---------------------------

``make signoff SIGNOFF_JOBS=6`` ran in a fresh clone of commit b45d40c with an
empty build folder. It synthesized both levels, laid out the frozen quadrant
and top, applied the kit update by ECO to both (``make eco``), and then ran two
lanes side by side: the frozen build's sign-off and checks, and the ECO's. Every
sign-off ran with ``--release``, so it compared its figures with
``runs/signoff.csv`` and allowed nothing open. The hand-off views were built
from the ECO'd layouts at the end. The whole run took 1 hour 48 minutes. The
layouts have the same DEF checksums as those of the runs that wrote the ECO's
record, so the record check found every figure again at all four
configurations.

.. code-block:: text

   synthesis                      PASS     13s  (detail left out: the synthesis tool's note on its netlist)
   quadrant-layout                PASS     91s  make[1]: Nothing to be done for 'quadrant-views'.
   top-layout                     PASS     99s    > build/tdca/logs/final_picture.log 2>&1
   eco-layout                     PASS    234s    || { tail -n 20 build/eco/tdca/logs/gds.log; rm -f build/eco/tdca/final.gds; echo "eco tdca: gds failed
   signoff-quadrant               PASS   1864s  SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-quadrant-eco           PASS   2003s  SIGNOFF PASS quadrant_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff-tdca                   PASS   2223s  SIGNOFF PASS tdca: 31 passed; not applicable: frozen, rebuilt, faults
   scan-shift                     PASS    155s  scan shift: passed, 8 chains, lengths 2252, 2253, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x                        PASS      5s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all
   signoff-tdca-eco               PASS   2252s  SIGNOFF PASS tdca_eco: 32 passed; not applicable: rebuilt, faults
   banned-cells-quadrant          PASS      4s  check_banned: PASS, quadrant: no banned cell
   banned-cells-tdca              PASS      8s  check_banned: PASS, tdca: no banned cell
   eco-changes-quadrant           PASS      4s  check_eco_changes: PASS, quadrant: changes 1.41% of 27655 standard cells, macros in place
   eco-changes-tdca               PASS     14s  check_eco_changes: PASS, tdca: changes 3.38% of 12731 standard cells, macros in place
   edge-paths-quadrant            PASS     67s  edge_paths: PASS
   scan-shift-eco                 PASS     35s  scan shift: passed, 8 chains, lengths 2252, 2253, 2257, 2252, 2253, 2257, 2462, 2466
   reset-x-eco                    PASS      3s  reset x: passed on the netlist: 626 samples of cmd_ready, readout_valid, tdc_edge and intensity_out, all
   edge-paths-quadrant-eco        PASS     55s  edge_paths: PASS
   edge-paths-top                 PASS    272s  edge_paths: PASS
   edge-paths-top-eco             PASS    281s  edge_paths: PASS
   flat-timing                    PASS   1017s  flat_timing: PASS
   hold-buffers-quadrant          PASS     18s  hold_buffers: PASS
   hold-buffers-tdca              PASS      3s  hold_buffers: PASS
   floorplan-quadrant             PASS      3s  check: floorplan check passed
   channels-top                   PASS      1s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant       PASS      9s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.105 of the limit on VD
   current-density-tdca           PASS     12s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.234 of the limit on VDD Me
   flat-timing-eco                PASS    995s  flat_timing: PASS
   hold-buffers-quadrant-eco      PASS     17s  hold_buffers: PASS
   hold-buffers-tdca-eco          PASS      3s  hold_buffers: PASS
   floorplan-quadrant-eco         PASS      6s  check: floorplan check passed
   channels-top-eco               PASS      2s  channels: 3 of 3 channels within 40.00 um
   current-density-quadrant-eco   PASS      8s  current_density: quadrant PASS: every segment and via within the DC limit, worst 0.110 of the limit on VS
   current-density-tdca-eco       PASS     11s  current_density: tdca PASS: every segment and via within the DC limit, worst 0.257 of the limit on VDD Me
   handoff                        PASS      3s  handoff: PASS, 30 files in build/handoff

Some detail columns show the last line of a step's log, which for the layout
steps is a command line. Those steps passed by their exit status.

Flat timing across the hierarchy, worst slack in ns, frozen and ECO:

=======  ====================  ====================  ====================
Corner   func setup, hold      shift setup, hold     bist setup, hold
=======  ====================  ====================  ====================
slow     +1.063, +0.044        +1.194, +0.044        +1.063, +0.044
         +0.606, +0.183        +1.021, +0.184        +0.606, +0.183
typ      +2.170, +0.119        +2.170, +0.119        +2.170, +0.119
         +2.060, +0.130        +2.060, +0.130        +2.060, +0.130
fast     +2.704, +0.027        +2.704, +0.027        +2.704, +0.027
         +2.635, +0.040        +2.635, +0.040        +2.635, +0.040
=======  ====================  ====================  ====================

The ECO's own checks, against the frozen build's:

==============================  =========================  =========================
Check                           Frozen                     ECO
==============================  =========================  =========================
edge paths, quadrant, slow      2.131 ns, 283 ps           2.269 ns, 379 ps
edge paths, flat, slow          2.506 ns, 288 ps           2.679 ns, 397 ps
hold buffers                    0.40%, 2.13%               0.40%, 2.15%
macro clock lead, slow          0.656 to 0.697 ns          0.697 to 0.745 ns
current density, worst share    0.105, 0.234               0.110, 0.257
utilization, quadrant           50.2% placed               53.2% routed
channels                        3 of 3 within 40 um        3 of 3 within 40 um
scan chains shifted             8, 2,252 to 2,466 flops    8, 2,252 to 2,466 flops
banned cells                    6,149                      0
changes beyond replacements                                1.41%, 3.38%
==============================  =========================  =========================

The edge paths of the ECO are held to the budget after the update (4.0 ns and
600 ps flat, 3.4 ns and 520 ps in a quadrant), those of the frozen build to
the budget at freeze. The floorplan check reads the ECO's routed DEF, because
an ECO has no placed stage, and the frozen build's placed DEF. The reset check
ran on the synthesized netlists for the frozen build and on sign-off's routed
netlists for the ECO. Not run: the kit's extra DRC rules (left out, as a
release does above 10,000 cells), density rules and metal fill.

Release bars on the frozen build, commit 27a08b3
-------------------------------------------------

Commit 27a08b3 takes the specification's outline goals into both limits
files: a die area of at most 2,040,000 um2 for the quadrant and 10,100,000 um2
for the top. ``signoff run signoff/NAME.toml --release`` then ran at both
levels on the frozen layouts, which ``make`` had rebuilt on a new machine from
that commit with DEF checksums equal to those of the last rebuild. A first
attempt with ``--release --record`` stopped at once, because a release compares
its figures with the record and may not write it
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). The runs without ``--record`` found nothing open:

.. code-block:: text

   SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdca: 31 passed; not applicable: frozen, rebuilt, faults

The goals check now applies to the quadrant too. The die areas are
2,032,966 um2 and 10,093,158 um2. The ``record`` check found every recorded
figure again (18 of 18 items at each level), so the committed record
still holds and was not written again. Without the quadrant's extra bench,
which a release does not count, the quadrant's mutants are 28 of 30 (93%) and
18 of 20 in control logic (90%), above the bars of 85% and 70%. Coverage is
98.98% of lines and 98.08% of branches at the quadrant, and 98.67% and 98.10%
at the top.

After the release, whole runs with ``--record`` of both frozen levels ran at
commit 2e367d3, beside CI. The quadrant's ended SIGNOFF PASS (29 passed, the
record not compared) and wrote figures equal to the committed ones, so
``runs/signoff.csv`` did not change. The top's run was stopped after 1 hour
53 minutes: its two KLayout DRC processes had written no log line in 95
minutes, where the DRC of the release run took 11. The 25 checks that had
ended by then passed, and DRC, LVS, goals, levels and the record had not
ended. The top's record was therefore not written again. It stands
as committed, and the release run's record check found all 18 of its figures.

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
