110 MHz grade
=============

The grade is built with ``make GRADE=110 synth quadrant-final quadrant-views
top-final top-views`` into ``build/grade_110``, from the frozen RTL and the
same scripts as release 1.0, and signed off with ``signoff/quadrant_110.toml``
and ``signoff/tdca_110.toml``. The whole build takes about two minutes on
four threads. This record follows the runs in the order in which they decided
something.

First layouts
-------------

The first build (flow of commit c7f5f6b) met timing at both levels on its
first attempt. Synthesis for 9.09 ns gave 22,632 quadrant cells, three more
than at 10 ns, and its estimate met the period with 0.008 ns to spare.
In the final build (commit 224b1c8) the estimate's worst path is the arm
loop, from ``u_pixel_state.dead_count[424]`` to ``u_pixel_state.armed[63]``,
arriving at 8.572 ns against 8.580 ns. After placement the router reads
+0.54 ns of setup slack there, the worst path then from ``rst_core_n`` into
the armed bits, which the clock-tree stage's reset tree shortens, and
-0.33 ns of hold before any hold repair. In the first build, sign-off's timing checks on the quadrant (``--only
slack,electrical,frozen,sdc,clocks``) passed with +0.820 ns of setup slack at
the slow corner and +0.097 ns of hold slack at the fast one, and the frozen
check found pins, pin order and outline equal to release 1.0's ECO'd
quadrant.

The top failed the slew limit at three clock pins of the FIFO SRAMs:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_readout_fifo.u_sram_low.u_macro/A_BIST_CLK
        0.8345 ns (at most 0.5952), u_readout_fifo.u_sram_high.u_macro/A_BIST_CLK 0.8294 ns (at most 0.5952)

The tree script moves the FIFO SRAMs' clock pins four levels up the tree, so
that the macros are clocked early. On the grade's tree three of those pins
landed on a 711 um net driven by an ``sg13g2_buf_2``, which the updated wire
capacitance pushed over the limit. The grade's settings now name
``sg13g2_buf_8`` as the driver of every net that takes SRAM clock pins, and
the tree script resizes those drivers (one of four). The next top passed
slack and electrical in every mode and corner.

Review findings
---------------

The review of the plan (design review, "Review of the 110 MHz grade") found
that the placement scripts set their own dont-use list. Placement repair had
sized 3,651 of the quadrant's drive-2 scan flops down to the banned
``sg13g2_sdfrbpq_1``, and the top held 1,012 of them and seven delay cells.
Both placement scripts now take the list from the settings (commit 9df52f1).
The same commit gives the quadrant's reset 5.2 ns outside, measured on the
top, and the tree script steps past the buffer that placement repair then
put in front of the reset gate. The rebuilt layouts hold no banned cell.

Whole sign-off runs
-------------------

The first whole run of the quadrant (flow of commit 9df52f1) ended SIGNOFF
FAIL with 27 checks passed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net4647 on Metal4 at
         u_hist_path.g_bank[0].u_bank.u_sram.u_macro/A_BIST_ADDR[2] (ratio 248.00, at most 200.00)
   ERROR ir           the workload's power is not known (period/clk_core: the workload
         test=workload runs clk_core at 10 ns, and the mode func signs it off at 9.09 ns)

The router's own antenna check passes the same DEF with no violation, while
OpenROAD's check, which sign-off runs, reads a cumulative Metal4 ratio of 248
on that SRAM address net. A wider repair margin in the router did not change
its verdict. The grade's flow now has an antenna stage after routing at both
levels (commit 0288371). It runs OpenROAD's check on the routed DEF, places a
diode beside each pin that the check names with every other cell locked,
routes those nets again and refills the rows. On the quadrant one round
placed two diodes and the second round found nothing; the top had no
violation. The power workload now runs ``clk_core`` at 9.09 ns
(``[power] workload``, commit 3fefe75).

