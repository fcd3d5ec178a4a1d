Metal-only ECO (release 1.3)
============================

Release 1.3 changes release 1.2's routed quadrant and top in metal alone, so
that ``DEAD_TIME`` resets to 6 and status word 0 carries ``REVISION`` 0x13
(specification, section "Metal-only ECO (release 1.3)"). This record covers
the first build of the ECO, its sign-off runs with ``--record`` and the
project's checks of the new layouts. The release run is recorded in "Rebuild
from a clean checkout", section "Release 1.3".

Build
-----

``make metal-eco`` at commit 4897263 took both levels from release 1.2's
layouts (DEF sha256 87c689713538 and 9c9058ec7c99, as ``make late-bin``
rebuilt them) to final databases, GDS and views in 75 s. Later commits
changed the scripts' reports, not the layouts: every build since gives DEF
sha256 ca318db9e6f9 (quadrant) and ed51265a8487 (top).

The quadrant's edit found ``u_config.dead_time_stored[1]``, its load gate
``_30904_`` (``sg13g2_a22oi_1``), the complement ``_12703_`` on input A2 and
the payload ``net1241`` on B1, three inverters from ``cfg_data[1]``. It took
the nearest free spare inverter and swapped three pixel-side loads:

.. code-block:: text

   metal eco: DEAD_TIME bit 1 payload takes spare_008_inv_2_0 (sg13g2_inv_2), 127.0 um from _30904_
   metal eco: rebuffer1585/A moves to the complement
   metal eco: _32620_/B moves to the stored bit
   metal eco: _31119_/A1 moves to the stored bit
   metal eco: all 68244 cells as in the base
   metal eco: 5 changed nets, listed in build/metal_eco/quadrant/changed_nets.txt

The top's edit found the clear net of the sticky flags as the one buffer tree
that reaches all eight, counted the loads of its four nets (4, 2, 5 and 6)
and joined each NAND to the nearest net with a free load:

.. code-block:: text

   metal eco: sticky flags cleared by _01523_, driven by _04927_ (sg13g2_nand2_1)
   metal eco: fifo_data[48] takes _01537_, now with 3 loads
   metal eco: fifo_data[49] takes net3291, now with 6 loads
   metal eco: fifo_data[52] takes _01538_, now with 7 loads
   metal eco: all 354063 cells as in the base
   metal eco: 15 changed nets, listed in build/metal_eco/tdca/changed_nets.txt

A first version of the top's edit took each bit's inverter and NAND
separately, which put bit 48's inverter in group ``spare_058`` and its NAND in
``spare_006``, so the inverted value would have crossed between groups. Both
cells of a bit now come from the nearest group that holds both.

The detailed router routed the changed nets with no violation in its first
pass, in 1.3 s (quadrant) and 2.4 s (top), and ripped up no other net. The
wiring comparison of the final DEFs with release 1.2's:

.. code-block:: text

   compare_wiring: 28395 nets in both, 28391 with unchanged pins compared (1235 clock nets), 5 changed nets, 5 rerouted, 0 unchanged nets rewired, 2 special nets compared in 34.0 s
   compare_wiring: 12852 nets in both, 12843 with unchanged pins compared (453 clock nets), 15 changed nets, 15 rerouted, 0 unchanged nets rewired, 2 special nets compared in 15.8 s

The quadrant's LEF and the top's LEF are the same files as release 1.2's.
The quadrant views' clock latency (the clock-tree tables of ``clk_core``) is
unchanged at every corner (+0.00 ps), and the top's clock insertion delays are
release 1.2's.

Timing
------

The flow times every mode on the updated parasitics at the slow and fast
corners, and stops on any call for repair. None came, and every figure equals
release 1.2's flow figure to the picosecond but one, which gained 1 ps:

============  ======================  ======================
Level, mode   Release 1.2 (flow)      Release 1.3 (flow)
============  ======================  ======================
quadrant      setup +0.452 (func),    setup +0.453 (func,
              +0.824 (shift), hold    bist), +0.824 (shift),
              +0.086                  hold +0.086
