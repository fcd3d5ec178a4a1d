Late-hit bin by functional ECO (release 1.2)
============================================

``make late-bin`` (``flow/late_bin.mk``) adds ``CONTROL.LATE_BIN`` and the
spare cells to release 1.0's ECO'd quadrant and top, as the specification
plans it in section "Late-hit bin (release 1.2)". The figures on this page
come from one build of commit f7a38ff from an empty build folder (``make
synth``, ``quadrant-final``, ``top-final``, ``eco``, then ``late-bin-sources
late-bin-synth late-bin``), from ``make late-bin`` again at commit 4fa9ba6,
which keeps the top's channel rows (below), and from the runs on those
layouts named in each section. The base layouts of that build have release
1.0's DEF checksums (``make release-layouts-check``: 531e15e40381 and
299f7b73c28f for the ECO'd quadrant and top). The late-bin quadrant's DEF
checksum is 87c689713538 at both commits; the top's is 89ce6244fe73 at
f7a38ff and 9c9058ec7c99 at 4fa9ba6. Commit 4fa9ba6 keeps the channel rows;
the spare stage's samples, places and group counts are the same in both
builds' logs.

.. image:: late_bin_quadrant.png

.. image:: late_bin_top.png

``make late-bin-pictures`` drew both pictures at commit 1d3f069 from the
layouts of commit 4fa9ba6's flow; each prints its DEF's checksum. The
release run's clean build of commit d22d790 gave the same two checksums.

The patch sits where the two hit lanes' ``bin_*`` registers lie, left of
the quadrant's centre; the register lies 11 um from the flop it was stitched
ahead of. The top's picture shows
each quadrant's patch in place and the top's 98 spare groups along the north
strip, the FIFO area and the south strip.

Stages
------

Times are wall times of that build, at four threads.

==========================  =========  ==========================================================
Stage                       Time (s)   Result
==========================  =========  ==========================================================
quadrant base netlist,      3          lane 0: ``stage_code_from_window[14]`` OR one net; lane 1:
sign nets                              one net, the complement of the sign
quadrant patch              7          23 cells added, wires of 27 nets removed and routed
                                       again, no base cell moved; slack +0.452 ns slow setup,
                                       +0.086 ns fast hold
quadrant spares             4          34 groups with a flop placed from the row samples, 8
                                       more of gates only where a sample was still beyond 195
                                       um; 42 groups, 4,736 um2, 0.97% of 486,644 um2 of
                                       standard cells
quadrant func, shift, bist  4, 3, 5    no report calls for a repair: func +0.453 / +0.086 ns,
                                       shift +0.824 / +0.086 ns, bist +0.453 / +0.086 ns (slow
                                       setup / fast hold); no slew, capacitance or fanout miss
quadrant antenna            9          sign-off's antenna check, 0 nets break a rule
quadrant finish, views      4, 25      fill, final database, GDS, LEF, Liberty at three
                                       corners, each in a session of its own
top spares                  4          sites under the 7 hard blockages left out; 91 groups
                                       from the row samples, 7 more; 98 groups, 4,249 um2,
                                       1.80% of 236,315 um2 of standard cells
top func, shift, bist       3, 3, 3    no report calls for a repair: func +0.711 / +0.048 ns,
                                       shift +1.019 / +0.048 ns, bist +0.711 / +0.048 ns
top antenna                 6          0 nets break a rule
top finish, views           6, 41      as the quadrant
==========================  =========  ==========================================================

The base quadrant's own flow reads the same slack at its last stage (+0.452
ns slow setup, +0.086 ns fast hold), and the path that binds is the same:
from ``rst_core_n`` to a ``u_pixel_state.dead_count`` register, which the
patch does not touch. The top's base figures are likewise those of release
1.0's ECO'd top.

The patch
---------

The two sign nets that ``scripts/find_nets.py`` finds in the base netlist are
those that the specification names: lane 0's sign is
``stage_code_from_window[14]`` OR the net that carries ``relative[14]``, and
lane 1 has the sign's complement as one net. The ``CONTROL`` write enable is
the select of the multiplexer that loads ``clear_on_read`` and the payload
bit is ``cfg_data[1]`` after its port buffer. ``clear_on_read``'s reset and
scan-enable leaves drive eight loads each, the kit's fanout limit, so the new
register takes the nearest leaf of each tree that drives fewer: 105 um away
for the reset and 173 um for the scan enable.

The quadrant's chains held 511, 511, 512, 511, 511, 512, 511 and 512 flops
after the patch stitched the register into chain 1 (from ``scan_in[1]``)
ahead of ``u_hist_path.g_bank[3].u_bank.fetch_valid``, the flop of a chain of
511 that lies nearest, 11.4 um away.

