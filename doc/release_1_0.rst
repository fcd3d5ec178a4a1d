Release 1.0: frozen build and kit-update ECO
============================================

Release 1.0 is commit b45d40c. It is ``tdca`` at 100 MHz as frozen, with the
kit update applied by ECO to both routed databases. The RTL is frozen at
commit c4757c2, and the frozen layout scripts are unchanged since commit
69457d9. The ECO is a script on the frozen databases (``flow/eco/``) and
changes no RTL or test, so it has no patch to apply.

.. image:: ../runs/quadrant_routed.png
   :width: 400px

The routed quadrant: four histogram SRAMs in the corners, the edge switch and
arm loop where the centre column crosses the middle band.

.. image:: ../runs/top_routed.png
   :width: 100%

The routed top: the four quadrants side by side, the two FIFO SRAMs in the
north strip, the intensity bus in the channels, the two clock trees and the
pin groups. The ECO'd top below is drawn the same way. Both pictures were
drawn by ``make top-routed-picture`` in a clean checkout of commit 38a3519,
from layouts whose DEF checksums equal release 1.0's (each picture prints its
DEF's checksum).

.. image:: ../runs/eco_top_routed.png
   :width: 100%

Release run
-----------

``make signoff`` in a clean clone of commit b45d40c rebuilt both levels from
the RTL to GDS, applied the kit update by ECO to both routed databases, ran
the sign-off of all four configurations with the release bars
(``--release``), every project check on the frozen and on the ECO'd layouts,
and built the hand-off views from the ECO'd layouts. All 35 steps passed in 1
hour 48 minutes. The banned-cell and change checks pass at both levels, and
the hand-off holds 30 files. ``signoff/pending`` is empty.

=================  ============  ======
Configuration      Verdict       Checks
=================  ============  ======
``quadrant``       SIGNOFF PASS  30
``tdca``           SIGNOFF PASS  31
``quadrant_eco``   SIGNOFF PASS  31
``tdca_eco``       SIGNOFF PASS  32
=================  ============  ======

The run is recorded in "Rebuild from a clean checkout", section "Release 1.0,
commit b45d40c", and the ECO in "Kit update by ECO". The equivalence proofs
(``make equiv-final`` and ``make survivors-proof``, under "Open points")
landed after the release commit. They add make targets and records, and
change no step of ``make signoff``.

Targets and results
-------------------

