Surviving mutants of the last sign-off
======================================

The mutant check of the last sign-off passed at both levels and left five
survivors at each. Each was run again alone, with the sign-off's mutated RTL
and the sign-off's bench build, against the bench of this change. Three of
the top's survivors are now caught by new steps, and one of the quadrant's is
caught by the ``test=cuts`` run, which the quadrant's sign-off bench did not
yet have. A later step of ``test=timeout`` catches top mutant 94, the last
survivor of the top's control draw. Quadrant mutant 30 is caught by the
quadrant's own testbench, which the quadrant's sign-off runs as an extra
bench.

Caught
------

============  ============================  =========================================================================
Level, no.    Mutant                        First failing line
============  ============================  =========================================================================
top 2         ``hit[1]`` stuck at 1 in      ``tdc model: pixel 83 captured on converter 31 while its last code is
              the clear of quadrant 1's     still owed`` (``test=scarce``)
              pixel 19
top 92        ``IDLE`` case match inverted  ``cuts, refusals after a cut readout: status 0 is 0000000405050501,
              for the merge's quadrant      expected 0000000405050505``
top 93        ``line_open`` of quadrant 3   ``cuts, gates in a core reset: tdc_edge 54 high in cycle 561 while
              converter 6 never reset       rst_core_n is asserted, with its pixel line high``
top 94        ``level != 2'd0`` stuck at 0  ``timeout, release behind a queued code: quadrant 1: pixel 62 armed
              in ``waiting`` of quadrant 1  again in cycle 2304, before pixel 32's code ahead of it on converter 8
              converter 8                   was collected (pixel 32 armed again in cycle 2342)``
quadrant 30   ``request_valid`` stuck at 1  ``stream, readout with stalls: hist_valid low in cycle 7038 after 704
              in the readout's occupancy    words, with hist_ready high in the cycle before``
              sum                           (``tdca_quadrant_tb``)
quadrant 107  ``bist_b_done`` stuck at 1    ``cuts, BIST fmt cut in the FIFO port B phase: BIST finished within 5224
              for ``bist_done``             cycles``
============  ============================  =========================================================================

Mutant 2 clears pixel 19 whenever lane 1's search, which has no candidate,
lands on converter 15 and that queue holds pixel 19's code. The scarce run now
begins with pixels 0 to 13 holding converters 0 to 13 and pixels 15 and 19
taking converters 14 and 15 in one cycle. Their codes meet in the collector,
and pixel 19 is armed again while its code is still queued. The TDC model also
flags a capture sooner than DEAD_TIME + 4 cycles after the pixel's last code,
which is the earliest that the interface specification allows.

Mutant 92 leaves the merge's quadrant pointer where a cut readout stopped
until a status frame passes. A READOUT to every quadrant right after a cut in
quadrant 1 then starts at quadrant 1, and quadrant 0 is neither read nor
flagged.

Mutant 94 ends the guard of converter 8 of quadrant 1 while its queue still
holds the code of the converter's previous pixel, so the timed-out pixel is
released before that code is collected. The timeout run now ends with a step
that builds this case (commit 7edc861). The sixteen bank 0 pixels hold every
converter with ``ARM_TIMEOUT`` at 1023, pixel 4k on converter k. Pixel 32
fires alone first, so its code is the last one collected and the collector's
pointer rests after converter 8, and pixel 32 then takes converter 8 again.
Pixel 62 is enabled and waits, and ``ARM_TIMEOUT`` is set to 1. Converters 8
to 15 then get their codes in one cycle and converters 0 to 7 one cycle
later. Pixel 62 takes converter 8 and times out, while the collector takes
the fifteen other codes of bank 0 first, one a cycle.

