Release 1.2: late-hit bin
=========================

Release 1.2 adds one register bit, ``CONTROL.LATE_BIN`` (address 0x47, bit 1,
reset 0). While it is set, a hit whose bin would lie above 127 counts in bin
127 instead of being dropped, so that the firmware can estimate each
macropixel's ambient rate. The bit is added by functional ECO on release
1.0's ECO'd quadrant and top (DEF checksums 531e15e40381 and 299f7b73c28f),
on the updated kit at 100 MHz, with spare cells added at both levels for a
later metal-only fix. Releases 1.0 and 1.1 stay as they were.

The frozen RTL, testbench and model are not changed. The change is two
patches in ``eco/late_bin/`` that ``make late-bin-sources`` applies to a copy
in ``build/late_bin/src/``. ``make late-bin`` patches the routed quadrant by a
script (23 cells, no base cell moved), adds the spares, times every mode and
repairs only where a report calls for it (none did), and builds both levels'
final databases, GDS and views. The plan is in the specification, section
"Late-hit bin (release 1.2)", and the runs are recorded in "Late-hit bin by
functional ECO (release 1.2)" and "Late-hit bin: testbench and model".

.. image:: ../runs/late_bin_quadrant.png
   :width: 500px

Release 1.2's quadrant: release 1.0's ECO'd quadrant with the late-hit bin
patched in by hand (23 cells beside the hit lanes' registers) and 42 spare
groups.

.. image:: ../runs/late_bin_top.png
   :width: 100%

Release 1.2's top, with each quadrant's patch in place and the top's 98 spare
groups. Both pictures were drawn by ``make late-bin-pictures`` at commit
1d3f069 from the layouts that the flow of commit 4fa9ba6 builds (DEF
checksums 87c689713538 and 9c9058ec7c99, the same in the release runs' clean
builds of commits d22d790 and 7423d27).

Release run
-----------

Release 1.2 is commit 7423d27. ``make signoff SIGNOFF_JOBS=5
SIGNOFF_LANES=late-bin`` in a clean clone of it built the layouts from the
RTL, applied the kit update and the late-bin ECO, and found release 1.0's
layouts and constraints unchanged (its four layouts keep their DEF checksums
and its written constraints equal commit 247e7a6's). It then signed off
release 1.2's quadrant and top with the release bars, ran every project
check of release 1.2 and built its hand-off (32 files). All 35 steps passed
in 1 hour 35 minutes.

======================  ============  ======
Configuration           Verdict       Checks
======================  ============  ======
``quadrant_late_bin``   SIGNOFF PASS  31
``tdca_late_bin``       SIGNOFF PASS  32
======================  ============  ======

Release 1.0's and 1.1's sign-offs were not run again. A whole ``make
signoff`` of all four lanes has not run since the tops were put one at a
time. A first release run of commit d22d790 failed only the top's record, on
a power figure that a run without the quadrants had written. The runs are
recorded in "Rebuild from a clean checkout", section "Release 1.2", and the
sign-off excerpts are ``runs/signoff_quadrant_late_bin.txt`` and
``runs/signoff_top_late_bin.txt``.

``.ci/run`` passed in a clean clone of commit 7423d27 with an empty HOME in
20.9 minutes, while release 1.2's run of ``make signoff`` shared the machine.
It passed in clean clones of commit d22d790 in 18.1 minutes and of commit
f7a38ff in 16.1 minutes, each beside sign-off runs.

Targets and results
-------------------

Both levels end SIGNOFF PASS with the release bars in the release run of
commit 7423d27, after whole runs with ``--record``, and every project check
passes on their layouts. On the way, sign-off's placement legality stopped on
the top's rows, which the spare stage had removed under the channels and now
keeps, and flat timing failed on the spares' open outputs, which it now
counts apart. The figures below are those of the release run. They equal
those of the record runs. The plan was reviewed, and the faults found are in
the design review with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 20 28 32 20

   * - Target
     - Specification
     - Measured
     - Run
   * - Change beyond spares
     - 1% of each level's standard cells added, removed or resized, no base
       cell moved, at the top only spares unless a repair is called for
     - quadrant 23 added (0.08% of 27,664), top none, no base cell moved,
       removed or resized, no repair called for
     - own change check, sign-off frozen and goals
   * - Spares
     - one prefix, no banned cell, a group within 200 um of every site, 2%
       of the standard-cell area
     - prefix ``spare_``, none banned; 42 groups (370 cells), farthest site
       196.7 um, 0.97% (quadrant); 98 groups (514 cells), 197.0 um, 1.88%
       (top)
     - own spare check
   * - clk_core, quadrant, every mode
     - 100 MHz, setup at slow, hold at every corner
     - setup +0.607 ns, hold +0.083 ns
     - sign-off quadrant_late_bin
   * - clk_core and clk_fmt, top, every mode
     - 100 MHz and 80 MHz
     - setup +0.636 ns, hold +0.040 ns
     - sign-off tdca_late_bin
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +0.607 ns at slow, hold +0.040 ns at fast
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
     - 8 chains at 25 MHz, lengths within one flop, the new register on a
       chain
     - quadrant chains of 511 and 512 flops, ``u_config.late_bin`` on chain
       1; top chains of 2,252 to 2,466 shift and compare
     - own scan shift
   * - Equivalence
     - routed ECO'd quadrant equal to the patched RTL, base shown to differ
       at the late-bin logic
     - equal (sign-off equiv and own proof), base differs at 17 points, all
       late-bin logic
     - sign-off equiv, own late-bin equivalence
   * - Static IR drop
     - 2.0% quadrant, 1.0% top
     - 0.05%, 0.16%
     - sign-off ir
   * - Current density
     - within the DC limits
     - worst 0.110 (quadrant), 0.262 (top)
     - own current density
   * - Hold buffers
     - under 10% of cell area
     - 0.39% (quadrant), 2.11% (top)
     - own hold buffers
   * - Channels
     - 40 um at most
     - 39.84 um
     - own channel check
   * - Banned cells
     - none
     - none at either level
     - own banned-cell check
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

Building release 1.2
--------------------

===========================================================  ==============================================================
Command                                                      What it does
===========================================================  ==============================================================
``make signoff SIGNOFF_LANES=late-bin``                      release 1.2 alone: the layouts it needs, release 1.0's
                                                             comparisons, release 1.2's sign-offs, checks and hand-off
``make late-bin-sources late-bin-synth late-bin``            the patched copy, its synthesis and the ECO of both levels
                                                             into ``build/late_bin/``, from release 1.0's ECO'd layouts
``make late-bin-sources late-bin-cases-check``               the copy of ``rtl/``, ``tb/`` and ``model/`` with
                                                             ``eco/late_bin/rtl.patch`` and ``bench.patch`` applied, in
                                                             ``build/late_bin/src/``, and its window cases regenerated
                                                             there and compared with ``tests/cases/``
``make late-bin-checks``, ``make late-bin-cases``            the project's checks of release 1.2's layouts (after its
                                                             sign-offs), and their bad inputs
``make handoff-late-bin``                                    the hand-off into ``build/late_bin/handoff/``, with the spare
                                                             lists
``make late-bin-pictures``                                   the two pictures above
===========================================================  ==============================================================

Open points
-----------

* The spares are within 200 um of every row site outside a hard placement
  blockage. The 75,229 sites in the top's channels between the quadrants,
  blocked since release 1.0 so that no cell can stand there, lie up to 766 um
  from a group. Removing those rows made sign-off's placement legality item
  stop with no verdict (OpenROAD's ``check_placement`` indexes out of range
  on rows with a gap in y), so they stay.
* The comparison of release 1.0's ECO'd quadrant with the late-bin RTL finds
  the 17 late-bin points that differ and none elsewhere, but leaves 1,430
  points undecided, so it does not prove that the base differs only there.
  The routed late-bin quadrant is proved equal to the late-bin RTL.
* The late-bin ECO's own stages time the slow and fast corners only. The
  typical corner is timed by sign-off and the flat timing check.
* A whole ``make signoff`` of all four lanes has not run since the tops were
  put one at a time, so its length is not known. Release 1.2's top sign-off
  took 31 minutes in its release run. Release 1.2's run covered its own lane
  only, and release 1.0's and 1.1's sign-offs were not run again. Release
  1.0's four layouts and its constraints were found unchanged.
