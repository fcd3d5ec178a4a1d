Stream fixes of the 110 MHz grade (release 1.1.1)
=================================================

Release 1.1.1 gives the 110 MHz grade the four mends of release 1.4
(specification, section "Stream fixes of the 110 MHz grade (release 1.1.1)")
and lays the grade's top out again around its quadrant. This record covers
the first build, the trial sign-off, the bench's start-up reset, the
sign-off runs with ``--record`` and top mutant 100. The release run is recorded in "Rebuild from
a clean checkout", section "Release 1.1.1".

First build
-----------

The RTL patch is release 1.4's patch of the top without the ``REVISION``
hunk. Applied to the frozen sources, it gives release 1.4's top RTL but for
that field. Synthesis at 9.09 ns gave 6,006 cells and 2,184 registers, 501
cells and 96 registers more than release 1.1's top, with 1.03 ns to spare at
its estimate. The grade's top flow, unchanged, took 32 s from floorplan to GDS. Release 1.1's quadrant and top, rebuilt beside it, kept their
DEF checksums (0fbb8fcd8f8d, 735e5b0cb8f6).

=================================  ===========  ===========
Router's timing after hold repair  Release 1.1  Release 1.1.1
=================================  ===========  ===========
setup, slow                        +0.411 ns    +0.726 ns
hold, fast                         +0.063 ns    +0.055 ns
hold buffers inserted              250          330
=================================  ===========  ===========

The antenna stage found no net over the rule.

Trial sign-off
--------------

The first sign-off runs used the frozen bench, since the bench patch was not
yet written, and ran both levels at once. ``quadrant_110`` passed (31 checks)
on the unchanged quadrant. ``tdca_110_stream_fixes`` passed 28 checks, among
them frozen (outline, pins and pin order against release 1.1's top), slack
(setup +0.655 ns at slow, hold +0.063 ns at fast), DRC and IR drop
(0.165%), and failed four:

* record, since the configuration had no rows yet.
* LVS and levels, since no passing run of the quadrant's own had judged its
  GDS when the top's checks ran. The quadrant's run was then writing outside
  ``build/signoff``, where the top looks for it, so its results now go to
  ``build/signoff/grade_stream_fixes/``. Without the quadrant's verdict the
  top's DRC also checked the quadrant flat, which took most of the run's
  77 minutes.
* gatesim, 12 of 24 runs, from random start states:

.. code-block:: text

   fail synth/test=scarce: fails from seed2: scarce: quadrant 1 pixel 0 bins 0 to 3 read 0000000000000000, expected 0000000000000001

This is the start-up fault that release 1.3's bench mended (run record
"Metal-only ECO", section "Start-up reset"): a reset synchronizer that starts
at 0 gives no falling edge, so the offset registers behind closed clock gates
keep their start values. Release 1.1's netlist passed with the frozen bench
only because its random states happened to miss it. The grade's bench patch
takes release 1.3's start-up reset, and a run of design, bench and gatesim
then passed (24 of 24).

Bench
-----

The bench patch takes release 1.4's tests and mutant checks into the same
four runs, with release 1.2's task that resets the core while it idles, which
they need, and the start-up reset above. No test depends on the late-hit bin
or on a dead time of 6, and the CLEAR hold-off boundary of 9 edges after a
STOP holds for the grade. On the frozen RTL each fault's run fails with its
own message at 9.09 ns and at 10 ns (``make
grade-stream-fixes-bench-old-rtl``):

.. code-block:: text

   +test=core_reset at 10 ns, refusal after a BIST: failed as it must: ... after_bist, START of quadrant 0 on the edge after a BIST refused because quadrant 2 clears
   +test=cuts at 10 ns, readout cut in the FIFO: failed as it must: ... tail_cut, READOUT of quadrants 0100 cut with 1 words left: status 0 is 0000000002020202, expected 0000000402020202
   +test=fmt_reset at 10 ns, status frame cut: failed as it must: ... status_cut, status frame cut after 0 words: the cut status frame was not sent again
   +test=readout at 10 ns, START after a STOP: failed as it must: ... then START of quadrant 0 1 cycles after the STOP: status 0 is 0000000001010105, expected 0000000001010101
   stream_fixes_bench: PASS, the test of each of the 4 faults fails on the RTL of design.json with its message, at 9.09 and 10 ns