The collection itself is not seen at the ports, so the step times it with the
dead time (30 cycles). Pixel 32 is armed again ``DEAD_TIME`` + 1 cycles after
its collection, and pixel 62, released no earlier than the cycle after it,
is armed again at the earliest ``DEAD_TIME`` - 1 cycles before pixel 32. On
the RTL, pixel 62 is armed again 24 cycles after the burst and pixel 32 53
cycles after it, which meets the bound exactly in all four quadrants. On the
mutant, pixel 62 comes 15 cycles after the burst in quadrant 1. The step also
checks that each bank 0 pixel was captured on its converter in the planned
cycle, so a change of the set-up shows as a failure and not as a pass.

Mutant 107 keeps ``bist_done`` high from one BIST to the next, so the second
BIST of the cuts run finishes with the FIFO tests.

Survivors and their proofs
--------------------------

The four mutants that survive the release's benches were taken up again from
commit 27a08b3. The mutant check of each level was run once more, each into
its own folder::

   signoff run signoff/quadrant.toml --only mutants -j 4 --out /var/cache/tdca-proofs/mutants-quadrant
   signoff run signoff/tdca.toml --only mutants -j 4 --out /var/cache/tdca-proofs/mutants-top

They took 338 s and 497 s and left the same survivors: quadrant 3, 94 and 99
(29 of 30 and 18 of 20 caught with the extra bench) and top 27 (29 of 30 and
20 of 20). The exact change of each survivor was read from the mutated netlist
that the check leaves in its folder, where every mutant is switched by its
number. Each change is kept as a patch of the RTL in ``tests/cases/``, and the
proofs apply it to a copy of the RTL in the build folder.

=============  ======================================  ==============================  ========
Level, no.     Change                                  Result                          Time
=============  ======================================  ==============================  ========
top 27         all 72 bits of ``stage2`` in            equal to the RTL at every       49 s
               ``u_intensity_west`` load ``stage1``    port, from reset
               at every ``clk_fmt`` edge and have no
               reset (``mutant_top_27.patch``)
quadrant 99    ``read_address`` loads                  equal to the RTL at every       742 s
               ``read_count[9:0]`` in every cycle,     port, from reset, with the
               not only on ``issue``                   address pins of a disabled
               (``mutant_quadrant_99.patch``)          memory port held at 0
quadrant 3     entry 0 of ``buffer_last`` has no       differs at ``hist_last`` while  269 s
               reset (``mutant_quadrant_3.patch``)     ``hist_valid`` is low
quadrant 94    ``bin_valid`` of hit lane 0 loads at    differs at the banks' read      193 s
               every edge and has no reset             enable in reset, before the
               (``mutant_quadrant_94.patch``)          first clock edge
=============  ======================================  ==============================  ========

The times are those of whole proofs at four threads, synthesis of the mutant
and both equivalence jobs included. ``make survivors-proof`` runs the two
proofs that pass and took 791 s in all. The SymbiYosys step of top mutant 27
took 21 to 36 s in four runs. ``make survivors-proof-case`` runs the proof of
mutant 3 and passes only if the proof finds the difference. The equivalence
checker's result lines of every run are in ``tools/proof_logs.txt``.

How a proof runs
~~~~~~~~~~~~~~~~

The equivalence checker takes a synthesized netlist as the design under
test, so the mutated copy is synthesized with the project's own synthesis
script. Its netlist is proved equal to the mutated RTL first, which every
mutant passed in 4 to 163 s. The netlist is then compared with the original
RTL. Both designs start in reset (``rst_core_n``, and ``rst_fmt_n`` at the
top), ``scan_en`` and ``scan_mode`` are held at 0, and every output and every
memory pin is compared in every cycle from the first, the cycles of the reset
included. Registers need not correspond one to one. At the quadrant the check
takes it that the reset is never released at a clock edge, which holds
because the top releases ``rst_core_n`` synchronously.

Top mutant 27
~~~~~~~~~~~~~

Compared whole from reset, the top gave no answer. The checker found no
relation between the registers after 969 s. Allowing registers that no reset
sets any value after the reset, it ran out of its 1,500 s budget at 1,111 s,
and with every output but ``intensity_out`` taken off both designs, out of
900 s at 740 s. Its diagnosis in the last two runs named ``u_status.settle``,
a counter that the mutant does not touch. These three runs were made by hand
with the job of the mutant proof.

