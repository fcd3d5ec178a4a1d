Design review
=============

Before design work started, the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it step by step (area and pin counts against the floorplan,
budgets across boundaries and corners, the clock and power plans and the
design's own hazards) and recomputed its budgets. Only faults that a reviewer
could show with a failing case were reported. The nine faults below were fixed
in the `specification <specification.html>`__ before the RTL was written, and
each is covered by the bench run or script named in its last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One converter frees per cycle while all 64 pixels request. Pixels n and
       n+1 are granted, only n gets a converter, and the pointer moves to n+2.
       A stepped model over 20,000 cycles armed every even pixel 625 times and
       every odd pixel never. The unpaired pixel was also marked armed without
       a converter and never released.
     - high
     - Grant 0 needs one free converter and grant 1 needs two. Only paired
       grants set armed bits. The pointer moves past the last pixel armed.
     - ``test=scarce`` and the reference model
   * - R2
     - A converter freed only when its code was collected turned over in
       4 + L + W + Q cycles, 9 or 10 cycles at L = 3, W = 1 or 2 and
       Q = 1. The 16
       converters then give 1,600 to 1,780 hits per 1,000 cycles against
       1,990. Three lanes cannot give three hits per cycle under a two-grant
       arbiter.
     - high
     - A two-entry queue per converter takes the code with its arm table entry
       and frees the converter at capture, so turnover is 3 + L + W = 7 cycles
       in the workload. The interface bounds L at 3 cycles. A hit is a code
       taken by the collector. ``HIT_LANES`` stays at 2.
     - ``test=workload``, whose ``FIGURE hits_per_kcycle`` is held to the
       goal of 1,990
   * - R3
     - With L = 3 and a guard of 4 cycles, a photon in the last enabled cycle
       F gives a code captured in F+4 that waits two cycles for a lane. The
       converter is released at the end of F+4 and re-armed to pixel 40 in
       F+5, so pixel 12's photon is counted for pixel 40 and a converter that
       is still steering is freed. The same happens after a ``clk_core``
       reset with codes owed, and when a readout with clear-on-read starts
       while codes still return after STOP.
     - high
     - The pixel tag travels with the code from capture. The guard lasts at
       least L plus the two input stages (5 cycles). A converter with a code at
       its input, in its input register or in its queue is never released.
       Converters start in guard after reset. Readout, clear and BIST need the
       quadrant drained.
     - ``test=timeout``, ``test=core_reset``
   * - R4
     - The level check was three cycles old when the enable rose, so a pixel
       that fired within those 30 ns gave its converter an edge at the moment
       of opening. At one photon per 40 ns with 5 ns pulses that was about 12%
       of codes, all in one bin. The enable fell only at timeout, so a second
       photon after the code gave a second code for one arming.
     - high
     - A gate cell per converter that opens only while the steered line is low
       (the integrated clock-gate structure), at the same depth on all 1,024
       paths. The enable falls in the cycle after the code is registered. The
       level synchronizers are removed.
     - ``test=high_lines``, whose TDC model checks that every captured edge is
       a photon edge and counts codes per arming
   * - R5
     - The FIFO is empty with both 9-bit pointers at 200 when ``rst_core_n``
       alone is asserted. The write pointer's Gray code falls to zero with four
       bits changing at once, the read side can see 312 words or any mixed
       value, and ``readout_valid`` rises on a stale word.
     - high
     - Either reset resets the whole FIFO. Each side is released by its own
       synchronizer, and no word moves until each side has seen the other out
       of reset.
     - ``test=core_reset``, ``test=fmt_reset``
   * - R6
     - BIST starts while the formatter drains 120 words. ``B_MEN`` is high
       across the change of ``BIST_EN``, which the datasheet forbids, and
       March C- overwrites words that the read side still streams. BIST during
       acquisition wipes counts. With ``B_BIST_CLK`` on ``clk_core`` the
       macro's timing model still times ``B_DOUT`` from ``B_CLK`` on
       ``clk_fmt``, so the real BIST read path is never timed.
     - high
     - BIST runs only when every quadrant is drained, no readout runs and the
       FIFO is empty, and is refused in the status frame otherwise. ``MEN`` and
       ``BIST_MEN`` are low for a cycle around each change of ``BIST_EN``.
       Every BIST clock pin is tied to its port's functional clock, and FIFO
       port B is tested by a small engine on ``clk_fmt``.
     - ``test=bist``, and timing of the FIFO ports in the ``bist`` mode at
       sign-off
   * - R7
     - The edge path was split as 3.4 + 0.6 = 4.0 ns, so the 0.3 ns meant for
       the kit update did not exist, and 450 + 150 = 600 ps is not under
       600 ps. About half of the 1.4 mm path's delay scales with Metal2 to
       Metal5 capacitance, so a build closed at 4.0 ns reads about 4.2 ns
       after the update.
     - medium
     - The quadrant gets 3.1 ns and 400 ps and the top's legs 0.6 ns and
       80 ps, which gives 3.7 ns and 480 ps at freeze and keeps 0.3 ns and
       120 ps for the update.
     - the edge-path script at every corner on the frozen and the updated
       layouts
   * - R8
     - At the slow corner the macro's input hold reaches 0.94 ns, against 0.27
       to 0.39 ns from a register on a balanced clock. At least 224 pins per
       quadrant would each need a ``sg13g2_dlygate4sd3_1``, which the kit
       update turns into four or five buffers. That is 672 to 896 added
       instances, 4 to 5.3% of 17,000, before any repair for the capacitance
       rise. The planned padding of 5 sites matched no real replacement.
     - high
     - The macros' clock pins are fed from a shallow branch about 0.8 ns early
       at the slow corner. ``sg13g2_sdfrbpq_1`` gets one site of padding and
       ``sg13g2_sdfrbp_1`` two. Registers that reset to one use reset
       registers with an inverted output, because ``sg13g2_sdfbbp_1`` has no
       drive-2 version.
     - the hold-buffer script, the macros' clock arrivals against the bank
       registers, the update's change count
   * - R9
     - Each FIFO macro is 702.83 x 136.97 um, and only 695.49 um lies on either
       side of quadrant 3's column. Stacked, the pair needs 274 um of a 250 um
       strip, and rotated each macro is 703 um tall.
     - medium
     - The pair sits side by side over the channel between quadrants 2 and 3,
       between the two columns, where 1,431 um is free. The intensity bus
       moves to the other two channels as two groups of 72 bits.
     - the floorplan check (macros legal, every column clear) and the first
       placed top

The reviewers found these parts of the plan sound: the outline sums
(6,324 x 1,411 um, 4.48 : 1), the quadrant's size, the SRAM read
margin (7.96 ns derated against 9.70 ns), the macros' pin sides in R0 and MX,
forwarding over the two writes in flight, the bank and word mapping, the
column and channel track counts, the split of the IR drop into 2.0% and 1.0%,
and the FIFO's bandwidth and output register. A later change to the
architecture gets the same review.

The outline has since grown to about 6,710 x 1,502 um, because the
synthesized quadrant came out a quarter above the cell estimate. The aspect
ratio and the 52% utilization are kept, and the column widened to about 256 um,
which relieves the pin tracks that the review counted.

Second review
-------------

A second review of the plan, made by reading the plan and the requirements
against the design as built, raised six cases. Four held and were fixed in the
RTL and the specification. Each fix is shown by the bench run named in the
last column, whose check failed on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - Either reset cleared the whole readout FIFO asynchronously. A
       ``rst_core_n`` alone cleared ``readout_valid`` and the output register
       at any moment against ``clk_fmt``, under the formatter's live logic,
       and a ``rst_fmt_n`` alone cleared the write pointer under the merge.
       Static timing does not check that path and RTL simulation shows a
       clean change.
     - high
     - Each FIFO side is reset by its own clock's reset alone. The other side
       empties itself on its own clock through a flush handshake, and the
       output register keeps its words, so ``readout_valid`` changes only on
       ``clk_fmt`` edges.
     - ``test=cuts`` (``rst_core_n`` pulses at several phases of
       ``clk_fmt`` during a readout), the crossings check
   * - R11
     - A converter's enable falls while its pixel's line is still high. The
       gate latch is transparent only while the line is low, so it keeps the
       high enable. Two cycles later the converter is given to another pixel
       and the select changes. A glitch low on the steered line then opens the
       latch briefly and a false rising edge reaches the converter.
     - high
     - A line-hold cell ahead of each gate holds the steered line low in the
       cycle in which the enable falls, so the latch closes before the select
       can change. Every edge path passes the same five cells.
     - ``test=cuts`` (``tdc_edge`` low from the cycle after the strobe with the
       line still high), the edge-path script
   * - R12
     - A ``rst_core_n`` alone cuts a histogram frame short. The stream had
       only valid, ready and data, so the formatter took the next header as
       bin counts and misread every later frame.
     - high
     - A new output ``readout_first`` marks each frame's header. The
       formatter discards an unfinished frame when it comes.
     - every run (the bench's frame parser restarts only on
       ``readout_first``)
   * - R13
     - A ``rst_fmt_n`` alone cut a readout with clear-on-read. The merge then
       drained the quadrant to its last word, which erased about 3,600 words
       of counts that never left the block.
     - high
     - The merge sends ``ctl_abort`` to the quadrant, which drops the words
       it has read and stops. Unread words keep their counts.
     - ``test=cuts`` (a later READOUT returns every unread count)

Two cases did not hold for the design as built. A code that a converter owes
across a ``clk_core`` reset cannot count for the pixel of the old arm table,
because the converters leave reset in their guard state with no pixel and
drop such a code. A reset of either clock during BIST neither hangs the
controller nor lets the FIFO's port B engine write under new data. A
``clk_fmt`` reset ends the FIFO test as failed and BIST still reports, and
after a ``clk_core`` reset the FIFO takes no word until the port B engine has
finished. Both cases are now checked in ``test=cuts``.

Review of the 110 MHz grade
---------------------------

The grade's plan (`specification <specification.html>`__, section "110 MHz
grade") was reviewed in the same way, by a reviewer who had no part in it and
read the requirements, the grade's targets, the plan and release 1.0's
results. The faults below were fixed before the grade's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The placement scripts set their own dont-use list, which left out the
       banned scan flops and delay cells. In the first build of the grade,
       placement repair sized 3,651 drive-2 scan flops of the quadrant down
       to ``sg13g2_sdfrbpq_1``, and the top ended with 1,012 of them and
       seven delay cells.
     - high
     - Both placement scripts take the level's list from the settings, which
       for the grade holds the eight banned cells. Release 1.0's list is
       unchanged.
     - the banned-cell check on the grade's final DEF and sign-off netlist
       of both levels (``make signoff``)
   * - G2
     - ``make signoff`` ran only release 1.0's four configurations, so the
       grade's sign-off and the banned-cell check on its layouts never ran.
     - high
     - A third lane of ``make signoff`` builds the grade and runs both of its
       sign-offs and every own check on its layouts.
     - the summary of ``make signoff``
   * - G3
     - The edge-path script defaults to the frozen build's targets (3.1 ns
       and 400 ps in a quadrant), so a grade path between 3.1 and 3.4 ns
       would fail the script while meeting the SDC.
     - medium
     - The grade's build selects the updated targets (3.4 ns and 520 ps,
       4.0 ns and 600 ps flat).
     - the grade's edge-path steps
   * - G4
     - The reset's outside budget of 3.0 ns is far below the top's delay. On
       the grade's first top, ``u_quadrant3/rst_core_n`` arrives 4.9 ns
       after the top's clock at the slow corner. A quadrant repaired up to
       its budget would leave the top up to 2 ns short.
     - medium
     - The grade budgets 5.2 ns outside and 3.89 ns inside. Release 1.0 keeps
       its budget, and its top meets because the quadrants' trees are short.
     - the quadrant's sign-off against the 5.2 ns budget, the top's sign-off
       and flat timing
   * - G5
     - The plan's fallback for the arm loop, a register on the dead-time
       counters' zero flags, is an RTL change, which the grade excludes.
     - medium
     - Removed. A miss after three attempts stands in the pending list with
       its best figure.
     - the plan
   * - G6
     - Utilization was estimated at about 53% with an 8% allowance, while
       release 1.0's ECO grew the cell area by 11.8% after the scan swap.
     - low
     - The plan gives about 54%.
     - the grade's floorplan check and sign-off's placement figures
   * - G7
     - The plan counts 35 cells on the arm loop where its requirement speaks
       of about 38.
     - low
     - No change. The 35 are the cells from the launching register to the
       capturing one in sign-off's report of release 1.0's ECO'd quadrant.
     - ``scripts/loop_paths.tcl``