Frozen figures come from the release run of commit b45d40c (sign-off
``--release`` on the frozen layouts), ECO figures from the same run on the
ECO'd layouts. "Own" is one of the project's scripts in that run.

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 20 18

   * - Target
     - Specification
     - Frozen
     - ECO
     - Run
   * - Sustained hits per quadrant
     - 1,990 per 1,000 cycles or more
     - 2,000
     - 2,000
     - sign-off bench, test=workload
   * - Hit lanes
     - 2 planned, 1 to 3 accepted
     - 2
     - 2
     - sign-off bench
   * - clk_core, quadrant, every mode
     - 100 MHz at slow and fast
     - setup +0.969 ns, hold +0.097 ns
     - setup +0.606 ns, hold +0.083 ns
     - sign-off quadrant
   * - clk_core and clk_fmt, top, every mode
     - 100 MHz and 80 MHz
     - setup +1.115 ns, hold +0.027 ns
     - setup +0.639 ns, hold +0.040 ns
     - sign-off top
   * - Flat timing across the hierarchy
     - every mode and corner
     - setup +1.063 ns at slow, hold +0.027 ns at fast
     - setup +0.606 ns at slow, hold +0.040 ns at fast
     - own flat timing
   * - Edge path, quadrant
     - 3.4 ns and 520 ps after the update (3.1 ns and 400 ps at freeze)
     - 2.131 ns and 283 ps at slow
     - 2.269 ns and 379 ps at slow
     - own edge paths
   * - Edge path, flat
     - 4.0 ns and 600 ps (3.7 ns and 480 ps at freeze)
     - 2.506 ns and 288 ps at slow
     - 2.679 ns and 397 ps at slow
     - own edge paths
   * - Utilization, quadrant
     - 52%
     - 50.2% placed
     - 53.2% routed
     - own floorplan check
   * - Channels between quadrants
     - 40 um at most
     - 39.84 um
     - 39.84 um
     - own channel check
   * - Outline, quadrant
     - 2,040,000 um2 at most
     - 1,649.8 x 1,232.3 um, 2,032,966 um2
     - same
     - sign-off goals
   * - Outline, top
     - 10,100,000 um2 at most, about 4.5 : 1
     - 6,718.6 x 1,502.3 um, 10,093,158 um2, 4.47 : 1
     - same
     - sign-off goals
   * - Static IR drop
     - 2.0% quadrant, 1.0% top
     - 0.05%, 0.14%
     - 0.05%, 0.16%
     - sign-off ir
   * - Current density
     - technology LEF's DC limits
     - worst 0.105 of the limit (quadrant), 0.234 (top)
     - worst 0.110 (quadrant), 0.257 (top)
     - own current density
   * - Hold buffers
     - under 10% of cell area
     - 0.40%, 2.13%
     - 0.40%, 2.15%
     - own hold buffers
   * - Macro clock lead, quadrant
     - measured, with hold met at the macros (the plan's 0.8 ns was corrected)
     - 0.66 to 0.70 ns at slow
     - 0.70 to 0.75 ns at slow
     - own hold buffers
   * - DRC, LVS, antennas
     - no violation
     - clean
     - clean
     - sign-off
   * - Coverage
     - 90% lines and branches
     - quadrant 99.0% and 98.1%, top 98.7% and 98.1%
     - same RTL
     - sign-off coverage
   * - Mutants, release count
     - 85% and 70% caught
     - quadrant 93% and 90%, top 97% and 100%
     - same
     - sign-off mutants
   * - Banned cells
     - none
     - 4,075 and 2,074 ``sg13g2_sdfrbpq_1``
     - none
     - own banned-cell check
   * - ECO changes
     - 5% of standard cells beyond replacements
     -
     - 1.41% quadrant, 3.38% top
     - own change check
   * - Macros, pins, outline
     - fixed by the ECO
     -
     - unchanged
     - own change check, sign-off frozen

The quadrant synthesizes to 22,625 cells with 4,091 registers and places
27,655, or 27,664 after the ECO. The top synthesizes to 5,492 cells with
2,088 registers and places 12,731, or 12,815 after the ECO. The plan of
17,000 and 12,000 was corrected from these runs (specification, section
"Size and lane count").

Kit update
----------

The ECO replaced 4,075 banned scan flops in the quadrant and 2,074 in the top
(``sg13g2_sdfrbpq_1`` by ``sg13g2_sdfrbpq_2``), and no other banned master
was present. Beyond the replacements it changed 1.41% of the quadrant's
standard cells and 3.38% of the top's, against 5%. Macros, pins and outline
are unchanged.

The quadrant's macros see the clock 0.66 to 0.70 ns ahead of their bank
registers at the slow corner, and 0.70 to 0.75 ns after the update. The
specification gives these measured leads in place of the plan's 0.8 ns, with
the slack at the macro pins at every corner.

The router's own final report of the frozen top reads -0.016 ns of hold at
the slow corner, where sign-off reads +0.044 ns. The cause is the router's
nominal extraction with the platform's via resistance (record "Router's hold
against sign-off's"). The ECO extracts as sign-off does, within 7 ps on that
path.

Open points
-----------

The reasons are recorded in "Surviving mutants of the last sign-off".

* Two mutants survive, quadrant 3 and 94. Mutant 3 differs at ``hist_last``
  while ``hist_valid`` is low, which the interface specification does not
  define, so no test checks it. Mutant 94 differs only at the banks' read
  enable during reset, before the first clock edge, and no port was shown to
  see it.
* Quadrant mutant 99 and top mutant 27 are proved equal to the RTL at every
  port from reset (``make survivors-proof``). The proof of 99 holds the
  memories' address pins at 0 while their port is disabled, in both copies.
  This rests on the memory doing nothing while disabled, as its datasheet
  lists, and nothing here checks it.
* Quadrant mutant 30 is caught only by the quadrant's own testbench, which
  sign-off runs as an extra bench and which a release does not count.
* Sign-off's comparison of the routed quadrant with its RTL still rests one
  compare point (``ctl_dropped[2]``) on random cycles. The project's own
  proof, ``make equiv-final``, proves the routed netlist equal to the RTL with
  that point included (record "Routed quadrant against its RTL").
* The layouts have no metal or Activ fill, and the density rules were not
  checked at either level. Both are left to the chip.
* The installed kit states no version number of its own. The integration
  notes name what its files give.