The proof was therefore split by output:

* Every output but ``intensity_out`` is proved equal by the equivalence
  checker in the mode that the project's netlist checks use, in which each
  start state of the mutant has a matching start state of the RTL (4 s).
  The mutant's ``stage2`` drives nothing that this proof compares.
* ``intensity_out`` is proved equal from reset by SymbiYosys with ABC's
  ``pdr`` engine (32 s). Yosys keeps only the logic that drives
  ``intensity_out`` in each copy, which is the formatter's reset
  synchronizer and the two pipes, 8 cells each, and a miter asserts the same
  ``intensity_out`` in every step. The first step is in reset, ``scan_mode``
  is 0 throughout, and ``clk_fmt``, ``rst_fmt_n``, ``intensity_in`` and every
  start value are free. The model keeps the resets asynchronous, so a reset
  may start and end between two edges.

The mutant is equal because the synchronized reset stays low until the
second ``clk_fmt`` edge after ``rst_fmt_n`` rises. At the first edge of each
reset ``stage1`` is zero, so ``stage2`` loads zero, and ``stage3`` holds the
output at zero until then. With ``scan_mode`` at 1 the synchronized reset
could end without an edge, so the proof holds in functional use only.

``make intensity-proof-case`` leaves ``stage3`` out of the reset in both pipes
and fails in the first step (2 s). A scratch patch that inverts bit 0 of
``stage2``'s input failed in step 10 (16 s), after the reset had been
released, which shows that the miter's assumptions leave room for traces
that leave the reset.

Quadrant mutant 99
~~~~~~~~~~~~~~~~~~

The mutant changes ``read_address`` only in cycles without an issue, in which
the banks' port A is disabled. ``zero_address`` follows it into port B only
in cycles in which that port is disabled too. Without any change to the
memory wrapper the proof fails there: the checker found the two designs
different at ``A_ADDR[0]`` of bank 0's memory in cycle 26 (213 s for
that job).

The memory's datasheet in the kit gives no operation on a port whose
``MEN`` is low (its table of operations), and its Liberty checks ``A_ADDR``
against the clock only with ``A_MEN`` high. ``sram_idle_address.patch``
therefore holds ``A_ADDR`` and ``B_ADDR`` at zero in both copies while
``read_enable`` or ``write_enable`` is low. With it the proof passes. The
proof rests on the memory ignoring the address of a disabled port, which it
does not check.

Quadrant mutant 3
~~~~~~~~~~~~~~~~~

The proof fails at ``hist_last`` in cycle 5 of the checker's trace, after the
reset, where entry 0 of ``buffer_last`` still holds its power-up value. This
matches the earlier finding. The mutant runs start the registers from all
ones, so ``hist_last`` is high with ``hist_valid`` low from the reset until
the first readout writes buffer entry 0. A scratch copy of the quadrant
testbench with a check that ``hist_last`` is low while ``hist_valid`` is low
failed on a copy of the RTL without that reset, in cycle 4 of ``test=stream``.
The interface specification does not define ``hist_last`` without a valid
word, so the committed bench does not check it, and the mutant remains a
survivor. It is neither caught nor equal to the RTL.

Quadrant mutant 94
~~~~~~~~~~~~~~~~~~

The proof fails at ``A_REN`` of a bank's memory in cycle 1, with
``rst_core_n`` low and no clock edge yet (100 s for that job). The mutant's
``bin_valid`` still holds its power-up value there, and it enables a read of
the bank. From the first edge in reset it is zero in both designs. The earlier
reason held that nothing else sees it, and the ports do not: ``ctl_drained``
also depends on ``bin_valid``, but every converter starts in its guard state,
so ``ctl_drained`` is low throughout the reset in both designs. A scratch
simulation of the mutated copy showed ``active`` all ones and ``ctl_drained``
low before and after the first edge in reset.

