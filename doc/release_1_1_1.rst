Release 1.1.1: stream fixes of the 110 MHz grade
================================================

Release 1.1.1 gives the 110 MHz grade the four mends at the ports that
release 1.4 made at 100 MHz, and lays the grade's top out again around
release 1.1's quadrant, which stays as it is:

==========================================  =======================================  =============================
Case                                        Release 1.1.1                            Release 1.1
==========================================  =======================================  =============================
START or CLEAR in the cycle after a BIST    taken, unless that BIST starts           refused
header
START 2 to 8 cycles after a STOP of the     taken                                    refused
same quadrant
status frame cut by a ``clk_fmt`` reset     sent again whole, each flag once         lost with its flags once its
                                                                                     words were in the FIFO
READOUT whose last words are in the FIFO    flagged (status 0 bit 34)                not flagged
at a ``clk_fmt`` reset
==========================================  =======================================  =============================

A second STATUS now waits until the frame ahead of it has moved on the
stream, as in release 1.4. The grade keeps everything else of release 1.1:
no late-hit bin, ``DEAD_TIME`` resetting to 4, and status word 0 [55:48]
reading 0. The `interface specification <interface.html>`__ gives the rules,
and the specification's section "Stream fixes of the 110 MHz grade (release
1.1.1)" the build.

The frozen RTL, testbench and model are not changed. The changes are two
patches in ``eco/grade_stream_fixes/``, applied to a copy in
``build/grade_110/stream_fixes/src/``. The grade's top has no spare cells for
the 96 new registers, so it is synthesized and laid out again by the grade's
own top flow at 9.09 ns, with its pins and pin order. The quadrant is release
1.1's layout, GDS and views, so its masks are kept.

The bench takes release 1.4's tests into the same four runs, and its
``high_lines`` run reads all four quadrants' histograms, where the frozen bench
reads one drawn at random, so that a code lost in a converter's queue of any
quadrant shows there. Sign-off's top mutant 100, such a loss in quadrant 2,
is caught by it.

Release run
-----------

In a fresh clone of commit 7199f7f with an empty build folder, ``make signoff
SIGNOFF_JOBS=4`` ran the lanes of releases 1.4 and 1.1.1 side by side in 57
minutes and ended with exit 0: all 61 steps passed. ``quadrant_110`` ended
SIGNOFF PASS with ``--release`` (30 checks) and ``tdca_110_stream_fixes`` too
(31 checks, frozen among them); sign-off found no lock to compare in this
clone. Release 1.1's quadrant and top kept their DEF checksums (0fbb8fcd8f8d,
735e5b0cb8f6), the new top has DEF sha256 04ee4ee6c2d7, and the hand-off's six
SDC files equal those of commit c302596 and its pin orders release 1.1's. The
run is recorded in "Rebuild from a clean checkout", section "Release 1.1.1";
the sign-off excerpts are ``runs/signoff_quadrant_110_stream_fixes.txt`` and
``runs/signoff_top_110_stream_fixes.txt``. ``.ci/run`` passed in a clean clone
of the same commit in 14.0 minutes.

.. image:: ../runs/grade_stream_fixes_top.png
   :width: 100%

Release 1.1.1's routed top (DEF sha256 04ee4ee6c2d7), drawn by ``make
top-routed-picture`` at commit 7199f7f. The quadrant is release 1.1's.

Targets and results
-------------------