top           setup +0.711 (func,     setup +0.712 (func,
              bist), +1.019 (shift),  bist), +1.019 (shift),
              hold +0.048             hold +0.048
============  ======================  ======================

Slack in ns, setup at slow and hold at fast. Sign-off's figures follow.

Masks
-----

``scripts/mask_layers.py`` compared each level's GDS with release 1.2's layer
by layer, by a hierarchical XOR in KLayout's deep mode (64 s for the
quadrant, 173 s for the top on four processes):

====================  ============  ============
Layer                 Quadrant um2  Top um2
====================  ============  ============
Metal2 (10/0)         33.1          155.9
Via1 (19/0)           0.32          1.63
Via2 (29/0)           1.37          7.29
Metal3 (30/0)         81.4          474.3
Via3 (49/0)           1.05          4.98
Metal4 (50/0)         90.5          496.2
Via4 (66/0)           0.90          3.83
Metal5 (67/0)         209.8         883.4
====================  ============  ============

No other layer differs: neither Metal1 nor any layer below it, nor the grid
layers (TopVia1 and TopMetal1 in the quadrant, TopVia2 and TopMetal2 at the
top). The top's areas include each quadrant's changes four times.

Function and equivalence
------------------------

Release 1.3's bench passes on the patched RTL at both levels (sign-off bench,
12 runs). On release 1.2's RTL the dead-time run fails on its first exact
check (``pixel 0 granted 5 cycles after its collection, expected 7 with
DEAD_TIME 6``) and the readout run on REVISION (``REVISION in bits 55:48 is
00, expected 13``). Each of the 16 one-bit mutants of ``DEAD_TIME_RESET`` and
``REVISION`` is caught by its own check, and a bench that asks only for "at
least DEAD_TIME + 1" misses six of them (``make metal-eco-mutants-case``).
The 16 one-bit mutants of one use of ``DEAD_TIME_RESET`` alone, as an ECO
that missed one of its two inverters would leave it, are caught too: those
of the store of a written value by the runs after writing 4 and 6, those of
the output by the run from reset (``make metal-eco-mutants-changed``, 32 of
32 in all, run at commit b84d44c).

The interface text had the gate enable rise "in the cycle after the grant";
the requirements (Edge switch) have it rise one cycle after the arm table
entry is written, which the RTL does: the entry is written at the edge that
ends the grant's cycle and the enable at the next, so the enable is first
high in the second cycle after the grant. The interface text now says so. A
converter whose enable opens with the select, a cycle early, passes all 12
runs of release 1.2's frozen bench, whose converter model allows a re-arm
``DEAD_TIME + 4`` cycles after a pixel's last code; release 1.3's bench, with
``DEAD_TIME + 5``, fails 6 of its 12 runs on it (``make
metal-eco-early-enable``), and a copy of it with the old gap is refused
(``make metal-eco-early-enable-case``).