The read changes only the word on the memory's ``A_DOUT``. The bank's
``read_data`` register is held in reset while it appears, and the word is
used only two cycles after a later read has replaced it, or, for a hit whose
read is skipped, not at all. That is an argument and not a proof. The
equivalence checker compares the memories at their pins, so a proof at the
ports would need a model of the memory's output register and contents, which
was not tried. The mutant remains a survivor.

Quadrant mutant 30
------------------

Mutant 30 counts a read in flight in every cycle after a cycle
without one. After a stall of ``hist_ready`` that has filled the quadrant's
output buffer, with no read in flight, the RTL issues a read in the cycle in
which ``hist_ready`` returns, and the mutant one cycle later. If the stream
takes a word in that cycle and in each of the next three, the mutant's buffer
is empty in the cycle after, and ``hist_valid`` is low for that cycle. The
words are the same. The lost cycle reaches the ports only when the stream has
stalled long enough to fill the readout FIFO and then runs faster than the
quadrant, so that the FIFO empties before the readout ends.

A scratch copy of the bench, which was not committed, read quadrant 0 alone
under fixed ``readout_ready`` patterns and timed each word from the READOUT,
on the RTL and on the sign-off's mutated RTL of the quadrant:

==========================================================  ==========  ==========
``readout_ready``                                           RTL         Mutant
==========================================================  ==========  ==========
low for 1,500 ``clk_core`` cycles, then high                4,086       4,087
low for 600 cycles, then low 3 of every 40 ``clk_fmt``      3,369       3,370
low 4 of every 9 ``clk_fmt`` cycles                         3,820       3,820
low 1 of every 2 ``clk_fmt`` cycles                         4,242       4,242
low 40 of every 80 ``clk_fmt`` cycles                       4,258       4,258
==========================================================  ==========  ==========

The figures are the ``clk_fmt`` cycle of the last word after the READOUT. In
the first two rows the times at which the words moved also differ.

The interface specification now states the rate (commit f315c98): from the
first word of a readout to the last, ``hist_valid`` is low in a cycle only if
``hist_ready`` was low in the cycle before. A monitor of this rule on the
readout ports of the four quadrants, active in every run, was added together
with an 800-cycle ``readout_ready`` stall about halfway into a readout of
quadrant 0 in ``test=readout`` (commit 0b8b509). Built against the
sign-off's mutated RTL of the quadrant, the readout run fails on mutant 30
with::

    readout: quadrant 0 readout: hist_valid low in cycle 3995 after 2917 words, with hist_ready high in the cycle before

That first failure comes from the readout with ``readout_ready`` high in 55%
of the ``clk_fmt`` cycles. With the error limit raised, the long stall adds
one more in cycle 13,578, after 2,451 words of quadrant 0. The random and core reset runs
also fail on the mutant, and the workload, cuts and formatter reset runs pass
on it. The other runs were not tried. On the RTL all twelve runs passed at
both levels.

The monitor reads ``hist_valid``, ``hist_ready``, ``hist_last`` and
``ctl_abort`` through ``dut.u_quadrant0`` to ``dut.u_quadrant3``. The
sign-off's design check refuses that at both levels::

    fail bench/inside: 16 places where the bench reaches inside the design: tb/tdca_tb.sv:631 dut.u_quadrant3, ...

The monitor and the stall were therefore taken out again (commit deef001).
The quadrant testbench below checks the rule at the quadrant's own ports.

Quadrant testbench
------------------

``tb/tdca_quadrant_tb.sv`` has ``tdca_quadrant`` itself as its design, so it
reads the readout port at the quadrant's own pins. It drives the
configuration and control ports and ``hist_ready``, and a small converter
model returns a code one or two cycles after each rising ``tdc_edge``. It
fires the 64 pixel lines one at a time, so that each code belongs to the
pixel that fired, and keeps the expected count of every bin. A monitor checks
every cycle of a readout against the quadrant partition section of the
interface specification: 4,096 words in bank order with the expected counts,
``hist_last`` with the 4,096th word only, a stalled word held unchanged, and
``hist_valid`` low only after a cycle with ``hist_ready`` low. It also checks
``ctl_busy`` and ``ctl_drained`` through every clear and readout, a
``ctl_rejected`` pulse within two cycles of each refused request and at no
other time, and, after ``ctl_abort`` in cycle A, no word from cycle A+1 and
the quadrant drained in cycle A+4.