Spares
------

``make late-bin-spares-quadrant`` and ``late-bin-spares-tdca`` read each
final DEF. Reach is measured from every row site outside the hard blockages
to the farthest cell of its nearest group, in x plus y.

========================  =====================  =====================
Figure                    Quadrant               Top
========================  =====================  =====================
groups                    42                     98
groups with a flop        34                     12
spare cells               370                    514
name prefix               ``spare_``             ``spare_``
banned cells              none                   none
farthest site             196.7 um               197.0 um
area of the level's       0.97%                  1.88%
standard cells
========================  =====================  =====================

The flow's figure for the top is 1.80%, against all of the top's
non-filler cells (236,315 um2). The check divides by the standard cells
alone, leaving out fill, decap and antenna cells (225,771 um2), and reads
1.88%. Both are under 2%; the quadrant reads 0.97% either way.

Not every quadrant group has a flop, as an earlier version of this table
said. The flop counts come from the final DEFs (sha256 87c689713538 and
9c9058ec7c99): the components whose names begin with ``spare_`` were grouped
by the index in their names (``spare_NNN``), and a group counts as having a
flop when it holds a ``sg13g2_sdfrbpq_2``. This was done twice, by reading
the COMPONENTS section directly and by grouping the rows that
``scripts/spare_list.py`` writes, with the same result. In the quadrant,
groups 000 to 033, which come from the row samples, hold one flop each, and
the 8 groups 034 to 041 that the flow added where a sample was still out of
reach hold gates only. At the top, every eighth of the 91 groups from the
row samples holds a flop (000, 008 and so on to 088), and the 7 groups added
after them hold none. This is how the spare stage builds them, since a group
added late goes where the rows are full and takes no flop.

The check leaves out the 75,229 sites under the top's 7 hard placement
blockages, of its 831,922 sites in 1,087 rows. These are the channels
between the quadrants, which release 1.0 blocked; no cell can stand there,
and their sites lie up to 766 um from a group. At commit f7a38ff the spare
stage removed the 974 rows that lie wholly under those blockages, so that
every site left could take a cell. Sign-off's placement legality item then
gave no verdict on the top: OpenROAD's ``check_placement -verbose`` stopped
with ``vector::_M_range_check: __n (which is 341) >= this->size() (which is
73)`` on rows with a gap in y. Commit 4fa9ba6 keeps the rows, and a sign-off
run with ``--only placement,frozen,goals`` on that layout passed placement (3
of 3) and frozen (4 of 4); goals failed there only for want of the bench's
figure, which ``--only`` leaves out. The spare groups are the same at both
commits (the check reads the same 514 spares, 98 groups and 197.0 um).

Changes
-------

``make late-bin-changes-quadrant`` and ``late-bin-changes-tdca`` compare each
final DEF with its base by instance name, with spares counted apart.

==========================  ===================  ===================
Figure                      Quadrant             Top
==========================  ===================  ===================
added, beyond spares        23                   0
removed, resized, moved     0                    0
share of base cells         0.08% of 27,664      0.00% of 12,815
spares, apart               370                  514
macros                      in place             in place
==========================  ===================  ===================

No report called for a repair at either level, so the top has no change
beyond its spares.

Equivalence
-----------

``make late-bin-equiv-routed`` proves the routed ECO'd quadrant (written from
``build/late_bin/quadrant/final.odb``) equal to the patched RTL, with
``scan_en`` and ``scan_mode`` at 0 and ``scan_out`` taken off both sides, in
77 s. ``make late-bin-equiv-base`` runs the same comparison on the base
netlist, expects it to fail, and sorts the points that the diagnosis names:
17 differ, the 16 register inputs of the two lanes' ``bin_valid``,
``bin_address[5:0]`` and ``bin_half`` and the new register, which the base
lacks, and none elsewhere. The diagnosis leaves 1,430 points undecided, so the
comparison shows that the base differs at the late-bin logic, not that it
differs nowhere else.

Sign-off
--------

Both configurations ran whole with ``--record -j 5`` at commit f7a38ff, side
by side, each with its own ``--out``, and wrote their figures to
``runs/signoff.csv``.

``signoff/quadrant_late_bin.toml`` ended ``SIGNOFF PASS quadrant_late_bin:
30 passed`` in 973 s: setup +0.607
ns and hold +0.083 ns, gate-level runs 24 of 24, equivalence of the routed
netlist with the patched RTL, frozen pins, pin order, outline and placement,
IR drop 0.05%, DRC and LVS clean, coverage 99.0% of lines and 98.1% of
branches, mutants 93.3% and 90.0% (survivors 3, 94 and 99, as before the
patch).

