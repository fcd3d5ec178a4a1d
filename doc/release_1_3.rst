Release 1.3: metal-only ECO
===========================

Release 1.3 makes two small function changes in metal alone, on release 1.2's
routed quadrant and top (DEF checksums 87c689713538 and 9c9058ec7c99), so
that the chip keeps every base mask:

==============  ======================  ======================  ==============
Where           Field                   Release 1.3             Releases 1.0
                                                                to 1.2
==============  ======================  ======================  ==============
register 0x44   ``DEAD_TIME`` [7:0]     reset value 6           reset value 4
status word 0   ``REVISION`` [55:48]    0x13                    0
==============  ======================  ======================  ==============

No cell is added, removed, resized or moved at either level, fill and tie
cells included. One spare inverter is wired in in each quadrant, and three
spare inverters and three spare NAND gates at the top. Only the nets whose
connections change are routed again, and every other net keeps release 1.2's
wiring, clock nets included. The layers that change are Metal2 to Metal5 and
Via1 to Via4 at both levels. Releases 1.0 to 1.2 stay as they were.

The frozen RTL, testbench and model are not changed. The change is two
patches in ``eco/metal_eco/``, applied after the late-bin patches to a copy
in ``build/metal_eco/src/``. ``make metal-eco`` edits and routes both levels
by script and builds their final databases, GDS and views. The plan is in
the specification, section "Metal-only ECO (release 1.3)", its review in the
design review, and the runs in "Metal-only ECO (release 1.3)" among the run
records.

.. image:: ../runs/metal_eco_quadrant.png
   :width: 100%

Release 1.3's quadrant: the five changed nets in red and the used spare
ringed, with a zoom on the changed wiring.

.. image:: ../runs/metal_eco_top.png
   :width: 100%

Release 1.3's top: the fifteen changed nets and six used spares of the top,
and each quadrant's change. Both pictures were drawn by ``make
metal-eco-pictures`` at commit fab5f4a from the layouts with DEF checksums
ca318db9e6f9 (quadrant) and ed51265a8487 (top).

Release run
-----------

Release 1.3 is commit 6239ad5. ``make signoff SIGNOFF_JOBS=4`` in a clean
clone of it ran every lane (frozen, eco, grade, late-bin and metal-eco): it
built every layout from the RTL, found the layouts of releases 1.0, 1.1 and
1.2 and release 1.0's constraints unchanged, signed off all ten
configurations with the release bars, ran every project check and built
every hand-off. It took 2 hours 52 minutes, with 31.3 GB of memory at its
peak, and all 131 of its steps passed.

The first release run, of commit bad1fb2, built the same layouts (the same
DEF checksums) and passed 125 of its 126 steps. The one that failed compared
release 1.3's pin orders with release 1.2's on the first line of each file,
which names the DEF that it was written from. Commit 655be93 leaves that
line out; later commits add the stop checks' case, the single-use mutants
and the early gate-enable check, all steps of the run of commit 6239ad5.

========================  ============  ======
Configuration             Verdict       Checks
========================  ============  ======
``quadrant``              SIGNOFF PASS  29
``tdca``                  SIGNOFF PASS  30
``quadrant_eco``          SIGNOFF PASS  30
``tdca_eco``              SIGNOFF PASS  31
``quadrant_110``          SIGNOFF PASS  30
``tdca_110``              SIGNOFF PASS  31
``quadrant_late_bin``     SIGNOFF PASS  30
``tdca_late_bin``         SIGNOFF PASS  31
``quadrant_metal_eco``    SIGNOFF PASS  30
``tdca_metal_eco``        SIGNOFF PASS  31
========================  ============  ======