The reviewer found no fault in the converter-code budget (the top's
feedthrough measures 0.22 ns), the control and status budgets, the edge-path
legs (0.41 ns), the SRAM read path at 9.09 ns (0.86 ns left with balanced
clocks), the hold-buffer share, the crossing bounds, the gate-enable bound,
IR drop and current density, or the outline.

Review of the late-hit bin (release 1.2)
----------------------------------------

The ECO's plan (`specification <specification.html>`__, section "Late-hit bin
(release 1.2)") was reviewed by a reviewer who had no part in it and read the
requirements, the release's targets, the plan, the interface text, release
1.0's records and the ECO's scripts and first results. E1 to E5 were found
while the release was defined, E6 to E13 by the review. Each was fixed or
answered before the release's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare scan flops are on no chain, so the scan-shift check and the
       floorplan check would fail at both levels.
     - high
     - Both checks exclude cells named ``spare_*`` on the late-bin layouts,
       with the reason written in the make target. Release 1.0's and the
       grade's runs are unchanged.
     - a case in ``tests/cases/`` with an unlisted unchained flop, which
       still fails both checks, and both checks on the late-bin layouts
       (``make signoff``)
   * - E2
     - A thirteenth bench run fails sign-off's design check, and an extra
       bench does not count at a release.
     - high
     - The window run is extended for the new bit, in the bench patch.
     - sign-off's bench and coverage checks on the patched design
   * - E3
     - Editing ``rtl/`` or ``tb/`` in place would fail the six earlier
       sign-offs on the frozen RTL.
     - high
     - The RTL, bench and model changes are patches in ``eco/late_bin/``,
       applied to a copy by ``make late-bin-sources``.
     - sign-off's lock check, release 1.0's layout checksums and constraint
       comparisons, and the six earlier sign-offs in ``make signoff``
   * - E4
     - Copying the resynthesized cones whole adds and removes about 350 cells
       against the 276 (1% of 27,664) allowed.
     - high
     - A hand patch of 23 cells on the base's nets, with the lanes' sign
       nets found by function.
     - the change check, sign-off's frozen figures and its equivalence check
   * - E5
     - A chain of 513 flops breaks the one-flop balance, because the chains
       are five of 511 and three of 512.
     - medium
     - The register goes into a chain of 511.
     - the floorplan and scan-shift checks on the late-bin quadrant
   * - E6
     - The frozen bench writes random values into the bits of CONTROL above
       bit 0, and neither the bench nor the model knows bit 1, so the patched
       RTL fails the random and readout runs. The extra bench at the
       quadrant's pins reads the frozen ``tb/``.
     - high
     - The bench and model patch teaches both the bit. The extra bench takes
       the patched copy.
     - sign-off's bench, gatesim, coverage and mutant checks on the patched
       design, and the patched design's function checks in CI
   * - E7
     - The plan listed the spares under ``frozen.except``, but the placement
       item counts only base cells, and sign-off fails an ``except`` name
       that matches no change.
     - high
     - No ``except`` entry. The reason says why.
     - sign-off's frozen check at both levels
   * - E8
     - Neither configuration bounded the change, sign-off's added cells
       include the spares, and the kit update's change check counted spares
       as added against a 5% limit.
     - medium
     - Goals on moved (0), removed and resized cells (1%), and a change check
       with the spares counted apart and a 1% limit.
     - the change check and its failing case, sign-off's goals
   * - E9
     - The plan held only sites outside hard blockages to the 200 um reach,
       while the top's channel rows lie up to 766 um from any group. The flow
       sampled rows every 10 um without their last site and took group
       places from the cells' corners.
     - medium
     - The spare stage samples each row's last site and measures to each
       group's farthest cell. It first also removed the rows that lie wholly
       under a hard blockage, but sign-off's placement legality check
       (OpenROAD's ``check_placement``) then stopped with no verdict on the
       top, whose rows had a gap in y, so the rows stay. The channels' 75,229
       sites, where no cell can stand, are left out of the reach and listed
       as open in the README.
     - the spare check over every row site outside the hard blockages of
       both final DEFs
   * - E10
     - The ECO timed only the functional and shift modes before sign-off.
     - low
     - A self-test mode stage. The typical corner is left to sign-off and
       the flat timing check.
     - the ``bist`` stage log, sign-off's slack check, the flat timing check
   * - E11
     - The interface text said that a hit past bin 127 is counted in its own
       bin when LATE_BIN is 1, and the register table left out the relative
       >= 0 condition.
     - low
     - One rule in the histogram list, and the condition in the table.
     - the window run's cases for bins 126, 127, 128 and relative -1
   * - E12
     - The request asks for the base netlist to be shown to differ from the
       patched RTL at the late-bin logic, and the plan had no run for it.
     - medium
     - An own equivalence run of the routed late-bin quadrant, which must
       pass, and of the base quadrant, which must fail at the late-bin
       registers only.
     - the own equivalence run and its failing case
   * - E13
     - Synthesis of the patched RTL barred seven of the eight banned cells,
       leaving out ``sg13g2_sdfbbp_1``.
     - low
     - All eight, from one list file.
     - the banned-cell check on the late-bin layouts

The reviewer checked and found sound: the base checksums, the 23 patch cells
against the plan's table, the lanes' sign nets against the sign of the
stage-2 difference over all 2^27 inputs of the cone, the chain lengths, the
spares' cells and area, and the flow's own slack. IR drop, current density,
the edge paths, DRC, LVS and gate-level simulation were left to the runs.

Review of the metal-only ECO (release 1.3)
------------------------------------------

The ECO's plan (`specification <specification.html>`__, section "Metal-only
ECO (release 1.3)") was reviewed by a reviewer who had no part in it and read
the requirements, the release's targets, the plan, release 1.2's records, the
RTL patches, the ECO's scripts and the first layouts that they built. M1 to
M3 were found while the release was defined, M4 to M6 by the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A check that a pixel "re-arms 6 cycles after its hit" is what a reset
       value of 5 gives, since the grant comes in cycle t + DEAD_TIME + 1. An
       exact check of 6 fails on correct RTL, and an "at least" check passes
       a reset value of 7.
     - high
     - The dead-time run checks the three exact grant cycles: t + 7 with no
       write since reset, t + 5 after writing 4, t + 7 after writing 6.
     - the dead-time run, and its failure on release 1.2's RTL
   * - M2
     - The sticky-flag clear net reaches eight registers, the kit's fanout
       limit, so three more NAND inputs on one full net would fail
       sign-off's fanout check, and its driver can't be resized.
     - medium
     - The edit counts the loads of every net of the clear net's buffer tree
       and joins each NAND to the nearest net with a free load; it stops at
       more than eight. In release 1.2's top the tree's nets drive 2 to 6
       loads, so no spare buffer is needed.
     - the edit's load count, sign-off's electrical check of the top
   * - M3
     - The router re-routed neighbours and clock trunks in release 1.0's ECO,
       and sign-off's ``base_layers`` compares cells, not wires. The top's
       hold margin is +0.040 ns at the fast corner, and a 40 ps clock shift
       in the quadrant would reach about 1,800 paths that only spares could
       mend.
     - high
     - Only the changed nets lose their wires; every other net is routed
       around. The wiring comparison checks every unchanged net against the
       base, and the quadrant views' clock latency is compared with release
       1.2's before the top is timed.
     - the wiring comparison and its failing case, the clock-latency
       comparison, sign-off timing of both levels
   * - M4
     - The plan names bench and model patches, but only the RTL patch
       existed: on the patched RTL every run fails on status word 0 (first
       ``status 0 is 0013000002020202, expected 0000000002020202``), and the
       bench's own copy of DEAD_TIME reset to 4, so no run could see the new
       reset value.
     - high
     - The bench patch: DEAD_TIME's reset copy 6, REVISION in the expected
       status word 0, the model likewise, and the three exact grant cycles.
     - the bench at both levels, its run on release 1.2's RTL, the mutants of
       the changed lines
   * - M5
     - No check compared the other nets' wiring with the base: the plan
       named a comparison that did not exist yet, and sign-off's frozen
       table keeps cells and the grid layers only, so a moved Metal2 to
       Metal5 wire of a clock leaf would pass.
     - medium
     - The wiring comparison, net by net against the base DEF, at both
       levels, with a case that moves one clock wire.
     - the wiring comparison and its failing case
   * - M6
     - The mask list and the clock-latency comparison had no script, and
       the plan's figure table had no row for the edge-path limits.
     - medium
     - Both checks, each with a failing case, and the edge-path row.
     - the mask list and its case, the clock-latency comparison and its
       case, the edge-path runs

The reviewer checked and found sound: both logic changes by hand (reset,
write, hold and the scan chain; the sticky-flag clear cycle is the load of
status word 0 and no other), the DEF against the plan (cells, fill and tie
cells, pins, grid, rows and tracks unchanged, 5 and 15 changed nets, every
load count and spare distance), the quadrant's LEF, an own equivalence run of
both routed layouts against the patched RTL, and the new paths' slack (setup
5.8 ns and more, hold 0.26 ns and more at the fast corner). The reviewer
noted that the quadrant's payload net is routed whole (857 to 919 um), which
changes the extracted capacitance of unchanged neighbours; every timing run
extracts again. Sign-off, DRC, LVS, IR drop, the mask comparison, flat timing
and the scan simulation were left to the runs.

