Surviving mutants of the last sign-off
======================================

The mutant check of the last sign-off passed at both levels and left five
survivors at each. Each was run again alone, with the sign-off's mutated RTL
and the sign-off's bench build, against the bench of this change. Three of
the top's survivors are now caught by new steps, and one of the quadrant's is
caught by the ``test=cuts`` run, which the quadrant's sign-off bench did not
yet have.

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
without one. The words are the same, and in every run the cycle counts were
the same as on the RTL, including the readout run with backpressure and the
READOUT of the formatter reset run with ``readout_ready`` held high. With the
stream never stalled the readout issues in every cycle, so a bound on the
READOUT time with ``readout_ready`` high would not catch it.

Top mutant 94 lets converter 8 of quadrant 1 leave its guard while its queue
still holds an earlier code. It can be reached when the collector is held up
by codes of one bank, and shows as the timed-out pixel being armed again
before that code is collected. No step yet sets this up, because converter 8
must be the lowest free one at the grant and the collector's pointer must
place its queue late.

Whole runs on the new bench
---------------------------

The quadrant's design file had kept the eleven runs of before, so its mutant
check had never run ``test=cuts``. It now lists the twelve runs (commit
3df46e7). Its whole run on that bench ends SIGNOFF PASS, with 28 of 30 and
18 of 20 mutants caught. Mutant 107 is caught, and 3, 30, 94 and 99 remain
as described above.

Times
-----

All twelve runs, one after another, with the sign-off's bench build. The
machine carried other jobs (load average 10 to 11 on 15 cores), so the
totals vary by some seconds between repeats.

=============  ===========  ==========  =========
Run            Cycles       Before (s)  After (s)
=============  ===========  ==========  =========
workload       12,766       6.09        5.41
random         16,796       3.02        2.80
scarce         11,355       2.33        2.37
window         18,011       2.85        3.23
timeout        6,317        0.95        1.08
high_lines     4,806        1.37        1.17
readout        23,356       2.94        2.97
bist           30,966       3.62        2.81
core_reset     6,841        1.38        1.05
fmt_reset      6,646        0.96        1.05
intensity      670          0.10        0.07
cuts           52,901       5.90        4.46
total                       31.5        28.5
=============  ===========  ==========  =========

The new steps add 175 cycles to the scarce run, 200 to the timeout run and
385 to the cuts run.