In a clean clone, sign-off finds no lock to compare and marks that item not
applicable. After the release run, whole runs of both levels with
``--record`` in the working checkout (commit 3a3359e) compared it and ended
SIGNOFF PASS (30 and 31 checks); their figures are the rows of
``runs/signoff.csv`` ("Metal-only ECO (release 1.3)", section "Sign-off runs with
``--record``"). The release run is
recorded in "Rebuild from a clean checkout", section "Release 1.3", with its
length, its peak memory and where its time went, and the sign-off excerpts
are ``runs/signoff_quadrant_metal_eco.txt`` and
``runs/signoff_top_metal_eco.txt``.

``.ci/run`` passed in a clean clone of commit 6239ad5 with an empty HOME in
21.8 minutes, while the release run shared the machine, and in a clean clone
of commit 7210c84, which records it, in 21.1 minutes alone; earlier, in clean
clones of commits bad1fb2 (23.0 minutes, beside the first release run) and
c4e576b (17.8 minutes, alone).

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
   * - Base layers
     - no cell added, removed, resized or moved at either level, fill and
       tie cells included; pins, pin order, outline and the grid layers kept
     - 0 added, removed, resized and moved at both levels; 5 nets rerouted
       in the quadrant and 15 at the top
     - sign-off frozen and goals
   * - Masks
     - changed layers listed; none below Metal1, no grid layer
     - Metal2 to Metal5 and Via1 to Via4 at both levels; Metal1, every
       layer below it and TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged
     - own mask list
   * - Unchanged wiring
     - every net but the changed ones keeps release 1.2's wiring, clock
       nets included
     - 0 of 28,391 quadrant nets (1,235 clock nets) and 0 of 12,843 top
       nets (453 clock nets) rewired
     - own wiring comparison
   * - Clock latency of the quadrant views
     - compared with release 1.2's at each corner, a change over 5 ps traced
     - +0.00 ps at slow, typical and fast
     - own latency comparison
   * - clk_core, quadrant, every mode
     - 100 MHz, setup at slow, hold at every corner
     - setup +0.607 ns, hold +0.083 ns
     - sign-off quadrant_metal_eco
   * - clk_core and clk_fmt, top, every mode
     - 100 MHz and 80 MHz
     - setup +0.638 ns, hold +0.040 ns
     - sign-off tdca_metal_eco
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +0.607 ns at slow, hold +0.040 ns at fast, every mode
     - own flat timing
   * - Edge path, quadrant
     - 3.4 ns and 520 ps
     - 2.269 ns and 379 ps at slow
     - own edge paths
   * - Edge path, flat
     - 4.0 ns and 600 ps
     - 2.679 ns and 397 ps at slow
     - own edge paths
   * - Scan
     - the same 8 chains, flops and order, shifting at 25 MHz
     - the chains of release 1.2 flop by flop at both levels; every chain
       shifts and compares; shift mode met at 25 MHz
     - own chain comparison and scan shift, sign-off slack
   * - Equivalence
     - routed quadrant and top equal to the patched RTL; release 1.2's shown
       to differ at the changed points and, where proved, nowhere else
     - equal at both levels; release 1.2's quadrant differs at 65 points
       (``dead_time_stored[1]`` and 64 ``dead_count`` bits) and its top at
       ``fifo_data[48]``, ``[49]`` and ``[52]``, none elsewhere, with 13,593
       and 2 points undecided
     - sign-off equiv, own base comparison
   * - Spares
     - used spares listed with their distance, no used input on a tie, the
       free spares' reach reported
     - one inverter (127.0 um) in the quadrant, three inverter and NAND pairs
       (163.1 to 183.3 um) at the top; no used input tied; free inverters
       within 219.1 um (quadrant) and 276.5 um (top) of every site
     - the edits' lists, the finish stage, own spare check
   * - Bench
     - dead time at the exact grant cycles, REVISION read, both failing on
       release 1.2's design, mutants of the changed lines caught
     - 12 runs pass at both levels; both checks fail on release 1.2's RTL;
       32 of 32 mutants of the changed constants and of each use of
       ``DEAD_TIME_RESET`` alone caught; an early gate enable caught
     - sign-off bench, own bench checks
   * - Coverage and mutants
     - the release bars
     - quadrant 99.0% lines, 98.1% branches, mutants 93.3% and 90.0%;
       top 98.7% lines, 98.1% branches, mutants 96.7% and 100%
     - sign-off coverage and mutants
   * - Static IR drop
     - 2.0% quadrant, 1.0% top
     - 0.05%, 0.16%
     - sign-off ir
   * - Current density
     - within the DC limits
     - worst 0.100 (quadrant), 0.262 (top) of the limit
     - own current density
   * - Hold buffers
     - under 10% of cell area
     - 0.39% (quadrant), 2.11% (top)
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

Building release 1.3
--------------------

===========================================================  ==============================================================
Command                                                      What it does
===========================================================  ==============================================================
``make signoff SIGNOFF_LANES=metal-eco``                     release 1.3 alone: the layouts it needs, the comparisons of
                                                             releases 1.0 and 1.2, release 1.3's sign-offs, checks and
                                                             hand-off
``make metal-eco-sources metal-eco-synth metal-eco``         the patched copy, its synthesis and the ECO of both levels
                                                             into ``build/metal_eco/``, from release 1.2's layouts
``make metal-eco-checks``, ``make metal-eco-cases``          the wiring, mask and clock-latency comparisons, and their bad
                                                             inputs
``make metal-eco-bench-checks``                              the bench on release 1.2's RTL, the changed constants'
                                                             mutants, the at-least case and the regenerated cases
``make handoff-metal-eco``                                   the hand-off into ``build/metal_eco/handoff/``, with the
                                                             used spares marked and the mask lists
``make metal-eco-pictures``                                  the two pictures above
===========================================================  ==============================================================

Open points
-----------

* The comparison of release 1.2's layouts with release 1.3's RTL finds the
  65 points of the DEAD_TIME change in the quadrant and the 3 of REVISION at
  the top and none elsewhere, but leaves 13,593 points of the quadrant and 2
  of the top (the scan lockup latches) undecided, so it does not prove that
  they differ only there. Sign-off proves the new layouts equal to the
  patched RTL.
* The spares left free are farther apart: every site lies within 219.1 um of
  a free inverter in the quadrant (2,867 sites beyond 200 um) and within
  276.5 um of a free inverter or NAND2 at the top (about 19,000 sites). A
  NAND2 or NOR2 with its inputs joined serves as an inverter there. The
  top's channel sites stay out of reach, as in release 1.2.
* In the clean clone of the release run, sign-off found no lock to compare
  and marked the item not applicable at all ten configurations. The record
  runs in the working checkout compared it and passed.
* The flow's own stages time the slow and fast corners only; sign-off and
  flat timing cover the typical corner.
* A changed net is routed whole: the quadrant's payload net went from 857 to
  919 um, which changes the coupling of unchanged neighbours.
* The patched model is tested only through the bench, and the model tests
  cover the frozen one.
* Release 1.2's bench, which stays frozen, passes all 12 runs on an RTL whose
  gate enable opens a cycle early, with the select; release 1.3's bench fails
  6 of 12 on it (``make metal-eco-early-enable``).
* Carried over: quadrant mutants 3 and 94 survive, and mutant 30 is caught
  only by the quadrant's own bench; the layouts have no fill and no density
  check; the kit states no version. The start-up reset of the benches of
  releases 1.0 to 1.2 stays as it was.