The second whole run of the quadrant (``signoff run
signoff/quadrant_110.toml --record``, flow of commit 3fefe75) ended SIGNOFF
PASS with 30 checks passed in 13.7 minutes.

The first whole run of the top on that quadrant ended SIGNOFF FAIL with 30
checks passed, setup +0.468 ns and hold +0.055 ns. Only the gate-level runs
failed, six of them from the second random start, on the final netlist:

.. code-block:: text

   fail final/test=readout: fails from seed2: %Error: tdca_tb.sv:159: Assertion failed in tdca_tb.fail:
        11180000 readout: quadrant 0 pixel 0 bins 0 to 3 read 0000000000000000, expected 00000000000c0012

A trace of that run showed the cause. The check simulates the quadrants as
RTL and starts every register of the top at a random value. From this start
the top's reset synchronizer began at its asserted level, so the quadrants'
``rst_core_n`` was low from time zero and never fell. Their pixel offset
registers, whose clocks are gated while nothing is written, take their reset
only on a falling reset edge in this simulation, so they kept random offsets
and every count landed in another bin. From the fourth start the same net
fell at 1 ns and the offsets were cleared. In silicon the asynchronous reset
acts by level, and a simulation that starts every register unknown sees the
fall. Release 1.0's top netlists fail in the same way from other starts,
which its sign-off does not draw: the frozen netlist from start 6, the
ECO'd one from starts 8 and 9 (``+test=readout``, the checks' own binaries
of the release run).

No layout or RTL change applies to the gate-level failure, so the item was
put in ``signoff/pending`` as a fault of the check (``tool:``), with
``scripts/gate_bench.py`` standing in. That script runs every one of the
bench's 12 runs on the top's final netlist with the quadrants as RTL and the
project's memory models, as sign-off does, in the simulator's four-state
mode from an unknown start. On this netlist all 12 passed in about a minute
(``make GRADE=110 BUILD=build/grade_110 gate-bench-tdca``), and ``make
gate-bench-case`` shows it failing on a top whose frame mark has lost its
driver. The script stays in the grade's lane of ``make signoff``.

Flat timing of that build also found four drivers without parasitics: one
inverter in each quadrant, whose loads placement repair had moved to a copy,
left driving nothing. The grade's placement now removes logic that drives
nothing (commit 224b1c8), two inverters in the quadrant. The rebuilt
quadrant needed no antenna diode.

Port skew at the top
--------------------

The second whole run of the top, on the quadrant with the dead logic
removed, passed the gate-level runs from all four starts. Sign-off then
asks for the pending row to go, since nothing failed under it, so it was
removed; the weakness is listed in the README. That run failed the
port-skew check at the slow corner, and was stopped before its DRC:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.61194 ns (at most 0.5),
        u_port0.u_hist.spare_data[7]$_DFFE_PP0P_/CLK at 3.15, mean 2.538; 4 of 40 port registers over

The path report showed the west quadrant's interface registers behind a
branch of single-fanout tree buffers whose last four drive wires of 410 to
450 um, the last one from an ``sg13g2_buf_2`` that takes 0.37 ns with a
0.30 ns slew. The tree builder balances on estimated wires, and sign-off's
slow corner, with its capacitance spread and the LEF's via resistance, slows
such a branch most. Three attempts were made, each checked with
``signoff run ... --only slack,clocks,electrical``:

==============================================  ===========  ====================================
Attempt                                         Port skew    Other result
==============================================  ===========  ====================================
tree as built (drive 2, 4 and 8)                0.612 ns     pass
tree from drive-4 and drive-8 buffers only      0.527 ns     one data slew 2.508 ns (2.507 limit),
                                                             router's setup estimate +0.071 ns
drive 8 on every tree wire over 300 um          within 0.5   one hold buffer at 302.4 fF (300)
same, slew and capacitance repaired again       within 0.5   setup +0.726 ns, hold +0.055 ns,
after the hold repair                                        electrical pass
==============================================  ===========  ====================================

