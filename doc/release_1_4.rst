Release 1.4: stream fixes
=========================

Release 1.4 mends four faults at the block's ports and lays the top out
again, around release 1.3's quadrant, which stays as it is:

==========================================  =======================================  =============================
Case                                        Release 1.4                              Releases 1.0 to 1.3
==========================================  =======================================  =============================
START or CLEAR in the cycle after a BIST    taken, unless that BIST starts           refused
header
START 2 to 8 cycles after a STOP of the     taken                                    refused
same quadrant
status frame cut by a ``clk_fmt`` reset     sent again whole, each flag once         lost with its flags once its
                                                                                     words were in the FIFO
READOUT whose last words are in the FIFO    flagged (status 0 bit 34)                not flagged
at a ``clk_fmt`` reset
status word 0 ``REVISION`` [55:48]          0x14                                     0x13, 0 before 1.3
==========================================  =======================================  =============================

A second STATUS now waits until the frame ahead of it has moved on the
stream, 16 to 17 ``clk_core`` cycles longer than before with the stream free.
Every other behaviour at the ports is release 1.3's. The `interface
specification <interface.html>`__ gives the rules, and the specification's
section "Stream fixes (release 1.4)" the changed logic.

The frozen RTL, testbench and model are not changed. The changes are two
patches in ``eco/stream_fixes/``, applied after those of releases 1.2 and
1.3 to a copy in ``build/stream_fixes/src/``. The new logic holds 96 more
registers, more than the 12 spare flops of release 1.2's top, so the top is
synthesized and laid out again on the updated kit by ``make stream-fixes``:
the top's own flow from floorplan to routing, then release 1.2's spare,
repair, antenna and finish stages. The quadrant is release 1.3's layout,
GDS and views, so its masks are kept. The top's pins and pin order are
release 1.0's.

Release run
-----------

Release 1.4 is commit 8ce6af9. ``make signoff SIGNOFF_JOBS=4`` in a clean
clone of it built every layout that the release needs from the RTL, found the
quadrant's layouts of releases 1.0 to 1.3 and release 1.0's top and
constraints unchanged, signed off both levels with the release bars, ran
every check of the lane and built the hand-off. It took 58 minutes, with
15.3 GB of memory at its peak, and all 36 of its steps passed.

=============================  ============  ======
Configuration                  Verdict       Checks
=============================  ============  ======
``quadrant_stream_fixes``      SIGNOFF PASS  30
``tdca_stream_fixes``          SIGNOFF PASS  30
=============================  ============  ======

In a clean clone, sign-off finds no lock to compare and marks that item not
applicable. Whole runs of both levels with ``--record`` in the working
checkout at the same commit compared it and ended SIGNOFF PASS (30 checks
each), writing the same rows of ``runs/signoff.csv`` as the first record
runs. The release run is recorded in "Rebuild from a clean checkout", section
"Release 1.4", the build and its findings in "Stream fixes (release 1.4)", and
the sign-off excerpts are ``runs/signoff_quadrant_stream_fixes.txt`` and
``runs/signoff_top_stream_fixes.txt``. ``.ci/run`` passed in a clean clone of
commit 8ce6af9 with an empty HOME in 12.1 minutes.

.. image:: ../runs/stream_fixes_top.png
   :width: 100%

Release 1.4's routed top (DEF sha256 5c5ba0e9c129), drawn by ``make
top-routed-picture`` at commit 8ce6af9. The quadrant is release 1.3's, shown in
``runs/metal_eco_quadrant.png``.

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
     - each mended, and each test failing on release 1.3's RTL
     - all four tests fail on release 1.3's RTL, with the bench expecting
       its ``REVISION``, and pass on release 1.4's; the review's READOUT
       during a flush caught on its RTL
     - own old-RTL check, flush-race case, sign-off bench
   * - Quadrant kept
     - release 1.3's layout
     - DEF sha256 ca318db9e6f9, as release 1.3's
     - own checksum comparison
   * - Pins
     - release 1.0's outline, pins and pin order
     - every pin-order file equal to release 1.0's; outline 6,718.6 x
       1,502.3 um
     - own pin-order comparison and its case
   * - clk_core, quadrant, every mode
     - 100 MHz, setup at slow, hold at every corner
     - setup +0.607 ns, hold +0.083 ns
     - sign-off quadrant_stream_fixes
   * - clk_core and clk_fmt, top, every mode
     - 100 MHz and 80 MHz
     - setup +0.101 ns, hold +0.050 ns
     - sign-off tdca_stream_fixes
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +0.099 ns at slow, hold +0.050 ns at fast
     - own flat timing
   * - Edge path, quadrant and flat
     - 3.4 ns and 520 ps; 4.0 ns and 600 ps
     - 2.269 ns and 379 ps; 2.696 ns and 417 ps at slow
     - own edge paths
   * - Scan
     - 8 chains, shifting at 25 MHz
     - 8 chains of 2,266 to 2,473 flops shift and compare; shift mode met
     - own scan shift, sign-off slack
   * - Equivalence
     - routed levels equal to the patched RTL
     - equal at both levels
     - sign-off equiv and rtl
   * - Crossings
     - every crossing listed with its scheme
     - the moved-word count's Gray synchronizer among them
     - sign-off crossings
   * - Spares
     - a group within 200 um of every site, 2% of the area
     - top: 519 spares in 99 groups, 197.5 um, 1.93%; quadrant as release
       1.3
     - own spare check
   * - Coverage and mutants
     - the release bars
     - quadrant 99.0% lines, 98.1% branches, mutants 90% (27 of 30, 2 more
       proved equivalent) and 90%; top 98.8% lines, 98.3% branches, mutants
       96.7% and 100%
     - sign-off coverage and mutants
   * - Static IR drop
     - 2.0% quadrant, 1.0% top
     - 0.05%, 0.16%
     - sign-off ir
   * - Current density
     - within the DC limits
     - worst 0.100 (quadrant), 0.272 (top) of the limit
     - own current density
   * - Hold buffers
     - under 10% of cell area
     - 0.39% (quadrant), 0.79% (top)
     - own hold buffers
   * - Channels
     - 40 um at most
     - 39.84 um
     - own channel check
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

Building release 1.4
--------------------

===========================================================  ==============================================================
Command                                                      What it does
===========================================================  ==============================================================
``make signoff``                                             release 1.4: the layouts it needs, the checksums of release 1.0
                                                             to 1.3's quadrant and of release 1.0's top, both sign-offs,
                                                             the project's checks and the hand-off
``make stream-fixes-sources stream-fixes-synth``             the patched copy and the top's synthesis into
                                                             ``build/stream_fixes/``
``make stream-fixes``                                        release 1.3's quadrant and the new top, its GDS, views and
                                                             picture
``make stream-fixes-bench-old-rtl``                          the test of each fault on release 1.3's RTL, which must fail,
                                                             and ``stream-fixes-bench-old-rtl-case`` its bad input
``make stream-fixes-flush-race-case``                        the ``fmt_reset`` run on an RTL whose READOUT waits for the end
                                                             of a flush, which must fail
``make handoff-stream-fixes``                                the hand-off into ``build/stream_fixes/handoff/``
===========================================================  ==============================================================

The lanes of releases 1.0 to 1.3 (``frozen``, ``eco``, ``grade``, ``late-bin``,
``metal-eco``) are not part of the default build or of CI. Their scripts and
patches stay, and ``make signoff`` ran them all at commit 6239ad5, release
1.3's release run. Release 1.4's build runs the quadrant's part of their
ECOs, since its quadrant comes from them, and release 1.0's top flow, whose
pin order it compares.

Open points
-----------

* The top's worst setup path, the synchronized core reset's recovery at
  ``u_port3.abort_out`` through about 40 buffers that the repair added, is
  met by 0.101 ns at the slow corner; the first build had +0.562 ns.
* The top's spares take 1.93% of its logic area against the 2% bar; the
  spare stage itself counts against all cells and would not stop at 2%.
* The top's scan chains differ from release 1.3's, so its test patterns must
  be generated again.
* The twelve bench runs take 83 to 88 s one after another in Verilator on
  this machine, over sign-off's guide of 40 s for all runs together.
* The check that a status frame that moved whole is not sent again catches
  its mutant only at some phases of the two clocks.
* A ``rst_fmt_n`` that asserts on the edge where a status frame's last word
  moves is left free by the interface; no simulation can place it there.
* Top mutant 27's proof ran on release 1.0's top, not on this one; the
  intensity pipe is unchanged.
* The reviewer did not simulate scan mode or a ``rst_fmt_n`` during BIST with
  a frame waiting.
* Quadrant mutant 0 of this run (bit 8 of bank 3's ``recent_address`` stuck
  at 0) survives the release 1.4 bench; it has not been analysed and has no
  better test yet. Mutants 3, 30, 94 and 99 are as in earlier releases.
* In a clean clone sign-off finds no lock to compare; the record runs in the
  working checkout compared it.
