Surviving mutants of the last sign-off
======================================

The mutant check of the last sign-off passed at both levels and left five
survivors at each. Each was run again alone, with the sign-off's mutated RTL
and the sign-off's bench build, against the bench of this change. Three of
the top's survivors are now caught by new steps, and one of the quadrant's is
caught by the ``test=cuts`` run, which the quadrant's sign-off bench did not
yet have. A later step of ``test=timeout`` catches top mutant 94, the last
survivor of the top's control draw.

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

Not reachable at the ports
--------------------------

=============  =================================  ==============================================================
Level, no.     Mutant                             Reason
=============  =================================  ==============================================================
top 27         ``stage2`` of the west intensity   The register still loads ``stage1`` on every ``clk_fmt`` edge.
               pipe never reset                   The synchronized reset holds for at least one edge, where
                                                  ``stage1`` is zero, and ``stage3`` is held at zero until then.
quadrant 3     ``buffer_last`` never reset        The buffer is written from entry 0 after every reset, so an
                                                  entry is read only after it was written. The stale bit shows
                                                  on ``hist_last`` only with ``hist_valid`` low, and the top uses
                                                  ``hist_last`` only with a valid word.
quadrant 94    ``bin_valid`` of lane 0 never      The register loads ``stage_valid && in_window`` on the first
               reset                              edge in reset, which is zero. Until then it only enables a
                                                  read of the bank, whose data no register takes.
quadrant 99    ``issue`` stuck at 1 for           The address changes only in cycles without a read, and the
               ``read_address``                   clear-on-read zeroing follows the read enable.
=============  =================================  ==============================================================

Top mutant 27 differs at ``intensity_out`` only if the synchronized reset
could fall and rise between two ``clk_fmt`` edges. In functional use
(``scan_mode`` at 0) the two-stage synchronizer rules that out.

Open
----

Quadrant mutant 30 counts a read in flight in every cycle after a cycle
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
the first two rows the times at which the words moved also differ. The
interface specification gives no readout rate, neither at the quadrant's
``hist_`` ports nor on the block's stream, so the bench has no rule that these
times break, and no check was written. A stated rate, for example one word per
``clk_core`` cycle from a quadrant while ``hist_ready`` stays high, or a bound
on the end of a READOUT once ``readout_ready`` stays high, would let the
readout run catch it.

READOUT then START
------------------

The table of requests that meet, in the interface specification, gives the
outcome of a START of a quadrant that follows a READOUT of it. From 1 to 6
cycles the START is taken and that quadrant's READOUT refused, and from 7
cycles the readout runs and the START is refused. The cuts run now checks
this exactly (commit 554cbea). The READOUT carries no payload, and the START
header follows it after idle cycles, so the spacing is the number of
``clk_core`` edges from the edge on which the READOUT header moves to the
edge on which the START header moves. The specification does not say from
which word of the READOUT packet the cycles count, and with no payload both
readings agree. These cases now run after the two BIST cuts, so the counts
are zero.

Quadrant 3 follows the table at 1, 6, 7 and 12 cycles, quadrant 0 at 1, 7 and
12, and quadrants 1 and 2 at 7. At 6 cycles quadrants 0 to 2 run the readout
and refuse the START. These three cases come last, and the run ends with::

    cuts, READOUT of quadrant 0 then START 6 cycles later: the readout ran and the START was refused, expected the START taken and the READOUT refused

Run with Verilator's error limit raised, the cuts run reports the same for
quadrants 1 and 2 and passes every other step. A scratch copy that tried
spacings from 2 to 8 cycles in the same way found the READOUT refused up to 3,
4, 5 and 6 cycles and the readout run from 4, 5, 6 and 7 cycles, for quadrants
0, 1, 2 and 3. The readout merge steps through the quadrants in order, one
cycle each, before it starts the readout of its target, so the boundary moves
by one cycle per quadrant. The check stays in, and the bench fails on this RTL
until the RTL or the specification is changed.

Whole runs on the new bench
---------------------------

The quadrant's design file had kept the eleven runs of before, so its mutant
check had never run ``test=cuts``. It now lists the twelve runs (commit
3df46e7). Its whole run on that bench ends SIGNOFF PASS, with 28 of 30 and
18 of 20 mutants caught. Mutant 107 is caught, and 3, 30, 94 and 99 remain
as described above.

The mutant checks of both levels were run again on the bench of commit
7edc861, before the READOUT then START cases. The top's passes with 29 of 30
and 20 of 20 caught. Mutant 94 is caught by ``test=timeout``, and 27 remains.
The quadrant's passes with 28 of 30 and 18 of 20, with 3, 30, 94 and 99
remaining, the same as before. On commit 554cbea the bench checks of both
levels fail in ``test=cuts`` with the line above, and the mutant checks were
not run again, because they need every run to pass with no mutant.

Times
-----

All twelve runs, one after another, with the sign-off's bench builds of
commits 522e447 (before) and 554cbea (after), run back to back at a load
average of about 4 on 15 cores. The cuts run after the change was run with
Verilator's error limit raised, so that it went on to its end past the three
failing cases.

=============  ===========  ===========  ==========  =========
Run            Cycles       Cycles       Before (s)  After (s)
               before       after
=============  ===========  ===========  ==========  =========
workload       12,766       12,766       7.63        6.98
random         16,796       16,796       3.17        2.75
scarce         11,355       11,355       2.81        3.02
window         18,011       18,011       3.16        2.81
timeout        6,317        6,591        0.95        0.98
high_lines     4,806        4,806        1.15        1.10
readout        23,356       23,356       3.33        3.05
bist           30,966       30,966       4.17        4.44
core_reset     6,841        6,841        1.34        1.01
fmt_reset      6,646        6,646        1.21        0.97
intensity      670          670          0.09        0.10
cuts           52,901       54,415       6.06        6.86
total                                    35.1        34.1
=============  ===========  ===========  ==========  =========

The totals differ by about a second between repeats, more than the change
adds. The new step adds 274 cycles to the timeout run, and the READOUT then
START cases add 1,514 to the cuts run. The sign-off's bench check gave a
simulation time of 37.1 s for the twelve runs before and 33.6 s after, where
the cuts run stopped at its first failing case.