=================  ======  ============================================================================
Run                Cycles  Steps
=================  ======  ============================================================================
``+test=stream``   26,036  ``ctl_abort`` while idle, a clear with a READOUT, a CLEAR and a
                           ``ctl_abort`` during it, a readout with ``hist_ready`` high, 192 codes
                           from three rounds of pixel firings with a CLEAR refused while acquiring,
                           a readout with stalls of 1 to 600 cycles, a readout in bursts of four
                           with gaps of 1 to 4 cycles, alternate cycles, 2 of 3 cycles and random
                           70%, with a 400-cycle stall and a READOUT, CLEAR and BIST start refused
                           after 300 words, then a clear and a readout in bursts of four that must
                           read zero
``+test=abort``    38,793  the same clear and counts, then readouts cut before the first word, while
                           words move, 200 cycles into a 400-cycle stall, as the stream resumes after
                           a stall, under single-cycle gaps and in a stall 6 words before the last, a
                           full readout that must return every count, and with clear-on-read a
                           readout cut after 1,200 words, a full readout and a readout that must
                           read zero
=================  ======  ============================================================================

After a clear-on-read readout that is cut, the words that it sent read zero
in the next readout. Words that it read ahead may read zero too, and the bench
accepts them only as a run of zeros that starts at the first word not sent.

In the sign-off's builds, with other checks running beside them, the stream
run took 0.70 and 0.72 s and the abort run 1.01 and 1.31 s in the mutant
check with no mutant on. With coverage they took 1.11 s and 1.34 s. Run
directly in the simulator that ``make bench`` uses, each takes about 1.2 s.

Mutant 30 fails the stream run in the readout with stalls, at the end of the
first stall (300 cycles after word 700). The RTL issues a read in the cycle
in which ``hist_ready`` returns and sends a word in every cycle. The mutant
issues it one cycle later, so its buffer is empty in the fifth cycle::

    stream, readout with stalls: hist_valid low in cycle 7038 after 704 words, with hist_ready high in the cycle before

A hand-made copy of the readout with the same change fails the stream run at
the same line and passes the abort run.

The quadrant's mutant and coverage checks were run on commit 632f276, without
the extra bench, and on commit cc1d8ff, with it. The draw is the same in
both:

===================  ==========  ==========  ==================
Quadrant check       All         Control     Survivors
===================  ==========  ==========  ==================
without extra bench  28 of 30    18 of 20    3, 30, 94, 99
with extra bench     29 of 30    18 of 20    3, 94, 99
===================  ==========  ==========  ==================

The run with the extra bench reports::

    PASS  mutants      2 of 2 items passed, 394 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Coverage is 98.98% of lines (486 of 491) and 98.08% of branches (204 of 208)
in both runs, so the extra bench reaches no line that the top-level bench
misses. An extra bench does not count at a release, so there the quadrant's
mutant count is the one without it, 28 of 30 and 18 of 20, and mutant 30
remains a survivor. The sign-off's bench check of commit cc1d8ff passed and
ran the twelve runs of ``tdca_tb`` only. Gate-level simulation was not run
with the extra bench.

READOUT then START
------------------

The table of requests that meet, in the interface specification, gives the
outcome of a START of quadrant q that follows a READOUT of q. From 1 to q+3
cycles the START is taken and the READOUT refused, and from q+4 cycles the
readout runs and the START is refused. The spacing is the number of
``clk_core`` edges from the edge on which the READOUT header moves to the edge
on which the START header moves, with the merge idle and no status frame
waiting. These cases run after the two BIST cuts of the cuts run, so the
counts are zero, and a readout that runs is cut by ``rst_fmt_n`` after two
frames.

