Release 1.1: 110 MHz speed grade
================================

Release 1.1 adds the 110 MHz grade to release 1.0, which stays as it was.
The grade runs ``clk_core`` at 110 MHz (period 9.09 ns) for a sensor variant
with 10% more hits per second. It is built natively from the frozen RTL on the
kit's late release, with none of its eight banned cells and with Metal2 to
Metal5 capacitance 12% over the kit in the flow's and sign-off's extraction.
It keeps release 1.0's outline and pins, so that the chip takes it in place
of release 1.0. ``make GRADE=110 ...`` builds it into ``build/grade_110``
from the same scripts and SDC files, with the grade's values filled in. The
plan is in the specification, section "110 MHz grade", and the runs are
recorded in "110 MHz grade".

.. image:: ../runs/grade_110_top_routed.png
   :width: 100%

The grade's routed top, drawn by ``make top-routed-picture`` in a clean
checkout of commit e70a262, from the layout that the flow of commit ffb7caf
builds. It has release 1.0's outline, pins and pin order, so it looks the
same from outside. The trees and the top's cells differ.

Release run
-----------

Release 1.1 is commit c302596. Release 1.0's four layouts keep their DEF
checksums, and its sign-off and hand-off read constraint files equal to
commit 247e7a6's (``make release-layouts-check``, ``make sdc-release-check``,
``make handoff-sdc-check``). ``make signoff SIGNOFF_JOBS=5`` in a clean clone
of commit c302596 rebuilt release 1.0's frozen build and ECO and the 110 MHz
grade from the RTL to GDS, found release 1.0's layouts and constraints
unchanged, ran all six sign-off configurations with the release bars and
every project check on the three builds, and built both hand-offs (30 files
each). All 56 steps passed in 1 hour 40 minutes.

=================  ============  ======
Configuration      Verdict       Checks
=================  ============  ======
``quadrant``       SIGNOFF PASS  30
``tdca``           SIGNOFF PASS  31
``quadrant_eco``   SIGNOFF PASS  31
``tdca_eco``       SIGNOFF PASS  32
``quadrant_110``   SIGNOFF PASS  31
``tdca_110``       SIGNOFF PASS  32
=================  ============  ======

The run is recorded in "Rebuild from a clean checkout", section "Release 1.1,
commit c302596". A first release run of commit e47c8fa was stopped when
release 1.0's quadrants failed their record on the count of timing
exceptions, which commit c302596 mended. ``.ci/run`` passed for commit
c302596 in 19.6 minutes.

Sign-off of the grade
---------------------

Both levels end SIGNOFF PASS under the release bars in the release 1.1 run
(quadrant 31 checks, top 32), after whole runs with ``--record`` on the flow
of commit ffb7caf, and every project check passes on its layouts. The
sign-off excerpts are ``runs/signoff_quadrant_110.txt`` and
``runs/signoff_top_110.txt``. ``signoff/pending`` is empty. Closing the grade
took an antenna stage after routing, removal of logic that placement repair
left driving nothing, drive-8 buffers on the top tree's long wires and a
second slew and capacitance repair after the top's hold repair, all settings
of the grade alone. Its plan was reviewed, and the seven faults found are in
the design review with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Target
     - Grade
     - Measured
     - Run
   * - clk_core, quadrant, every mode
     - 110 MHz (9.09 ns, 0.273 ns uncertainty) at slow and fast
     - setup +0.562 ns, hold +0.111 ns
     - sign-off quadrant_110, commit 224b1c8 (its layout is unchanged at
       ffb7caf)
   * - clk_core and clk_fmt, top, every mode
     - 110 MHz and 80 MHz
     - setup +0.726 ns, hold +0.055 ns
     - sign-off tdca_110, commit ffb7caf
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +0.562 ns at slow, hold +0.055 ns at fast
     - own flat timing
   * - Edge path, quadrant
     - 3.4 ns and 520 ps
     - 2.377 ns and 412 ps at slow
     - own edge paths
   * - Edge path, flat
     - 4.0 ns and 600 ps
     - 2.786 ns and 411 ps at slow
     - own edge paths
   * - Port budgets
     - TDC codes 4.5 ns, commands 5.0 ns, readout 5.6 ns, intensity 4.4 ns
     - met in every mode
     - sign-off tdca_110
   * - Banned cells
     - none at either level
     - none
     - own banned-cell check
   * - Outline and pins
     - release 1.0's die, core, pins and pin order
     - unchanged at both levels
     - sign-off frozen
   * - Channels
     - 40 um at most
     - 39.84 um
     - own channel check
   * - Static IR drop
     - 2.0% quadrant, 1.0% top
     - 0.070%, 0.148%
     - sign-off ir
   * - Current density
     - within the DC limits
     - worst 0.105 (quadrant), 0.247 (top)
     - own current density
   * - Hold buffers
     - under 10% of cell area
     - 0.54% (quadrant), 1.68% (top)
     - own hold buffers
   * - Sustained hits per quadrant
     - 1,990 per 1,000 cycles or more
     - 2,000
     - sign-off bench
   * - Scan
     - 8 chains shifting at 25 MHz
     - 8 chains of 2,252 to 2,466 flops shift and compare
     - own scan shift
   * - Reset
     - four-state reset check passes
     - passed, 626 samples, none unknown
     - own reset check
   * - Gate-level runs, top
     - every bench run on the final netlist
     - sign-off 24 of 24, own four-state run 12 of 12
     - sign-off tdca_110, own gate bench

Building the grade
------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - What it does
   * - ``make GRADE=110 synth quadrant-final quadrant-views top-final top-views``
     - the grade's netlists, layouts and views in ``build/grade_110``
   * - ``make GRADE=110 handoff``
     - the grade's hand-off views into ``build/grade_110/handoff/``
   * - ``make release-layouts-check sdc-release-check handoff-sdc-check``
     - release 1.0's DEF checksums, written constraints and hand-off constraints against commit 247e7a6

Gate-level runs from an unknown start
-------------------------------------

Sign-off's gate-level runs start the top from three fixed random states.
From some other states the top's reset synchronizer begins at its asserted
level, the quadrants, simulated as RTL, see no falling reset edge, and their
offset registers behind closed clock gates are never reset, so counts land
in wrong bins. This was seen on the grade's first top (start 2) and, by
running the release's own binaries, on release 1.0's frozen top (start 6)
and ECO'd top (starts 8 and 9). Silicon resets these registers by level.

``make gate-bench-tdca`` runs every bench run on the top's final netlist
from an unknown start in four states. It passes on the grade and on release
1.2's top (12 of 12 runs each). ``make signoff`` also runs it on release
1.0's ECO'd top once every lane has ended. That step has not run since it
was added, because no whole ``make signoff`` has run since. This remains
open.
