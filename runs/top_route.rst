Top clock trees and routing
===========================

The top was taken from its placed database to a routed database, GDS and a
picture with the stages ``cts``, ``route`` and ``finish`` of
``flow/top_route.mk`` and the GDS merge. Each stage takes 6 to 40 s on four
threads, and ``make top-final`` runs them all from the placed database in
about two minutes. Slacks are in ns, setup at the slow corner and hold at the
fast corner, from the router's extraction unless a line names sign-off.

Clock trees
-----------

A trunk laid by hand as an H, with the tree builder hanging the top's
registers and each quadrant's pin from its four leaves, left the leaves'
trees unbalanced. The builder balances the trees of the nets it is given
only within each, and the top's clk_core registers came out 0.55 ns apart,
the quadrant pins 1.51 to 1.98 ns. The builder's own tree from the clock pin
at the centre of the north edge reached the four quadrant pins within 81 ps
of each other, and is the one kept.

The builder takes the quadrant's insertion delay from its timing view, but
left the top's registers up to 0.17 ns later than the quadrants' registers.
The tree stage delays each quadrant pin by whole ``sg13g2_buf_2`` buffers
placed at the pin, and keeps a buffer only while the quadrant's registers
stay no later than the top's at the fast corner. In one run a buffer that
overshot by 0.13 ns at two quadrants cost 896 hold buffers on their
converter inputs, whose registers sit at the pins.

The FIFO SRAMs' clock pins are moved four levels up their trees, about
0.75 ns ahead of the registers at the slow corner, since the SRAMs' inputs ask
up to 0.94 ns of hold. Hold buffers at the FIFO fell from 145 to 56.

Shift mode
----------

The first partial sign-off run failed hold in shift mode by 0.81 ns at the
slow corner on 15 endpoints, all at synchronizers between the clocks
(``u_bist_control.u_read_port.reply`` to ``u_sync_reply.capture[0]``).
Shift mode runs both clocks from one tester source, and the clk_fmt tree
(1.43 ns) arrived 1.2 ns ahead of the clk_core tree, which waits for the
quadrants' insertion delay. A chain of ``sg13g2_buf_2`` at the clk_fmt root
now brings clk_fmt to clk_core's arrival.

That left 2 endpoints at -0.148 ns
(``u_readout_fifo.read_gray[7]`` to ``u_sync_read_gray.capture[7]``), from
the skew between single registers of the two trees. Both repair steps now
lift the functional constraints' hold exceptions between the clocks, so that
hold repair sees the synchronizers' inputs as shift mode times them. The
functional mode loses nothing by it, since those paths keep their 4.0 ns
bound.

Ports and edge path
-------------------

Routing spread the top's legs of the edge path over 87 to 124 ps, against
80 ps, because repair sized the feedthrough buffers of ``tdc_edge`` between
``sg13g2_buf_1`` and ``sg13g2_buf_8``. The tree stage now sets every
``pixel_edge`` and ``tdc_edge`` buffer to ``sg13g2_buf_4`` and keeps all port
buffers under ``set_dont_touch``. The 8 ``scan_in`` ports, which port
buffering skips under case analysis, get a buffer of their own after
sign-off's ``electrical`` check failed on them.

================  ==================  ==================
Legs              sizes free          one drive, kept
================  ==================  ==================
delay, both       0.37 to 0.40 ns     0.37 ns
spread, slow      87 to 124 ps        34 to 39 ps
spread, fast      36 to 50 ps         17 to 19 ps
================  ==================  ==================

Flat, with both levels' sign-off parasitics (``scripts/edge_paths.py``), the
edge path is 2.36 to 2.37 ns at the slow corner with a spread of 296 to
303 ps over each quadrant's 1,024 paths, against 3.7 ns and 480 ps.

Floorplan
---------

Against the widened quadrant the detailed router stopped on ``DRT-0073``, with
11 scan pins of quadrants 2 and 3 out of reach under the FIFO SRAMs. The
floorplan took the columns as 160 um wide, while the quadrant's pins span
247 um. It now takes each column's span from the quadrant's LEF pins plus
4 um, 255.4 um, and the FIFO pair keeps gaps of 8.71 um between the columns.

Routing
-------

Global routing overflowed by 1 to 9 tracks at the edges of the interface
stages' regions, where cells pile up, with adjustments of 0.3 on Metal3 and
0.1 on Metal5. The strip carries mostly east to west traffic, so the
horizontal layers now keep the platform's 0.05, and Metal2 keeps 0.3 for the
pin escapes. Global routing ends without overflow before and after repair,
and the route stage stops on any overflow.

Sign-off's antenna check failed on one converter input, because hold repair
on the global routes had split its net from the diode at the quadrant pin
(``u_quadrant3/tdc_code[23]``, ratio 282 against 200). The diodes are now
placed after that repair.

Hold padding uses buffers only, because the kit update bans the delay cells.
Behind the tree a margin of 0.08 ns padded some 500 converter inputs whose
slack lies between 0.05 and 0.08 ns with over 1,000 buffers, so the margin
there is 0.05 ns. On the global routes it stays at 0.08 ns, because
extraction read the clock at the outer quadrants up to 0.06 ns later than the
estimate, and a margin of 0.05 ns ended at -0.008 ns.

Run table
---------

Each run started from the top's placed database against the routed quadrant's
views of its time. DRC counts the router's markers, because the kit's deck
had not finished at the time of writing. Area is standard-cell area without
fill.

=============  ==================  ========  =====  ========  ========  =====  ==========
Run            Stage reached       WNS       TNS    Hold      Overflow  DRC    Area (mm2)
=============  ==================  ========  =====  ========  ========  =====  ==========
top route 1    detailed route      +0.75     0      +0.04     0         0      n/a
top route 2    partial sign-off    +0.54     0      +0.039    0         0      0.224
top route 3    partial sign-off    +0.45     0      +0.047    0         0      n/a
top route 4    partial sign-off    +1.01     0      -0.148    0         0      0.228
top route 5    partial sign-off    +1.08     0      +0.041    0         0      0.228
=============  ==================  ========  =====  ========  ========  =====  ==========

Route 1 spread the edge path's legs over 87 to 124 ps. Route 2 kept the port
buffers on one drive and failed sign-off's antenna check on one net. Route 3
placed the diodes after repair. Route 4 balanced the quadrants at the fast
corner, clocked the FIFO SRAMs early and padded hold with buffers only, and
missed shift-mode hold at two synchronizers. Route 5 times hold between the
clocks in repair, and its figures are sign-off's, setup at the slow corner in
the functional mode and hold at the fast corner in every mode.

Route 5 holds 12,758 cells besides fill: 9,224 of logic and port buffers,
1,904 antenna diodes, 1,229 hold buffers and 401 clock buffers. The scan
shift simulation passes on its routed netlist with every chain whole, and
chains 6 and 7 pass one lockup latch each and end on clk_fmt registers.

Later runs
----------

The whole runs of this layout are in `the sign-off record <signoff.rst>`__.
The layout was rebuilt for the interface change of commit c4757c2, and its
sign-off runs are in `the record of those runs <top_fixes.rst>`__.