The last row is the grade's flow (commit ffb7caf): the tree script resizes
the eight tree buffers that drive more than 300 um to ``sg13g2_buf_8``, and
the route stage repairs slew and capacitance once more after its hold
repair. Both are settings of the grade alone.


.. code-block:: text

   figures: bench_hits_per_kcycle=2000 synth_cells=22628 die_area_um2=2.033e+06 cell_area_um2=4.8746e+05
            power_mw=30.675 period_ns=9.09 setup_slack_ns=0.60117 hold_slack_ns=0.10011
   SIGNOFF PASS quadrant_110: 30 passed; not applicable: rebuilt, levels, faults, record

Final runs
----------

The third whole run of the quadrant (``signoff run
signoff/quadrant_110.toml --record``, flow of commit 224b1c8) ended SIGNOFF
PASS with 30 checks passed in 14.5 minutes, and wrote the grade's rows of
``runs/signoff.csv``:

.. code-block:: text

   figures: bench_hits_per_kcycle=2000 synth_cells=22628 die_area_um2=2.033e+06 cell_area_um2=4.8718e+05
            power_mw=30.748 period_ns=9.09 setup_slack_ns=0.56234 hold_slack_ns=0.1105
   SIGNOFF PASS quadrant_110: 30 passed; not applicable: rebuilt, levels, faults, record

``scripts/loop_paths.tcl`` on that run's netlist and slow parasitics gives,
in ns of setup slack at the slow corner:

============================  ======================  =================
Path                          Release 1.0's ECO at    Grade, 9.09 ns
                              9.09 ns (estimated)
============================  ======================  =================
arm loop                      -0.277                  +0.562
collector loop                -0.018                  +0.793
converter codes               -0.116                  +0.651
============================  ======================  =================

The grade's arm loop ends at a converter's ``count`` with 27 cells, its
collector loop at ``u_pixel_state.armed[4]`` with 34 and the converter codes
at ``armed[20]`` with 13. Synthesis and repair for the shorter period closed
all three at the first attempt, without an RTL change.

The project's own checks on that quadrant (``make GRADE=110
BUILD=build/grade_110`` with the targets named):

==========================  =============================================
Check                       Result
==========================  =============================================
edge paths                  2.377 ns and 412 ps at slow (3.4 ns, 520 ps)
hold buffers                0.54% of cell area (10%)
macro clock lead            0.77 to 0.80 ns at slow
utilization, placed         51.1% (52% plus or minus 4)
current density             worst 0.105 of the DC limit
banned cells                none in the DEF or sign-off's netlist
==========================  =============================================

The edge-path spread is 98 ps above the 314 ps that release 1.0's frozen
layout gives on the updated rules. It is within the bound and was not
traced further.

The third whole run of the top (``signoff run signoff/tdca_110.toml
--record``, flow of commit ffb7caf) ended SIGNOFF PASS with 31 checks
passed in 24 minutes, and wrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_hits_per_kcycle=2000 synth_cells=5499 die_area_um2=1.0093e+07 cell_area_um2=2.2453e+05
            power_mw=141.86 period_ns=9.09 setup_slack_ns=0.72582 hold_slack_ns=0.054699
   SIGNOFF PASS tdca_110: 31 passed; not applicable: rebuilt, faults, record

The project's own checks on that top and the quadrant below it:

==========================  =============================================
Check                       Result
==========================  =============================================
flat timing                 setup +0.562 ns at slow, hold +0.055 ns at
                            fast, every mode and corner
edge paths, flat            2.786 ns and 411 ps at slow (4.0 ns, 600 ps)
hold buffers, top           1.68% of cell area (10%)
current density, top        worst 0.247 of the DC limit
channels                    39.84 um (40 um)
banned cells, top           none in the DEF or sign-off's netlist
scan shift                  8 chains of 2,252 to 2,466 flops
four-state reset            626 samples, none unknown
four-state gate-level runs  12 of 12 pass
==========================  =============================================

