Quadrant clock tree and routing
===============================

The quadrant was taken from its placed database to a routed database, GDS and
timing views with the stages ``cts``, ``route``, ``finish`` and ``views`` of
``flow/route.mk``. Each stage takes 10 to 20 s on four threads, and
``make quadrant-final`` runs all of them from the placed database in under
two minutes. Slacks below are in ns, setup at the slow corner and hold at the
fast corner, from the router's extraction unless a paragraph names sign-off.

Clock tree
----------

The register tree is built with clusters of at most 8 sinks and a skew bound
of 150 ps. The four SRAMs' 16 clock pins are taken off the clock net before
the tree is built and hung on a branch of their own, two buffers deep, off the
clock pin. The first branch had one trunk buffer at the pin and an arm buffer
on each side of the column, which drives the clock pins of the SRAM above it
and of the one below it. Its lead over the bank registers was 0.71 to 0.72 ns
at the slow corner, because the trunk buffer drove 1.5 mm of wire. A trunk
buffer for each side brought it to 0.78 to 0.80 ns in a scratch run. In the
final build the register tree came out about 50 ps faster (1.10 to 1.17 ns by
the tree builder), and the lead is 0.70 to 0.72 ns.

==========  ===============  ================  ===============
Bank        SRAM clock (ns)  Registers (ns)    Lead (ns)
==========  ===============  ================  ===============
0           0.505            1.211             0.706
1           0.495            1.211             0.716
2           0.506            1.206             0.701
3           0.495            1.211             0.716
==========  ===============  ================  ===============

These are late arrivals at the slow corner with the 5% derate, on the router's
extraction of the final build. Each SRAM is two buffers and about 1.3 mm of
wire from the clock pin, so a lead of 0.8 ns needs a later register tree.

Reset and scan enable trees
---------------------------

Placement left the reset net (``rst_core_n`` ORed with ``scan_mode``) and
``scan_en`` as chains of 947 and 815 buffers, 33 and 30 levels deep. The clock
tree stage strips these buffers and inverters and rebuilds each net as a tree
of four levels (512, 64, 8 and 1 buffers) over groups of at most eight loads,
split at the median of their wider side. Two ``scan_en`` loads that took the
enable inverted get a tree of their own behind one inverter. Recovery at the
slow corner then meets with 3.6 ns to spare.

Port buffers
------------

Sign-off run 2 failed ``electrical`` on 102 ports that met logic with no
buffer between (``bist_fail[0]``, ``bist_start`` and others). The clock tree
stage now puts a ``sg13g2_buf_2`` behind each input and ahead of each output
that has none, 359 in all, sizes them with the trees and keeps them under
``set_dont_touch``. They also took over much of the hold padding at the
converter inputs (640 hold buffers before, 380 after).

Hold padding
------------

Hold repair pads with buffers only. With the delay cells allowed, it put 191
of ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` on the converter
input registers, which the kit update would turn into some 600 changed
instances against its allowance of 850. The hold buffers of the final build
take 0.61% of the cell area.

Routing
-------

Global routing with the adjustments of a larger IHP block (0.5 on Metal2, 0.4
on Metal3, 0.15 above) overflowed by 2,158 tracks on 1,565 gcell edges, all in
the column where the 385 north pins come down on Metal2 and Metal4. At 0.3,
0.3 and 0.1, 3 tracks still overflowed at the column's edge beside the
north-west SRAM (tightest area x 691 to 720 um, y 994 to 1,022 um). At 0.15 on
Metal2 and Metal3 and 0.05 above, global routing ends without overflow, and
detailed routing reaches zero violations in under 10 s, so the lower
adjustments cost nothing here.

Antenna repair added 55 diodes on the global routes of route 2 and 15 more
inside detailed routing, and in route 3 the router cured its 157 violations
without diodes. Fill uses ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, with no
decap cells.

Design rule margin
------------------

Sign-off run 3 failed ``electrical`` on one pin: the BIST read enable
``u_hist_path.u_bist_b.mem_ren`` loaded its register with 302.9 fF against
300 fF at the slow corner. Sign-off reads the wires at their maximum RC, 12%
over the router's nominal extraction, which gave 271 fF for the same net.
Design rules are now repaired with 30% in hand, after the tree and again on
the global routes, which also leaves room for the kit update's 12% on Metal2
to Metal5. The worst capacitance slack then moved to a SRAM output pin with
0.05 pF to spare.

Netlist names
-------------

Sign-off run 1 stopped every netlist check at reading ``layout/final.v``. The
scan stitch had named the chain-end buffer and its output net alike
(``scan_tail_0``), which the netlist reader refuses. The net is now
``scan_tail_0_out``, the new trees and the SRAM branch name their nets with a
``_net`` suffix, and the finish stage stops on any net named like an
instance.

Sign-off
--------

Sign-off run 2 (route 2) passed every layout, timing and deck check:
placement, macros, grid, routing, antenna, drc, lvs, ir, power, corners,
parasitics, slack, clocks, crossings, structure, equiv and rtl. It failed
``electrical`` on the port buffers, which route 3 adds, and ``mutants`` and
``gatesim`` on the bench. ``test=window`` fails in gate-level simulation on
the synthesized netlist as well as on the routed one, so the layout is not
its cause. The worst slacks of run 2 are +1.13 ns (setup) and +0.036 ns (hold,
shift mode at the fast corner).

Sign-off run 3 (route 3) cleared the port buffers and failed ``electrical``
on the capacitance described above. It was stopped during its DRC run so that
run 4 could check the layout with the wider design rule margin.

Sign-off run 4 (route 4) passed placement, macros, grid, routing, antenna,
drc, lvs, ir, power, corners, parasitics, slack, clocks, electrical,
crossings, structure, equiv and rtl, and ended SIGNOFF FAIL. ``electrical``
and ``mutants`` failed only on pending rows that the run found nothing under,
and both rows are gone. ``gatesim`` still fails ``test=window`` on both
netlists, and ``record`` needs a whole run with ``--record``.

======  ===========  ============  ===========
Mode    Corner       Setup (ns)    Hold (ns)
======  ===========  ============  ===========
func    slow         +1.097        +0.283
func    typical      +1.881        +0.163
func    fast         +2.313        +0.094
shift   slow         +1.097        +0.307
shift   fast         +2.313        +0.088
bist    slow         +1.097        +0.283
bist    fast         +2.313        +0.094
======  ===========  ============  ===========

The static drop is 0.04% on VDD and 0.05% on VSS, against 2.0%.

The edge paths of route 4, on the router's extraction, are 1.942 ns long with
a spread of 291 ps at the slow corner, against 3.1 ns and 400 ps.

Run table
---------

====================  ==============  ======  =====  =======  ========  =====  ==========
Run                   Stage reached   WNS     TNS    Hold     Overflow  DRC    Area (mm2)
====================  ==============  ======  =====  =======  ========  =====  ==========
quadrant route 1      detailed route  +1.22   0      +0.09    2158      0      0.468
quadrant route 2      detailed route  +1.19   0      +0.10    0         0      0.472
quadrant route 3      detailed route  +1.15   0      +0.10    0         0      0.474
quadrant route 4      detailed route  +1.16   0      +0.09    0         0      0.475
====================  ==============  ======  =====  =======  ========  =====  ==========

Route 1 is the first set of adjustments, route 2 the layout of sign-off run 2,
route 3 adds the port buffers and a trunk for each side of the SRAM branch,
and route 4 the 30% design rule margin, which sign-off run 4 checks.