The figures are those of the release run unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 20 28 32 20

   * - Target
     - Specification
     - Measured
     - Run
   * - The four faults
     - each mended, and each test failing on release 1.1's RTL
     - all four tests fail on release 1.1's RTL at 9.09 and 10 ns and pass
       on release 1.1.1's; the READOUT held back during a flush caught on
       the grade's RTL
     - own old-RTL check, flush-race case, sign-off bench
   * - Quadrant kept
     - release 1.1's layout
     - DEF sha256 0fbb8fcd8f8d, as release 1.1's
     - own checksum comparison
   * - Pins
     - release 1.1's outline, pins and pin order
     - kept; every pin-order file equal to release 1.1's top
     - sign-off frozen, own pin-order comparison
   * - clk_core, quadrant, every mode
     - 110 MHz, setup at slow, hold at every corner
     - setup +0.562 ns, hold +0.110 ns
     - sign-off quadrant_110
   * - clk_core and clk_fmt, top, every mode
     - 110 MHz and 80 MHz
     - setup +0.655 ns, hold +0.063 ns
     - sign-off tdca_110_stream_fixes
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +0.562 ns at slow, hold +0.062 ns at fast
     - own flat timing
   * - Edge path, flat
     - 4.0 ns and 600 ps
     - 2.791 ns and 421 ps at slow
     - own edge paths
   * - Scan
     - 8 chains, shifting at 25 MHz
     - 8 chains of 2,266 to 2,473 flops shift and compare; shift mode met
     - own scan shift, sign-off slack
   * - Equivalence
     - routed levels equal to the patched RTL
     - equal at both levels
     - sign-off equiv and rtl
   * - Coverage and mutants
     - the release bars
     - top 98.8% lines, 98.3% branches, mutants 96.7% and 100% in
       control; quadrant 99.0%, 98.1%, 93.3% and 90.0%
     - sign-off coverage and mutants
   * - Static IR drop
     - 2.0% quadrant, 1.0% top
     - 0.07%, 0.16%
     - sign-off ir
   * - Current density
     - within the DC limits
     - worst 0.105 (quadrant), 0.282 (top) of the limit
     - own current density
   * - Hold buffers
     - under 10% of cell area
     - 0.54% (quadrant), 1.63% (top)
     - own hold buffers
   * - Channels
     - 40 um at most
     - 39.84 um
     - own channel check
   * - Constraints
     - release 1.1's hand-off files
     - the six SDC files equal those of commit c302596
     - own constraint comparison
   * - Sustained hits per quadrant
     - 1,990 per 1,000 cycles
     - 2,000
     - sign-off bench
   * - Reset
     - four-state reset check passes
     - passed, 626 samples, none unknown
     - own reset check
   * - Gate-level runs
     - every bench run on the final netlists
     - sign-off 24 of 24 at each level, own four-state top runs 12 of 12
     - sign-off gatesim, own gate bench
   * - Banned cells
     - none
     - none at either level
     - own banned-cell check

Building release 1.1.1
----------------------

===============================================================  ==============================================================
Command                                                          What it does
===============================================================  ==============================================================
``make signoff``                                                 releases 1.4 and 1.1.1: the layouts they need, the checksums of
                                                                 the earlier layouts, the four sign-offs, the project's checks
                                                                 and both hand-offs
``make signoff SIGNOFF_LANES=grade-stream-fixes``                release 1.1.1 alone
``make grade-stream-fixes-sources grade-stream-fixes-synth``     the patched copy and the top's synthesis into
                                                                 ``build/grade_110/stream_fixes/``
``make grade-stream-fixes``                                      the new top, its GDS, views and picture (after ``make GRADE=110
                                                                 synth quadrant-final quadrant-views``)
``make grade-stream-fixes-bench-old-rtl``                        the test of each fault on release 1.1's RTL at 9.09 and 10 ns,
                                                                 which must fail, and ``grade-stream-fixes-bench-old-rtl-case``
                                                                 its bad input
``make grade-stream-fixes-flush-race-case``                      the ``fmt_reset`` run on the grade's RTL with a READOUT that
                                                                 waits for the end of a flush, which must fail
``make handoff-grade-stream-fixes``                              the hand-off into ``build/grade_110/stream_fixes/handoff/``
===============================================================  ==============================================================

Release 1.1's lane (``grade``) stays in the tree, outside the default build
and CI, and ``make signoff`` ran it whole at commit 6239ad5. Release 1.1.1's
build rebuilds release 1.1's quadrant and top and compares their DEF
checksums; the top is the frozen start of the new top's sign-off.

Open points
-----------

* The top's scan chains differ from release 1.1's, so its test patterns must
  be generated again.
* The top's clock insertion delays are 0.04 to 0.46 ns later than release
  1.1's; the chip's trees must be balanced again with them.
* The bench carries release 1.4's tests and their weaknesses: the twelve runs
  took 35 s in all by sign-off's count in the release run and 42 s in an
  earlier run, about sign-off's guide of 40 s; the check that a status frame that moved whole
  is not sent again catches its mutant only at some phases of the two clocks;
  a ``rst_fmt_n`` on the edge where a status frame's last word moves is left
  free and can't be simulated.
* Top mutant 27 (the intensity pipe, unchanged) survives as in earlier
  releases; its proof ran on release 1.0's top, not on this one. The
  quadrant's survivors 3, 30, 94 and 99 are release 1.1's; 30 is caught by
  the quadrant's own bench, which sign-off counts only outside a release.
* The grade's top RTL was compared with release 1.4's by a diff of the two
  patched copies in the release run's build, which differ in the
  ``REVISION`` lines alone; no check of the project repeats that comparison.
* In a clean clone sign-off finds no lock to compare; the record run in the
  working checkout compared it.
