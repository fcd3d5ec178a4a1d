Kit update by ECO
=================

The kit's late release was applied by ``make eco`` (``flow/eco.mk``) to the
frozen routed databases of the quadrant and of the top, first at commit
a20b0ac and again, unchanged in result, in the release run of commit b45d40c
(the layouts of both runs have the same DEF checksums). The layouts below
are those layouts. Sign-off figures come from whole runs of
``signoff/quadrant_eco.toml`` and ``signoff/tdca_eco.toml`` with ``--record``
at commit a20b0ac, and from the release run (`release <release.rst>`__).

Census
------

The swap stage counts every banned master of each frozen layout.

======================  ========  =====  =========================================================
Master                  Quadrant  Top    Replacement, or why none is needed
======================  ========  =====  =========================================================
sg13g2_sdfrbpq_1        4,075     2,074  sg13g2_sdfrbpq_2, in place
sg13g2_sdfrbp_1         0         0      no register maps onto it
sg13g2_sdfbbp_1         0         0      registers that reset to one use reset flops with an
                                         inverted output
sg13g2_dlygate4sd1_1    0         0      dont-use in every repair; hold is padded with buffers
sg13g2_dlygate4sd2_1    0         0      as above
sg13g2_dlygate4sd3_1    0         0      as above
sg13g2_buf_16           0         0      dont-use from placement on
sg13g2_inv_16           0         0      dont-use from placement on
======================  ========  =====  =========================================================

After the ECO the banned-cell check (``make banned-cells-quadrant`` and
``banned-cells-tdca``) finds none of the eight masters in either level's DEF
or in the netlist that sign-off wrote.

Placement of the wider flops
----------------------------

The first version legalized the swapped flops with every other cell locked.
Where the frozen repair had filled a flop's padding, the legalizer found no
place near it, and 33 cells moved over 12 rows, up to 75 um. Freeing their
neighbours as well moved the clock root buffer by 78 um. Pushing whole rows
apart moved 469 other cells in the quadrant and 1,176 at the top, 11.2% of the
top's cells. The version that stands lets a grown flop take a free site on
its left or push one neighbour. Where neither works, only the flop moves, to
the nearest free place.

=========================================  ========  =====
Swap stage                                 Quadrant  Top
=========================================  ========  =====
flops swapped                              4,075     2,074
other cells pushed along their rows        131       85
flops moved alone by the legalizer         200       190
=========================================  ========  =====

Changes against the frozen layouts
----------------------------------

The change check (``scripts/check_eco_changes.py``) compares the final DEFs by
instance name. Fill cells are left out, because the ECO removes and places
them again. A replaced flop that stays in its row within its padding counts
as a replacement, and one that moved further counts as moved.

==========================================  =============  ============
Change check                                Quadrant       Top
==========================================  =============  ============
standard cells of the frozen layout         27,655         12,731
replaced in place                           3,836          1,867
added                                       9              84
removed                                     0              0
resized                                     11             54
moved                                       370            292
changes beyond the replacements             390 (1.41%)    430 (3.38%)
limit                                       5%             5%
macros moved or turned                      0 of 4         0 of 6
==========================================  =============  ============

Sign-off's ``frozen`` check passes at both levels with logic, pins, pin order
and outline kept. It counts differently: every swapped flop is resized, and a
flop that moved at all is moved.

==========================  ========  =====  ========
Sign-off figure             Quadrant  Top    Goal
==========================  ========  =====  ========
cells_added                 9         81     1,382 / 636
cells_removed               0         0      1,382 / 636
cells_resized               4,086     2,128  5,457 / 2,710
cells_moved                 750       443    1,382 / 636
nets_rerouted               7,791     4,549
==========================  ========  =====  ========

Timing
------

The ECO repairs on its own extraction of the updated rules, with the
technology LEF's cut resistance and sign-off's spread at each corner
(`router's hold <router_hold.rst>`__). In the quadrant it added or resized 20
cells in the functional mode and none in shift mode. At the top the swap
left four slew and capacitance violations, and the repair changed 127 cells
in the functional mode and 12 in shift mode.

Sign-off, worst slack in ns over the modes:

========================  ==============  ==============  ==============  ==============
Level                     setup slow      hold slow       hold typical    hold fast
========================  ==============  ==============  ==============  ==============
quadrant, frozen          +0.969          +0.280          +0.166          +0.097
quadrant, ECO             +0.606          +0.189          +0.126          +0.083
top, frozen               +1.115          +0.044          +0.120          +0.027
top, ECO                  +0.639          +0.183          +0.137          +0.040
========================  ==============  ==============  ==============  ==============

The quadrant's setup loss of 0.36 ns sits on the arm loop, a path of 8.8 ns
through weak cells (``u_pixel_state.dead_count`` to a converter's count
register), whose wires take the 12% directly. The ECO's own extraction read
that path 0.15 ns worse than sign-off, and its hold within 4 ps. The top's
slow hold rose because the repair buffered the path into the FIFO's SRAM that
was the frozen build's worst.

Edge paths
----------

The edge-path script times all 1,024 paths of each quadrant on sign-off's
netlists and parasitics, flat across the top, in the release run. The ECO is
held to the budget after the update: 4.0 ns and 600 ps flat, 3.4 ns and
520 ps in a quadrant.

==========================  ====================  ====================
Slow corner, worst          Frozen                ECO
==========================  ====================  ====================
quadrant, delay and spread  2.131 ns, 283 ps      2.269 ns, 379 ps
flat, delay and spread      2.506 ns, 288 ps      2.679 ns, 397 ps
==========================  ====================  ====================

The delay rose by 0.17 ns, within the 0.3 ns kept for the update. The spread
rose by 109 ps, within the 120 ps kept, but far above the 29 ps that the
specification expected from the capacitance alone. The likely cause is the
swap near the north edge, where the converters' input registers and the port
buffers sit in the most crowded rows. There the wider flops pushed neighbours
or were moved by the legalizer, and the edge nets that pass were routed
again. That cause was not traced path by path.