The edit, route and finish stages stop on a changed cell and on a used spare
input left open or on a tie. ``make metal-eco-stops-case`` makes each fault
in memory on the routed quadrant (a cell moved by one site, a cell resized,
the used inverter's input put on a tie net, then left open) and calls the
stages' own checks: all four stop, and the unchanged database passes both.

Release 1.2's routed quadrant against release 1.3's RTL, registers paired by
name, differs at 65 points, ``u_config.dead_time_stored[1]`` and the 64
pixels' ``dead_count`` bit 1, and at none outside the change, with 13,593
points left undecided. Release 1.2's top differs at ``fifo_data[48]``,
``[49]`` and ``[52]`` alone, with 2 points undecided (the scan lockup latches
``scan_lockup_6`` and ``scan_lockup_7``). A copy of the quadrant with two
``ctl_dropped`` inputs crossed fails the judge.

Start-up reset
--------------

Sign-off's gate-level simulation runs the 12 bench runs on the top's
synthesized netlist from random start states. From seeds 1 and 3, six runs
failed on pixel 0's counts, while release 1.2's netlist passed with the same
seeds. The scarce run, for example::

   scarce: quadrant 1 pixel 0 bins 0 to 3 read 0000000000000000, expected 0000000000000001

The top's reset synchronizers drive ``core_rst_n`` and ``fmt_rst_n`` from
their second register. The bench asserted ``rst_core_n`` and ``rst_fmt_n``
1 ns after time 0, before any clock edge, so a synchronizer that started at
0 never dropped its output. Registers with a running clock were reset by
level at their next edge, but the per-pixel offset registers sit on group
clocks that tick only on a write. They kept their start values, and pixel 0's
codes landed in other bins. In silicon the reset acts by level, so only the
start of the simulation was wrong.

The bench's startup now asserts both resets at 1 ns, releases them at 2 ns
for two edges of each clock and asserts them again 0.5 ns after the second
``clk_fmt`` edge (22.35 ns). Both synchronizers then hold 1, so their outputs
fall and every register is reset. The first assertion clears the
synchronizers, which keeps their outputs low in between, so no register runs
from its start value. The monitors of ``cmd_ready``, the readout stream and
the intensity bus judge the outputs only from the second assertion. The core
reset is still released in cycle 6, so every run keeps its timing, random
draws and checks. The gate-level logs of the runs that passed before differ
only in the reset's high time (20.35 ns more).

You can repeat the check with sign-off's build command for the synthesized
netlist, pointed at the bench in ``build/metal_eco/src/tb``, and each run
with ``+verilator+rand+reset+2 +verilator+seed+N`` or
``+verilator+rand+reset+1`` (all ones). Each entry gives the result before
and after the change:

============  ===========  ===========  ===========  ===========
Run           Seed 1       Seed 2       Seed 3       All ones
============  ===========  ===========  ===========  ===========
workload      pass, pass   pass, pass   pass, pass   pass, pass
random        pass, pass   pass, pass   pass, pass   pass, pass
scarce        fail, pass   pass, pass   fail, pass   pass, pass
window        pass, pass   pass, pass   pass, pass   pass, pass
timeout       fail, pass   pass, pass   fail, pass   pass, pass
high_lines    fail, pass   pass, pass   fail, pass   pass, pass
readout       fail, pass   pass, pass   fail, pass   pass, pass
bist          pass, pass   pass, pass   pass, pass   pass, pass
core_reset    pass, pass   pass, pass   pass, pass   pass, pass
fmt_reset     fail, pass   pass, pass   fail, pass   pass, pass
intensity     pass, pass   pass, pass   pass, pass   pass, pass
cuts          fail, pass   pass, pass   fail, pass   pass, pass
============  ===========  ===========  ===========  ===========

After the change the sign-off bench passes its 16 items, with 37.9 s in the
12 runs, and ``make metal-eco-bench-old-rtl``, ``metal-eco-mutants-changed``
and ``metal-eco-mutants-case`` pass as before. The routed netlist, which
passed all 48 runs before, passes them with the new bench as well. Sign-off's
own gate-level step was not run here.

Spares
------

The used spares and their distances are in the specification. Of the spares
left free, every row site outside the hard blockages lies within this
distance of a free cell of each kind (``make metal-eco-spares-quadrant``,
``metal-eco-spares-tdca``):

================  ==================  ==================
Cell              Quadrant            Top
================  ==================  ==================
inverter          219.1 um (41 free)  276.5 um (95 free)
buffer            185.0 um (42)       193.1 um (98)
NAND2             180.7 um (84)       276.5 um (95)
NOR2              179.3 um (84)       193.1 um (98)
scan flop         321.8 um (34)       1,838 um (12)
================  ==================  ==================

The inverter used in the quadrant leaves 2,867 of its 477,820 sites farther
than 200 um from a free inverter, and the top's used cells leave about
19,000 sites farther than 200 um from a free inverter or NAND. A NAND2 or NOR2
with its inputs joined serves as an inverter there. The group reach of
release 1.2 (196.7 and 197.0 um to every cell of a group) counts the used
cells too, since they stay in place.

Sign-off runs with ``--record``
-------------------------------

Six whole runs wrote and checked the rows of ``runs/signoff.csv``, on the
layouts above:

===========================  ========  ==========================================================
Run                          Commit    Result
===========================  ========  ==========================================================
quadrant, ``--record``       c4ce1a0   SIGNOFF PASS, 30 checks; the top could not use it (below)
top, ``--record``            b1d331f   stopped: LVS ERROR inside ``tdca_quadrant``, gate-level FAIL
quadrant, again              b1d331f   SIGNOFF PASS, 31 checks, record 18 of 18
top, ``--record`` again      0d10d7c   SIGNOFF FAIL, 30 passed, gate-level simulation failed
quadrant, after the release  3a3359e   SIGNOFF PASS, 30 checks, lock compared
top, after the release       3a3359e   SIGNOFF PASS, 31 checks, gate-level simulation passed
===========================  ========  ==========================================================

The quadrant's first run passed, but ``make metal-eco`` rebuilt the quadrant's
GDS while it ran, because the final DEF was newer than the GDS of the first
build. The new stream has the same geometry and another header, so the top's
``levels`` item found no quadrant run on this GDS:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 16 s
           fail tdca_quadrant: no run of its own has judged this GDS; see 'signoff help levels'

The quadrant was signed off again with nothing rebuilt beside it. The top's
first run had started beside that second quadrant run, so its LVS found no
passing run of the quadrant (``error inside/tdca_quadrant: nothing shows that
this macro is clean``), and it was stopped before its record, whose power
would have left out the quadrants. Its gate-level item failed as in the
section "Start-up reset".

The second top run followed the quadrant's passing run and passed every
check but gate-level simulation, which failed from seeds 1 and 3 on the
synthesized netlist before the bench's start-up reset was mended. Its figures,
130.08 mW with the four quadrants, setup +0.638 ns and hold +0.040 ns, stood
in the record until the last two runs.

After the release run of commit 6239ad5, both levels were signed off again
with ``--record`` and ``-j 8`` in the working checkout at commit 3a3359e, the
quadrant first and the top after it, with nothing rebuilt beside them. Both
ended SIGNOFF PASS with the lock compared, the top's gate-level simulation
passing with the mended bench. They rewrote two figures: the quadrant's power
from 28.1855 to 28.1861 mW and the top's from 130.079 to 130.081 mW, the
bench's activity having changed with its start-up reset; every slack equals
the rows before.

=================  ==========  ==========  ==========  ==========
Figure             Quadrant,   Quadrant,   Top,        Top,
                   1.2         1.3         1.2         1.3
=================  ==========  ==========  ==========  ==========
setup slack, ns    +0.607      +0.607      +0.636      +0.638
hold slack, ns     +0.083      +0.083      +0.040      +0.040
power, mW          28.30       28.19       130.59      130.08
cell area, um2     491,379     491,379     240,564     240,564
wire length, um    1,890,620   1,890,820   2,261,080   2,262,510
=================  ==========  ==========  ==========  ==========

Release 1.2's figures are its rows in ``runs/signoff.csv``. The cell area is
the same at both levels, and the wire grows by the changed nets' new routes:
200 um in the quadrant, and 1,430 um at the top, whose figure counts its own
wiring alone.

After the release run
---------------------

The release run of commit bad1fb2 failed one step, the comparison of release
1.3's pin orders with release 1.2's, on the first line of each file, which
names the DEF that it was written from. The check now leaves that line out
(commit 655be93), passes on that run's files, and fails on a copy with two
pins of the east edge swapped (``make metal-eco-pin-order-case``). The hand-off's
spare list refuses a used-spare list that names a spare whose output drives
nothing (``make spare-list-case``). Neither case was in the lane of that run;
both are steps of the release run of commit 6239ad5, where every step passed
(recorded in "Rebuild from a clean checkout", section "Release 1.3").
