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

Edge-path spread after the ECO
------------------------------

The edge path runs from a pixel line (``pixel_edge``) through the port
buffer ``edge_in*`` and a fan-out buffer to the edge switch, down its three
levels of ``sg13g2_mux4_1``, through the gate (hold cell ``u_hold``, then the
latch ``sg13g2_lgcp_1``) and the port buffer ``edge_out*`` to the
converter's ``tdc_edge`` pin. At the top the top's own input and output
buffers are added at both ends. Each path is split here into four segments:
the south leg (pixel pin to the first multiplexer's input), the multiplexer
tree (first multiplexer's input to the hold cell's input), the gate (hold
cell's input to the latch output) and the north leg (latch output to the
``tdc_edge`` pin, port buffers included).

All figures in this section are at the slow corner on the release run of
commit b45d40c (``/var/cache/tdca-release-build``), with sign-off's
netlists and sign-off's slow parasitics of both levels. They were made
with the trace of commit d0b9850 by ``make -f Makefile -f
scripts/edge_trace.mk edge-trace
SIGNOFF_RESULTS=/var/cache/tdca-release-build/signoff``, which writes its
reports to ``build/edge_trace/edge_trace_quadrant.txt`` and
``edge_trace_top.txt`` in 7 minutes. The trace reads the design the same
way as the edge-path check and reproduces its figures (2.131 ns and 283 ps
frozen, 2.269 ns and 379 ps after the ECO in the quadrant). Two further
cases separate the rules from the layout: the frozen layouts extracted
with the updated rules, and the ECO'd layouts extracted with the kit's
rules, each at sign-off's slow spread of 1.12. The extraction repeats
sign-off's (same database, cut resistances and rules). For the frozen
quadrant with the kit's rules its SPEF differs from sign-off's only in the
header (compared with ``diff``).

Rules against layout
~~~~~~~~~~~~~~~~~~~~

========================================  ===================  ====================
Case, slow corner                         Quadrant             Flat, worst quadrant
========================================  ===================  ====================
frozen layout, kit rules (sign-off)       2.131 ns, 283.2 ps   2.506 ns, 287.5 ps
frozen layout, updated rules              2.197 ns, 313.5 ps   2.588 ns, 321.5 ps
ECO'd layout, kit rules                   2.196 ns, 344.8 ps   2.591 ns, 361.7 ps
ECO'd layout, updated rules (sign-off)    2.269 ns, 378.9 ps   2.679 ns, 396.7 ps
========================================  ===================  ====================

The capacitance of the update alone adds 30 ps of spread in the quadrant
and 34 ps flat, close to the 29 ps that the specification expected. The
changed layout alone adds 62 ps and 74 ps, twice as much. Together they add
96 ps and 109 ps, so the two effects nearly add up. Flat, quadrant 3 has
the largest spread in every case.

Paths that set the spread
~~~~~~~~~~~~~~~~~~~~~~~~~

Before the ECO the longest quadrant paths run from the pixels at the far
end of the line (58 to 62) to converters 0 to 3, and the shortest from
pixels 37 and 43 (equal within 0.1 ps) to converter 15. After the ECO the
shortest path is the same, but the longest paths now end at converters 12
and 5 (pixels 58 to 63), which were about 80 ps shorter than the longest
path before and gained 200 to 231 ps each. The old longest path
(pixel 62 to converter 3) gained only 81 ps. Flat, the same converters
take over in every quadrant (converter 5, and converter 12 in quadrant 1).

Segments in ps, frozen, after the ECO and change:

====================================  ===============  ======================  ======================  ===================  ===================  ======================
Path                                  Role             South leg               Multiplexer tree        Gate                 North leg            Total
====================================  ===============  ======================  ======================  ===================  ===================  ======================
quadrant, pixel 62 to converter 3     longest frozen   484.2, 509.8, +25.6     1092.9, 1119.6, +26.7   363.7, 364.8, +1.1   190.7, 217.8, +27.1  2131.5, 2212.0, +80.5
quadrant, pixel 37 to converter 15    shortest         471.0, 494.3, +23.3     849.7, 855.4, +5.7      327.2, 324.1, -3.1   200.4, 216.7, +16.3  1848.3, 1890.5, +42.2
quadrant, pixel 59 to converter 12    longest after    504.3, 560.9, +56.6     1011.4, 1154.4, +143.0  334.7, 335.1, +0.4   197.9, 219.0, +21.1  2048.3, 2269.4, +221.1
flat q3, pixel 58 to converter 2      longest frozen   650.8, 684.9, +34.1     1040.5, 1071.1, +30.6   371.0, 376.6, +5.6   443.2, 514.2, +71.0  2505.5, 2646.8, +141.3
flat q3, pixel 43 to converter 15     shortest frozen  602.0, 663.2, +61.2     853.1, 854.6, +1.5      327.3, 324.1, -3.2   435.6, 473.4, +37.8  2218.0, 2315.3, +97.3
flat q3, pixel 37 to converter 15     shortest after   605.5, 629.3, +23.8     849.7, 855.4, +5.7      327.2, 324.1, -3.1   435.7, 473.5, +37.8  2218.1, 2282.3, +64.2
flat q3, pixel 62 to converter 5      longest after    618.4, 644.6, +26.2     1021.2, 1169.5, +148.3  346.1, 345.0, -1.1   443.3, 519.9, +76.6  2429.0, 2679.0, +250.0
====================================  ===============  ======================  ======================  ===================  ===================  ======================

Over all 1,024 quadrant paths the gate does not change (mean +0.2 ps). The
south leg grows by 17 to 76 ps and the north leg by 10 to 39 ps (24 to
72 ps flat in quadrant 0, where the top's 250 um north wire and output buffer are
added). The multiplexer tree grows by 33 ps on average but by up to
154 ps on a few paths, and these set the new spread. On the longest path
after the ECO, the level-2 multiplexer of converter 12
(``g_converter[12].g_level2[3]``) takes 88 ps more, because its output
slew rises from 160 ps to 253 ps, and the level-3 multiplexer that
it drives takes 42 ps more. Converter 5's path takes 58 ps and 67 ps more
in the same way at levels 1 and 2.

What the ECO touched
~~~~~~~~~~~~~~~~~~~~

No cell and no wire of the edge paths was changed. All 576 cells of the
quadrant's paths and the top's 320 port buffers have the same master,
place and orientation in both DEFs, and all 640 nets of the paths at each
level have the same routing, with the same length, layers and vias. No
swapped flop pushed a switch cell, and no cell was resized or added on the
paths. Resistance is unchanged. Only the capacitance grew, and it grew
unevenly:

======================================  =====  =========  ==================
Edge nets, slow corner                  Nets   Frozen fF  After the ECO, fF
======================================  =====  =========  ==================
quadrant nets of the paths              640    9,977.5    12,115.4 (x1.21)
top nets of the paths                   640    3,213.0    3,672.6 (x1.14)
======================================  =====  =========  ==================

The updated rules scale Metal2 to Metal5 by 1.12. The rest is coupling to
neighbours that the ECO routed again: in the quadrant the coupling of the
edge nets to nets of swapped flops rose by 1,289 fF, to nets of moved cells
by 79 fF and to nets of repair cells by 46 fF, and to neighbours whose
routes were kept by 208 fF (their share of the 1.12). At the top, nets of
swapped flops added 128 fF. The nets that gained most are these:

==================  ==============================  ============  ===============================================  =========
Net                 Role                            fF before,    Neighbour that gained most (its flop)            Coupling
                                                    after                                                          after, fF
==================  ==============================  ============  ===============================================  =========
``_02599_``         converter 12, level 2 to 3      15.9, 33.2    ``select[4]`` and ``[5]`` of converter 12        13.8, 13.5
``_02380_``         converter 5, level 1 to 2       8.7, 18.2     ``select[4]`` and ``[5]`` of converter 11        7.4, 7.4
``_02381_``         converter 5, level 2 to 3       12.5, 18.9    ``select[5]`` of converter 5                     6.3
``tdc_edge[3]``     north leg, 575 um Metal4        75.7, 113.5   ``net6968``, scan input of converter 2's count   35.1
``tdc_edge[12]``    north leg                       83.1, 113.3   ``net7203``, converter 11's ``input_valid``      13.2
``tdc_edge[13]``    north leg                       78.5, 135.4   nets of swapped flops, all together              62.1
``net5``            ``edge_in5`` output, pixel 59   37.5, 51.9    ``hist_data[18]``                                7.0
top ``net1653``     top north leg                   41.4, 55.2    ``net2755``, on a swapped flop                   11.1
==================  ==============================  ============  ===============================================  =========

By role, the 16 north legs grew from 1,347 to 1,868 fF (x1.39), the 64
level-2 outputs from 597 to 765 fF (x1.28) and the 64 outputs of the
``edge_in`` buffers from 3,926 to 4,743 fF (x1.21). The 16 level-3
outputs, the hold cells, the latches and the pixel lines grew by about the
1.12 of the rules (the report's table of capacitance by role).

Cause
~~~~~

The swap stage gave 4,075 flops of the quadrant and 2,074 of the top a new
master and then removed the wires of every signal net on every changed cell
(``unroute_changed`` in ``flow/eco/common.tcl``), so sign-off counts 7,791
and 4,549 nets rerouted. The edge switch's own nets kept their wires, but
the rerouted nets took new tracks beside them. The worst are the select
nets of the converters' select registers, which end on the multiplexers'
select pins inside the switch fence and now couple to the level-1 and
level-2 outputs (mostly on Metal5), and the nets of the converters' input
and count registers, which now couple to the 575 um north legs on Metal4.
Which layer each new neighbour took was not read from the DEF. The mux4
outputs drive weakly, so 7 to 17 fF more on one of them costs 57 to 88 ps
at that level and 22 to 42 ps at the next. Because the added coupling lands
on a few converters (5 and 12 above all) and not on the shortest path, it
raises the longest path by 138 ps in the quadrant but the shortest by only
42 ps.

The earlier note in this record, that flops pushed near the north edge
moved cells of the edge paths and rerouted the edge nets, is not borne
out. The rerouting happened, but to the neighbours, not to the edge nets.

Plan for a native implementation on the updated kit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A native implementation of the same RTL for the 110 MHz grade must meet
3.4 ns and under 520 ps in a quadrant, and 4.0 ns and under 600 ps flat. The
frozen layout on the updated rules, which stands for a native build with
the same placement and routing, gives 2.197 ns and 313.5 ps in the quadrant
and 2.588 ns and 321.5 ps flat, so the limits are held with about 200 ps
of spread to spare. The trace shows that routing beside the edge nets can
take 60 to 75 ps of that, so the plan should keep the following:

- Route the switch's data nets (multiplexer outputs, the fan-out nets and
  the north legs) as a class of their own, before the other signal nets,
  with a non-default rule of double spacing on Metal4 and Metal5, or with
  shields. Other nets then cannot take the adjacent tracks, and no later
  repair or reroute can add the coupling seen here.
- Keep each converter's multiplexers together. In the frozen layout the
  multiplexer tree already spans 839 to 1,093 ps, 254 of the 283 ps of
  spread, because some level-2 outputs run 100 to 127 um on Metal5 and
  others 1 um. Short and equal inter-level wires shrink both the spread and
  the exposure to coupling.
- Route the select, enable and hold nets (``S0``, ``S1``, ``GATE``,
  ``B``) inside the fence on Metal2 and Metal3, away from the data nets on
  Metal5.
- Keep the switch fence, and the corridor of the north legs and pixel
  lines, clear of scan-flop padding and growth. A native build places
  ``sg13g2_sdfrbpq_2`` from the start, so no swap will happen, but a later
  ECO of the same kind would again reroute every net on its flops.
- Keep the port and fan-out buffers of the frozen flow (``edge_in``
  ``sg13g2_buf_4``, fan-out ``sg13g2_buf_4``, ``edge_out`` ``sg13g2_buf_8``)
  with ``dont_touch`` on the buffers and the switch's data nets, because
  none of them moved or changed and the uneven buffering that they prevent
  would widen the spread.
- Run the trace on the native layout before sign-off and hold the spread at
  350 ps in a quadrant and 400 ps flat, so that one ECO like this one still
  fits.

What was shown and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown: the figures of each case, the segments and arcs of every path, that
no cell or wire of the paths changed, and the capacitance and coupling of
each net before and after, all from sign-off's files and the two cross
extractions. Reasoned, not tried: that the neighbours were rerouted by the
swap stage rather than by the repair stages (the stage DEFs were not
compared), and every point of the plan above, none of which was tried on a
layout. The slews in the reports are the worst rising slew at each pin
over all paths, not only the traced one. Only the slow corner was traced,
and only the rising max-delay paths that the edge-path check times. Some
edge nets report coupling to their own nodes that grew without a change of
route (``net5``, 6.9 to 18.6 fF), which was not explained.
