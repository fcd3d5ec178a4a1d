Integration notes
=================

``tdca`` is a hard block of about 6,710 x 1,502 um on IHP SG13G2 (the exact
outline is in the README's results table). It sits between the SPAD array and
the photon counter to the south, the TDC bank to the north, the sequencer's
command stream to the east and the output formatter at the north-east corner.
Inside it are four hardened quadrant partitions and the top level. Its ports
and their behaviour are specified in the `interface specification
<interface.html>`__, and its layout and budgets in the `specification
<specification.html>`__.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``, one folder for each
kind of view, with a README in each folder that names the source of every file.
The views are those of the design after the kit's late release, which was
applied as an ECO on the frozen routed databases (``make eco``). Every scan
flop that the release bans was swapped for its drive-2 version, and the
parasitics were extracted with the capacitance of Metal2 to Metal5 raised by
12%. The ECO'd layouts of both levels contain none of the banned cells. The
banned cells and the ECO's stages are listed in the `specification
<specification.html>`__, sections "Kit update" and "ECO steps".

The views assume the IHP SG13G2 kit installed under ``$PDK_ROOT/ihp-sg13g2``,
together with the late release's changes as the ECO applies them. The kit
states no version number of its own. The newest entry of its change log
(``CHANGELOG.md``) is headed "Unreleased" and dated 2024-10-14, and its
``versions.txt`` lists only the tools that it was tested with. The release
notes of its standard-cell library give revision rev0.1.4 of 12 Jan 2026.

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C).

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - View
     - Files
     - Content
   * - GDS
     - ``tdca.gds``, ``tdca_quadrant.gds``
     - the block with its four quadrants merged, and the quadrant alone
   * - LEF
     - ``tdca.lef``, ``tdca_quadrant.lef``
     - outline, pins and obstructions of the block and of the quadrant
   * - netlists
     - ``tdca.v``, ``tdca_quadrant.v``
     - Verilog of the top and of ``tdca_quadrant``, written by the ECO's
       sign-off
   * - SPEF
     - ``tdca_<corner>.spef``, ``tdca_quadrant_<corner>.spef``
     - parasitics of the top and of the quadrant at each corner, extracted by
       the ECO's sign-off with the updated rules
   * - SDC
     - ``tdca_<mode>.sdc``, ``tdca_quadrant_<mode>.sdc``
     - constraints of the top and of the quadrant in the modes ``func``,
       ``shift`` and ``bist``
   * - Liberty, block
     - ``tdca_<corner>.lib``
     - the block's timing model at each corner, which the chip top times
       against
   * - Liberty, quadrant
     - ``tdca_quadrant_<corner>.lib``
     - the quadrant partition's own timing model at each corner, with which
       the block's top level was timed
   * - pin order by edge
     - ``tdca_north.csv``, ``tdca_east.csv``, ``tdca_south.csv``,
       ``tdca_west.csv``
     - every signal pin of one edge with its layer, direction and position
       from the west end of the edge (south end on the east and west edges)
   * - pin order by neighbour
     - ``tdca_tdc_bank.csv``, ``tdca_formatter.csv``
     - the pins that face the TDC bank and the output formatter (see
       `Neighbour pin files`_)

The Liberty views are written by the layout flow on its own extraction with
the same updated rules and sign-off's capacitance spread at each corner. The
SPEF files come from sign-off's extraction. No signal pin lies on the west
edge, so ``tdca_west.csv`` holds only its header.

Instantiation
-------------

The block is hardened with two hit lanes per quadrant and takes no parameter.
Hold ``scan_en`` and ``scan_mode`` at 0 in functional use.

.. code-block:: verilog

   tdca u_tdca (
     .clk_core      (clk_core),
     .clk_fmt       (clk_fmt),
     .rst_core_n    (rst_core_n),
     .rst_fmt_n     (rst_fmt_n),
     .pixel_edge    (macropixel_edge),
     .tdc_edge      (tdc_start),
     .tdc_valid     (tdc_valid),
     .tdc_code      (tdc_code),
     .cmd_valid     (sequencer_valid),
     .cmd_data      (sequencer_data),
     .cmd_ready     (sequencer_ready),
     .readout_valid (formatter_valid),
     .readout_data  (formatter_data),
     .readout_first (formatter_first),
     .readout_ready (formatter_ready),
     .intensity_in  (counter_intensity),
     .intensity_out (formatter_intensity),
     .scan_en       (scan_en),
     .scan_mode     (scan_mode),
     .scan_in       (scan_in[7:0]),
     .scan_out      (scan_out[7:0])
   );

Pin order
---------

The block's indices follow the quadrants from west to east.

=================================  ================================================
Signal                             Index
=================================  ================================================
pixel p of quadrant q              ``pixel_edge[64q+p]``
converter c of quadrant q          n = 16q+c in ``tdc_edge[n]`` and ``tdc_valid[n]``
code of converter n                ``tdc_code[14n+13:14n]``, least significant bit at 14n
intensity bus west of quadrant 1   ``intensity_in[71:0]`` and ``intensity_out[71:0]``
intensity bus east of quadrant 1   ``intensity_in[143:72]`` and ``intensity_out[143:72]``
=================================  ================================================

The 64 ``pixel_edge`` pins of a quadrant lie on the south edge under its
centre column, and its 256 converter pins lie on the north edge above the same
column. Within each group the pins run in index order from west to east.
Connect the TDC bank so that converter n returns its own code on
``tdc_valid[n]`` and ``tdc_code[14n+13:14n]``, because the block tags each
code with the pixel that it armed on ``tdc_edge[n]``.

Neighbour pin files
~~~~~~~~~~~~~~~~~~~

Two of the pin-order files list the pins that face a neighbour, one row per
bit with the columns ``port``, ``edge``, ``order``, ``layer``, ``x_um`` and
``y_um``. Every pin in them is on the north edge, and ``order`` counts the
pins of the file along that edge from 0 at the west end towards the east.
``x_um`` and ``y_um`` give the centre of the pin shape in um from the block's
origin, and ``layer`` is Metal2 or Metal4.

======================  ========================================================  ======
File                    Ports                                                     Pins
======================  ========================================================  ======
``tdca_tdc_bank.csv``   ``tdc_edge``, ``tdc_valid``, ``tdc_code``                 1,024
``tdca_formatter.csv``  ``readout_valid``, ``readout_data``, ``readout_first``,   211
                        ``readout_ready``, ``intensity_out``
======================  ========================================================  ======

The pin counts are those of ``scripts/pin_order.py --neighbours`` on the ECO'd
top's DEF (``build/eco/tdca/final.def``).

Clocks
------

``clk_core`` runs at 100 MHz and ``clk_fmt`` at 80 MHz. They are asynchronous,
so declare them as asynchronous clock groups at the chip top. Both pins are at
the centre of the north edge. The TDC bank and the sequencer must use
``clk_core``, and the formatter and the photon counter ``clk_fmt``.

The block's Liberty gives the insertion delay of each clock as two tables
against the transition at the clock pin. ``min_clock_tree_path`` is the
earliest arrival of the clock at a register inside the block and
``max_clock_tree_path`` the latest, with the quadrants' own trees included.
Balance the chip's clock tree with these figures. The table below gives the
rising edge at a transition of 0.0966 ns, the tables' point nearest 0.1 ns.
At 0.33 ns every figure is 0.05 to 0.10 ns higher. For other transitions,
read the tables themselves.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min
     - ``clk_core`` max
     - ``clk_fmt`` min
     - ``clk_fmt`` max
     - Liberty (sha256)
   * - slow
     - 1.83 ns
     - 3.08 ns
     - 2.02 ns
     - 2.80 ns
     - ``tdca_slow.lib`` (fe2a81b3752e)
   * - typ
     - 1.17 ns
     - 1.92 ns
     - 1.27 ns
     - 1.75 ns
     - ``tdca_typ.lib`` (2df96010dbe3)
   * - fast
     - 0.80 ns
     - 1.25 ns
     - 0.85 ns
     - 1.16 ns
     - ``tdca_fast.lib`` (f0d26b61a52b)

The figures were read from ``build/eco/tdca/tdca_<corner>.lib``, written by
``make eco`` with the ECO flow of commit a20b0ac. ``make handoff`` copies
these files unchanged into ``build/handoff/lib/``.

Resets
------

``rst_core_n`` and ``rst_fmt_n`` are asserted low and asynchronously, and may
be asserted at any time, either alone or both together. Each is released
through a two-stage synchronizer inside the block, so the release need not be
synchronous. Keep both clocks running during and after a reset, because each
side of the readout FIFO empties itself on its own clock after the other
side's reset, and no word moves until both have done so. While ``rst_core_n``
is asserted ``cmd_ready`` is low, and while ``rst_fmt_n`` is asserted
``readout_valid`` is low. A ``rst_core_n`` alone never changes
``readout_valid`` between ``clk_fmt`` edges, but it can cut a frame short.
The formatter must therefore take ``readout_first`` as the start of a frame
and discard a frame that it has not finished when ``readout_first`` comes.
After a ``clk_core`` reset, send CLEAR before the next acquisition, because
the counts keep their contents, except that a word being written as the reset
asserts can be corrupted, and a hit in flight is lost. A CLEAR sent before the
quadrants are drained again is refused. The `interface
specification <interface.html>`__ gives what each reset does alone.

Intensity bus
-------------

The block carries the photon counter's 144-bit bus from ``intensity_in`` on
the south edge to ``intensity_out`` on the north edge through exactly three
registers on ``clk_fmt``. These three stages belong to the photon counter's
pipeline, so count them in its latency. ``rst_fmt_n`` sets the stages to zero,
and ``rst_core_n`` leaves them alone.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Each
runs through its segment in every quadrant from west to east and then through
the top. Chains 6 and 7 also hold the ``clk_fmt`` registers, with lockup
latches where the clock changes. Shift at 25 MHz at most, with ``scan_en`` and
``scan_mode`` at 1 and both clocks driven by the test clock. ``scan_mode``
holds the block's resets inactive and enables every clock gate. The macros are
not on the chains. Test them with the BIST command on the command stream,
which reports a result bit for each of the 18 memories. The chain lengths are
in the README's results table.

Power
-----

The block has one supply pair, VDD and VSS, whose pins are TopMetal2 straps
running east to west across the block. The memories' array supply is joined to
VDD inside. The block uses TopMetal1 and TopMetal2 for its own grid, so the
chip grid must connect to these pins and not route signals across the block on
those layers.

The block keeps its static drop within 3% per rail, measured from its supply
pins. That is 1.0% in the top's grid and 2.0% in each quadrant's. The chip
grid's drop up to the pins comes on top of this and belongs to the chip's own
budget. The measured drops are in the README's results table.

The block contains filler cells but no metal or Activ fill, and its density
was not checked. Both are left to the chip. Fill the block's area together
with the chip's and check density there.

Timing at the chip top
----------------------

The block's Liberty and SDC assume these external delays at its pins, at the
slow corner.

============================================  ==============  ====================
Ports                                         Clock           External delay
============================================  ==============  ====================
``tdc_valid``, ``tdc_code`` in                ``clk_core``    4.5 ns
``cmd_valid``, ``cmd_data`` in                ``clk_core``    5.0 ns
``cmd_ready`` out                             ``clk_core``    5.0 ns
``readout_valid``, ``readout_data``,          ``clk_fmt``     5.6 ns
``readout_first`` out
``readout_ready`` in                          ``clk_fmt``     5.6 ns
``intensity_in`` in, ``intensity_out`` out    ``clk_fmt``     4.4 ns
``scan_in`` in, ``scan_out`` out              test clock      16 ns at 25 MHz
============================================  ==============  ====================

The edge path from a ``pixel_edge`` pin to a ``tdc_edge`` pin is
combinational. Inside the block it is held to 4.0 ns with a spread under
600 ps over the 1,024 paths of each quadrant.

=============================================  ==========  ==========
Leg                                            Delay       Spread
=============================================  ==========  ==========
south leg, block pin to quadrant pin           0.2 ns
north leg, quadrant pin to block pin           0.4 ns
both legs                                      0.6 ns      80 ps
quadrant pin to pin                            3.1 ns      400 ps
block pin to pin at freeze                     3.7 ns      480 ps
specification                                  4.0 ns      600 ps
=============================================  ==========  ==========

The chip top times its own legs outside the block: from each macropixel's
output to its ``pixel_edge`` pin, and from each ``tdc_edge`` pin to its
converter's input. A delay that differs from pixel to pixel is removed by that
pixel's ``OFFSET`` register. A delay that differs from converter to converter
is not, because a pixel is steered to any of its quadrant's 16 converters.
Match the 16 ``tdc_edge`` wires of each quadrant to their converters for that
reason. The measured delay and spread of the block are in the README's results
table.

Estimates
---------

These parts of the views rest on the memories' own models and are estimates:

* timing inside the block around the 18 memories, which comes from the kit's
  timing model of the macro and not from an extracted netlist
* hold at the fast corner around the memories, whose fast model is
  characterized at -55 C against the cells' -40 C
* power and static IR drop, because the memories' model gives no output
  internal power and no leakage

110 MHz grade
-------------

The 110 MHz grade is a speed grade of this block for a sensor variant that
runs ``clk_core`` at 110 MHz (period 9.09 ns). Its current release is 1.1.1:
release 1.1's quadrant, built natively from the frozen RTL on the kit's late
release, and a top built from the frozen RTL with release 1.4's four mends at
the ports (interface specification, "Refusals", "Resets"), synthesized and
laid out again. It has no late-hit bin, ``DEAD_TIME`` resets to 4 and status
word 0 [55:48] reads 0. It takes release 1.0's place at the chip top without a
change there: its die, pins, pin layers and pin order at both levels are those
of release 1.0's ECO'd layouts, which release 1.1 kept. Sign-off's frozen
check compares the new top with release 1.1's top, and the quadrant with
release 1.0's ECO'd quadrant, and finds the pins, their order and the outline
unchanged. Everything else in these notes holds for the grade, except the
clock period and the figures below, and the timing of a second STATUS, which
waits until the frame ahead of it has moved, as in release 1.4.

``make handoff-grade-stream-fixes`` builds the grade's views into
``build/grade_110/stream_fixes/handoff/``, in the same folders and with the
same file names as release 1.0's. Take again every file of the top: GDS, LEF,
Liberty per corner, netlist and SPEF. The quadrant's files equal release
1.1's. The SDC files carry the period of 9.09 ns and equal release 1.1's
hand-off files as commit c302596 writes them (``make
grade-stream-fixes-handoff-sdc-check``). The self-test mode's file reads the
functional one beside it in the hand-off folder (``source tdca_func.sdc``), so
run it from that folder. The pin-order files equal those of release 1.1's top
(``make grade-stream-fixes-handoff-pin-order-check``).

The top's scan chains differ from release 1.1's, because the top was placed
again, so its test patterns must be generated again. The quadrant's chains are
release 1.1's.

The top's port budgets are release 1.0's in ns: the converter codes 4.5 ns,
the command stream 5.0 ns in and out, the readout stream 5.6 ns and the
intensity bus 4.4 ns, on ``clk_fmt`` at 80 MHz as before. The blocks outside
must meet them at 110 MHz, which leaves the TDC bank and the sequencer the
same delays as in release 1.0. The edge path stays within 4.0 ns with a
spread under 600 ps.

The top's Liberty gives these insertion delays, at a transition of 0.0966 ns
at the clock pin, rising edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min
     - ``clk_core`` max
     - ``clk_fmt`` min
     - ``clk_fmt`` max
     - Liberty (sha256)
   * - slow
     - 1.98 ns
     - 2.96 ns
     - 1.92 ns
     - 2.82 ns
     - ``tdca_slow.lib`` (f75eb1c5592f)
   * - typ
     - 1.25 ns
     - 1.87 ns
     - 1.20 ns
     - 1.75 ns
     - ``tdca_typ.lib`` (90496ef403b3)
   * - fast
     - 0.82 ns
     - 1.24 ns
     - 0.81 ns
     - 1.15 ns
     - ``tdca_fast.lib`` (a2dfec3cf8d7)

The figures were read by ``scripts/clock_insertion.py`` from
``build/grade_110/stream_fixes/tdca/tdca_<corner>.lib``, written by ``make
grade-stream-fixes`` with the flow of commit 91b8411. They are 0.04 to 0.46 ns
later than release 1.1's (1.61 to 2.82 ns for ``clk_core`` at slow), so
balance the chip's trees again with these figures.

Release 1.2: late-hit bin and spare cells
-----------------------------------------

Release 1.2 adds ``CONTROL.LATE_BIN`` (register 0x47, bit 1; interface
specification, "Late hits"), which counts a valid hit past bin 127 in bin 127,
and spare cells at both levels. It is a functional ECO on release 1.0's
ECO'd layouts at 100 MHz: the die, the pins, their layers and order, the
macros and every base cell keep their places, and no port changes. Firmware
that never writes bit 1 sees release 1.0's behaviour. Releases 1.0 and 1.1
ignore the bit.

``make handoff-late-bin`` builds the release into ``build/late_bin/handoff/``
with release 1.0's folders and file names, plus ``spares/``. Take again every
file that depends on the layout: GDS, LEF, Liberty per corner, netlists and
SPEF of both levels. The SDC files equal release 1.0's hand-off files
as commit 247e7a6 wrote them (``make late-bin-handoff-sdc-check`` compares
them with that commit's checksums), and the pin-order files equal release
1.0's. The top's Liberty gives the same clock insertion delays as release
1.0's ECO'd top at every corner (``scripts/clock_insertion.py`` on
``build/late_bin/tdca/tdca_<corner>.lib``, sha256 478e7915640c slow,
ce641d690690 typ and e8ceb1685da5 fast, written by the flow of commit
f7a38ff): clk_core 1.83 to 3.08 ns at slow, 1.17 to 1.92 ns at typ and 0.80
to 1.25 ns at fast, clk_fmt 2.02 to 2.80, 1.27 to 1.75 and 0.85 to 1.16 ns.

The new register sits on quadrant chain 1, so chain 1 of each quadrant has
512 flops and the top's chain 1 has four more than in release 1.0. The
quadrant chains hold 511, 512, 512, 511, 511, 512, 511 and 512 flops, and the
top's chains 2,252, 2,257, 2,257, 2,252, 2,253, 2,257, 2,462 and 2,466. The
spare flops are on no chain.

Spare cells
~~~~~~~~~~~

``spares/tdca_quadrant_spares.csv`` and ``spares/tdca_spares.csv`` list every
spare cell with its group, cell, place (lower-left corner, um) and
orientation. A quadrant group holds an inverter, a buffer, two NAND2 and two
NOR2 gates, and 34 of the 42 groups (``spare_000`` to ``spare_033``) a drive-2
scan flop as well. A top group holds an inverter, a buffer, a NAND2 and a NOR2
gate, and 12 of the 98 groups (``spare_000``, ``spare_008`` and so on to
``spare_088``) a scan flop as well. Every row
site outside a hard placement blockage lies within 200 um of every cell of a
group, counted as x plus y. The rows in the top's channels between the
quadrants lie under hard blockages, take no cell, and are farther.

Each spare input is held low by a tie cell of its group (``spare_NNN_tie_I``),
and each output is open. For a metal-only fix:

1. Choose spares from a group near the logic to be changed.
2. Disconnect the used inputs from the tie net and connect them to the
   signals they need, and connect the outputs. Leave unused inputs tied.
3. A spare flop needs its clock from a nearby leaf of the clock tree, its
   reset from a leaf of the reset tree and its scan enable from the scan
   enable tree. Leaves carry eight loads at most, the kit's fanout limit.
4. Route only the changed nets, keep the base layers, and check timing,
   antennas and the scan chains again. Adding a spare flop to a chain
   changes that chain's length.

Release 1.3: metal-only ECO
---------------------------

Release 1.3 changes two fields (interface specification, register table and
status frame): ``DEAD_TIME`` resets to 6 in place of 4, and status word 0
carries ``REVISION`` 0x13 in bits 55:48, which read 0 in releases 1.0 to 1.2.
Firmware that writes ``DEAD_TIME`` after each reset sees no other change. No
port changes.

The change is made in metal alone on release 1.2's layouts: every cell, fill
and tie cell keeps its master and place, and the chip keeps every base mask.
Only the spares below are wired in, and only the nets whose connections
change are routed again (five in the quadrant, fifteen at the top). The
layers that differ from release 1.2's GDS are the same at both levels, and
no other layer changes (``masks/`` in the hand-off lists them with the area
of each difference):

========  ===================================================
Level     Changed layers
========  ===================================================
quadrant  Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
top       Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
========  ===================================================

The top's list includes its four quadrants' changes. Metal1, TopVia1,
TopMetal1, TopVia2, TopMetal2 and every layer below Metal1 are unchanged.

``make handoff-metal-eco`` builds the release into
``build/metal_eco/handoff/`` with release 1.2's folders and file names, plus
``masks/``. Take again the GDS, the netlists and the SPEF of both levels, and
the Liberty files, whose figures move by a fraction of a picosecond. The LEF
files are the same files as release 1.2's. The SDC files equal release
1.0's hand-off files as commit 247e7a6 wrote them, and the pin-order files
equal release 1.2's (``make metal-eco-handoff-sdc-check`` and
``metal-eco-handoff-pin-order-check``). The top's clock insertion delays are
release 1.2's at every corner. The scan chains hold the same flops in the
same order.

``spares/`` lists every spare as before, with a column ``used_for`` that
names the function, distance and register of each spare that this release
uses:

=========  ===============================  ===================================
Level      Used spares                      Function
=========  ===============================  ===================================
quadrant   ``spare_008_inv_2_0``            ``DEAD_TIME`` payload inverter
top        ``spare_058_inv_1_0``,           inverter and NAND, FIFO word bit 48
           ``spare_058_nand2_1_0``
top        ``spare_006_inv_1_0``,           inverter and NAND, FIFO word bit 49
           ``spare_006_nand2_1_0``
top        ``spare_077_inv_1_0``,           inverter and NAND, FIFO word bit 52
           ``spare_077_nand2_1_0``
=========  ===============================  ===================================

Each used spare's inputs were taken off their tie cell. The tie cells stay,
with fewer loads.

Release 1.4: stream fixes
-------------------------

Release 1.4 changes no port, register or field but ``REVISION`` (0x14). The
sequencer sees four rules mended (interface specification, "Refusals",
"Status frame" and "Resets"): a START or CLEAR in the cycle after a BIST
header is taken unless that BIST starts, a STOP no longer makes a START of
the same quadrant refused in the following cycles, a status frame that a ``clk_fmt`` reset cut is sent again whole with
its flags, and a READOUT whose words a ``clk_fmt`` reset kept from moving is
flagged in status 0 bit 34, also once all of them were in the FIFO. A STATUS
that follows another now waits until the first frame has moved, so firmware
that polls status back to back sees each answer 16 to 17 ``clk_core`` cycles
later than before. A CLEAR of a quadrant with nothing armed is taken from 9
cycles after its STOP.

The quadrant is release 1.3's layout, unchanged: its GDS, LEF, Liberty,
netlist and SPEF are release 1.3's files. The top is laid out again, with
release 1.0's outline, pins, pin order and channels, on the updated kit.
``make handoff-stream-fixes`` builds the release into
``build/stream_fixes/handoff/`` with release 1.3's folders and file names,
without ``masks/``. Take again the top's GDS, LEF, Liberty, netlist and SPEF.
The SDC files equal release 1.0's hand-off files as commit 247e7a6 wrote them,
and the pin-order files equal release 1.0's
(``make stream-fixes-handoff-sdc-check`` and
``stream-fixes-handoff-pin-order-check``).

The top's clock trees are new, so take its insertion delays from the new
Liberty when you balance the chip's trees. Its scan chains hold other flops
in another order than release 1.3's (8 chains of 2,266 to 2,473 flops with
the quadrants' segments), so generate the top's test patterns again. The
quadrant's chains are unchanged.

``spares/`` lists the quadrant's spares with release 1.3's used spares marked,
and the new top's 519 spares in 99 groups, all free. Each lies within 197.5 um
of every site outside the channels and takes 1.93% of the top's logic area.