On the mended RTL all twelve runs pass at both periods, and the check refuses
it as old RTL (``grade-stream-fixes-bench-old-rtl-case``). The three mutants
of the new logic that release 1.4's bench catches are caught here too, each
on a mutated copy of the grade's RTL at 9.09 ns. The ``fmt_reset`` run fails
on the grade's RTL with the READOUT held back during a flush
(``grade-stream-fixes-flush-race-case``).

A first measurement outside sign-off, at 9.09 ns, gave 103 s for the twelve
runs one after another, against 56 s for the frozen bench, and 29 s four at a
time. Sign-off's own count of the twelve runs in its build is 35 to 42 s
(section "Top mutant 100"); the two builds were not compared.

Record runs
-----------

With the quadrant's results under ``build/signoff``, ``quadrant_110`` passed
again with its rows unchanged (31 checks, setup +0.562 ns, hold +0.110 ns, as
in release 1.1). The whole run of ``tdca_110_stream_fixes`` with ``--record``
then ended SIGNOFF PASS with 31 checks in 15 minutes and wrote the top's 16
rows of ``runs/signoff.csv``. The quadrant's verdict let the top's DRC skip
the quadrant's inside, which had taken most of the trial's time.

==========================  ================  ===================
Figure                      Release 1.1       Release 1.1.1
==========================  ================  ===================
setup, slow                 +0.726 ns         +0.655 ns
hold, fast                  +0.055 ns         +0.063 ns
synthesized cells           5,499             6,000
cell area                   0.225 mm2         0.235 mm2
lines, branches             not recorded      98.8%, 98.3%
mutants, in control         not recorded      96.7%, 95.0%
static IR drop              0.148%            0.165%
power at the workload       141.9 mW          141.9 mW
==========================  ================  ===================

Top mutant 100
--------------

The record run left two survivors at the top: mutant 27 (the intensity pipe,
as in every release) and mutant 100 of the control draw. Mutant 100 inverts
bit 0 of the constant in ``level == 2'd1`` in the queue of converter 11 of
quadrant 2 (``tdca_converter.sv``, line 173), so that when a code is pushed
and the queued one popped in the same cycle with one entry queued, entry 0
takes the stale entry 1 and the new code is lost while an old one is
collected again. The release run of commit ccf0145 drew it again and it
survived again.

A scratch copy of the grade's RTL, with a display in the converter, counted
the pushes by queue level in each run at 10 ns. The workload run pushed all
65,624 codes into empty queues; a push and a pop met with one entry queued 92
times in ``high_lines``, 52 in ``window``, 49 in ``scarce`` and twice in
``readout``, in all four quadrants. The same change made by hand in quadrant
2's converter 11 alone failed ``high_lines`` in this copy at 9.09 ns
(``quadrant 2 pixel 4 bins 68 to 71 read 0000000000000000, expected
0001000000000000``), where that run read quadrant 2. In sign-off's own build
the run reads quadrant 3, drawn by the bench's random numbers, and passed
with the mutant on.

The ``high_lines`` run now reads all four quadrants (``stop_and_read``) in
place of one drawn at random. Built with sign-off's mutated RTL from the
release run of ccf0145 and this bench, the run fails with mutant 100 on, with
and without sign-off's random start of the simulator's state
(``81378100 high_lines: quadrant 2 pixel 4 bins 68 to 71 read
0000000000000000, expected 0001000000000000``), and passes with no mutant on.
The run grew from 4,811 to 17,124 cycles, 0.4 s to 1.9 s in Verilator.
A sign-off run of the top's design, bench, coverage and mutants checks alone
(``--only``, in a folder of its own) then passed with this bench in the
working checkout: mutant 100 caught by ``high_lines``, 29 of 30 mutants
caught over all modules and 20 of 20 in control, mutant 27 the one survivor,
lines and branches at 98.8% and 98.3% as before. Sign-off counted 42 s for the
twelve runs, against its guide of 40 s.

In the release run of commit 7199f7f, the top's mutant check drew mutant 100
again and caught it in ``high_lines`` (29 of 30 and 20 of 20, mutant 27 the
one survivor), and sign-off counted 35 s for the twelve runs.

Not checked
-----------

* The new top's test patterns were not generated; its scan chains differ from
  release 1.1's.
* The clock insertion delays of the new top's Liberty are 0.04 to 0.46 ns
  later than release 1.1's (integration notes, "110 MHz grade"); the chip's
  tree balance with them was not checked here.
