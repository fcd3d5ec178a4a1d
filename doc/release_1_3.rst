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