``signoff/tdca_late_bin.toml`` passed 28 checks in 5,263 s, setup +0.636 ns
and hold +0.040 ns among them, and failed three:

=============  ==================================================================
Check          Message, and what was done
=============  ==================================================================
placement      ``legal: check_placement gave no verdict``; its log reads
               ``vector::_M_range_check: __n (which is 341) >= this->size()
               (which is 73)``. The rows with a gap in y, mended at commit
               4fa9ba6 (section "Spares").
lvs            ``inside/tdca_quadrant: nothing shows that this macro is clean``
levels         ``tdca_quadrant: no run of its own has judged this GDS``
=============  ==================================================================

The top's run started at the same time as the quadrant's, whose folder was
still empty, and sign-off's levels check and the LVS item inside the
quadrant ask for a passing run of the quadrant's own on the same GDS. A run of
the levels check alone after the quadrant's run had ended still failed, but
by then ``make late-bin`` had streamed the quadrant's GDS again at commit
4fa9ba6, and the stream is not byte for byte the same (sha256 de3bb21bbd17
judged, 5223673bd4a2 after), so that run did not tell the cause. Without the
quadrant's run, the top's power counted only its own cells: the record run
wrote 17.396 mW, which is 130.588 mW less four times the quadrant's 28.298
mW.

The release run of commit d22d790 (``make signoff SIGNOFF_JOBS=5
SIGNOFF_LANES=late-bin`` in a clean clone) signed the quadrant off with the
release bars (31 checks) before the top. The top then passed levels, LVS
and placement, and 31 checks in all, and failed only its record: ``power_mw:
130.59, recorded as 17.396``. In the same clone, ``signoff run
signoff/tdca_late_bin.toml -j 8 --record`` then ended ``SIGNOFF PASS
tdca_late_bin: 31 passed`` in about 28 minutes, and commit 7423d27 takes
its figures, which differ from the first record run's in power alone. Every other step of
that release run passed; ``runs/release.rst`` lists them.

The release run of commit 7423d27 then passed all 35 steps: the quadrant
ended ``SIGNOFF PASS quadrant_late_bin: 31 passed`` and the top ``SIGNOFF
PASS tdca_late_bin: 32 passed`` under the release bars, with the same
figures as the record runs (setup +0.607 and +0.636 ns, hold +0.083 and
+0.040 ns), and every project check passed (``runs/release.rst``,
``runs/signoff_quadrant_late_bin.txt``, ``runs/signoff_top_late_bin.txt``).

Flat timing and the spares' open outputs
----------------------------------------

The first flat timing run on the late-bin layouts (``make
late-bin-flat-timing`` at commit f7a38ff) failed at every mode and corner
with 1,548 drivers without parasitics, while its slacks were met: the
spares' outputs, which are open by design and which the extraction gives no
parasitics. Commit bda91d5 makes the check count a driver without
parasitics whose net has no load apart, name a few in its log, and fail on
every other such driver as before. ``make late-bin-flat-timing-case`` strips
the edge switch's nets from the late-bin quadrant's slow SPEF (368 nets) and
expects both flat timing and the edge path check to fail; at commit bda91d5
flat timing named 1,472 drivers with loads (368 in each quadrant), counted
the 1,548 spare outputs apart, and failed, and the edge path check failed on
the 368 nets.

Own checks
----------

Each ran on the layouts above: the quadrant's at commit f7a38ff, and the
top's at 4fa9ba6 where the row change could touch them (spares, changes,
banned cells, scan shift and channels ran on both tops and passed on both).

==================================  ======  ========================================================
Target                              Result  Figure
==================================  ======  ========================================================
late-bin-spares-quadrant            PASS    370 spares in 42 groups, every site within 196.7 um
late-bin-spares-tdca                PASS    514 spares in 98 groups, every site within 197.0 um
late-bin-changes-quadrant           PASS    0.08% of 27,664, no base cell moved
late-bin-changes-tdca               PASS    0.00% of 12,815, no base cell moved
late-bin-banned-cells-quadrant      PASS    no banned cell
late-bin-banned-cells-tdca          PASS    no banned cell
late-bin-scan-shift                 PASS    8 chains of 2,252 to 2,466 flops shift and compare
late-bin-floorplan-final-quadrant   PASS    floorplan check passed
late-bin-channels-final-top         PASS    3 of 3 channels 39.84 um
late-bin-equiv-routed               PASS    equal to the late-bin RTL
late-bin-equiv-base                 PASS    differs at 17 points, all late-bin logic
late-bin-cases-check                PASS    10 case files equal to the generator's
find-nets-case                      PASS    a cut cone refused
==================================  ======  ========================================================