Until commit f315c98 the table gave 1 to 6 and from 7 cycles for every
quadrant. The check of commit 554cbea failed on quadrants 0 to 2 at 6 cycles,
where the readout ran, and the table was corrected to follow the merge, which
visits the quadrants in order, one cycle each.

The cuts run now tries four spacings for each quadrant, and every case gives
the stated outcome on the RTL:

========  ====================  ====================
Quadrant  START taken, READOUT  Readout run, START
          refused (cycles)      refused (cycles)
========  ====================  ====================
0         1, 3                  4, 9
1         1, 4                  5, 10
2         1, 5                  6, 11
3         1, 6                  7, 12
========  ====================  ====================

One more case follows the row for a START behind a running readout. With
quadrants 1 and 2 acquiring, a READOUT of every quadrant reads quadrant 0 and
refuses 1 and 2, and a START of quadrant 3 is sent once 100 words of quadrant
0 have left the block. The START is taken, quadrant 3's READOUT is refused and
flagged, and the status frame after quadrant 0's readout shows quadrant 3
acquiring. Quadrants 1 and 2 are kept acquiring so that only one quadrant is
read. A first version read quadrants 0 to 2 and took 8,210 cycles more.

Whole runs on the new bench
---------------------------

The design and bench checks of both levels pass on commit 036668e. The
mutant checks were run on the same commit:

========  ==========  ==========  =================================
Level     All         Control     Survivors
========  ==========  ==========  =================================
top       29 of 30    20 of 20    27
quadrant  28 of 30    18 of 20    3, 30, 94, 99
========  ==========  ==========  =================================

The quadrant's draw had two more mutants proved equivalent and one set aside
by rule, as before. Top mutant 94 is caught by ``test=timeout``, and the
survivors are those described above.

Times
-----

All twelve runs, one after another on an otherwise idle machine, with the
sign-off's bench builds of commit d98ca3a (before, the merge of the corrected
specification) and commit 036668e (after). The two builds were run back to
back twice, and each column gives both times. The cuts run before was run
with Verilator's error limit raised, so that it went on to its end past the
three failing cases.

=============  ===========  ===========  ==============  ==============
Run            Cycles       Cycles       Before (s)      After (s)
               before       after
=============  ===========  ===========  ==============  ==============
workload       12,766       12,766       5.64, 7.64      5.16, 4.93
random         16,796       16,796       2.71, 3.53      2.66, 2.78
scarce         11,355       11,355       1.98, 2.37      2.33, 2.22
window         18,011       18,011       2.44, 2.71      2.71, 2.43
timeout        6,591        6,591        1.23, 1.23      0.89, 0.92
high_lines     4,806        4,806        1.16, 1.04      0.74, 0.81
readout        23,356       23,356       3.18, 3.44      2.98, 2.66
bist           30,966       30,966       4.09, 2.94      2.97, 3.91
core_reset     6,841        6,841        1.33, 0.98      1.12, 1.13
fmt_reset      6,646        6,646        1.03, 0.80      0.90, 0.91
intensity      670          670          0.06, 0.06      0.10, 0.07
cuts           54,415       58,619       5.32, 5.01      6.62, 5.98
total                                    30.2, 31.7      29.2, 28.7
=============  ===========  ===========  ==============  ==============

The times of one run vary by up to 2 s between repeats, more than the change
adds. The cuts run gains 4,204 cycles, most of them in the quadrant 0 readout
behind which the START of quadrant 3 is sent. The sign-off's bench check,
with both levels run at once at four jobs each, gave 37.9 s (top) and 39.6 s
(quadrant) for the twelve runs after, and 28.3 s and 27.9 s before, where the
cuts run stopped at its first failing case. The bench with the monitor took
40.4 s in the top's check, which printed ``the runs took 40 s in all; over
40 s makes gatesim and mutants slow``.