Review of the stream fixes (release 1.4)
----------------------------------------

The plan of release 1.4 (`specification <specification.html>`__, section
"Stream fixes (release 1.4)") was reviewed by a reviewer who had no part in it
and read the requirements, the plan, the interface specification and the
patched top RTL, and ran directed cases of their own on that RTL in the
four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_fmt_n`` low for 20 ns at cycle 63, READOUT of quadrant 0 on edge
       67 while the FIFO empties itself, START of quadrant 0 on edge 71. The
       merge waited for the end of the flush before it left idle, so the
       START was taken and the READOUT refused, where the order table gives
       the readout at a spacing of q+4 or more.
     - medium
     - A READOUT starts during a flush, as in the earlier releases, unless a
       status frame that the flush may cut is in flight. Only status frames
       wait for the end of the flush.
     - ``test=flush_race``, which fails on the plan's first RTL
   * - S2
     - ``rst_fmt_n`` asserts within the setup and hold window of the edge on
       which a status frame's last word moves. The count of moved words
       resolves apart from what the receiver took, so the frame can be sent
       again or not, and its flags reported twice or lost.
     - medium
     - No circuit can decide this. The interface leaves the outcome free for
       a reset in that window, and "exactly one frame" names the exception.
     - none: a zero-delay simulation can't place a reset in that window
   * - S3
     - The reset and crossing text of the plan still said that each FIFO side
       is reset by its own clock's reset alone, and the crossing table lacked
       the count of moved words.
     - low
     - Both reset paragraphs name the count as the exception, and the table
       lists it.
     - the sign-off's crossing check, which lists it
   * - S4
     - The plan said the count is read only once a flush is over, while the
       merge also compares it every cycle to drop its marks.
     - low
     - The plan says both, and why the live compare is safe.
     - ``test=status_cut``, whose STATUS after a frame sent again starts
       only once the live compare has dropped that frame's mark

The reviewer checked and found sound, each by a directed case: a START or
CLEAR on the edge after an accepted and after a refused BIST, a START 1, 2,
5, 8 and 9 cycles after a STOP and a CLEAR, READOUT or BIST from 9 cycles on,
a status frame cut after 0 to 3 of its words (also waiting in the FIFO) and
after all 4, a READOUT cut once all its words were in the FIFO, a STATUS
queued during a READOUT then cut, a core reset that leaves two old words in
the output register, a core reset inside a ``clk_fmt`` flush and both resets
together. The reviewer recomputed the 96 added registers, the 12 spare scan
flops of the top, the eight sticky flags, the window of 2 to 8 cycles and the
count's range (at most about 263 words outstanding, within 9 bits). Scan mode
and a ``rst_fmt_n`` during BIST with a frame waiting were not simulated, and
the layout, its timing and the sign-off configurations were left to the runs.
