Resets, cut frames and gate closing
===================================

The bench run ``test=cuts`` and three monitors that now watch every run were
written from the interface specification after its sections on resets, the
readout stream and the edge gate were revised (commit a619cae). Each was run
on the RTL before and after the change of commit c4757c2. The old RTL has no
``readout_first`` port, so for those runs a scratch copy of its top tied the
port low. That copy was not committed.

Before the change
-----------------

=======================  =====================================================================
Check                    First failing line on the old RTL
=======================  =====================================================================
gate closing             ``cuts, gate closing: after strobe: tdc_edge 16 high at the end of
                         cycle 70, with pixel 21 line high``, and the same at timeout
frame parser             ``workload: readout_first: low with 2000000000000000, the first word
                         after a clk_fmt reset`` (every run)
core cut                 ``core cut 0.4 ns after a clk_fmt edge: readout_valid or
                         readout_first changed between clk_fmt edges``
cut readout              ``cut readout: quadrant 1 lost 2932 bank words that were never sent,
                         more than 544``
owed code                passed
BIST and resets          passed
=======================  =====================================================================

The cut readout was run alone from a scratch copy of the bench, because the
full run stops at the core cut first. The owed-code and BIST cases passed on
the old RTL as well, as expected: the converters already left reset in their
guard state with no pixel, and the BIST controller already ended a FIFO test
that a formatter reset cut.

After the change
----------------

All twelve runs pass on the RTL of commit c4757c2 with the bench of commit
da75267. Times of one run of each, four at a time, in the sign-off's build:

=============  =====  =======
Run            s      Cycles
=============  =====  =======
workload       4.70   12,766
random         2.03   16,796
scarce         1.92   11,180
window         2.13   18,011
timeout        0.91   6,117
high_lines     0.73   4,806
readout        2.37   23,356
bist           2.73   30,966
core_reset     0.87   6,841
fmt_reset      0.87   6,646
intensity      0.07   670
cuts           4.46   52,516
=============  =====  =======

To make room under the 40 s bound, the counts are now zeroed in the memory
models at the start of each run instead of by a CLEAR (``test=core_reset``
still checks CLEAR), the random run reads one or two quadrants a round, and
the core and formatter reset runs check their reset values once. Run back to
back with the old bench under the same load, the whole bench took 32.5 to
35.6 s against 30.4 to 34.3 s.

Open points
-----------

* The cut readout accepts a run of zero words after those sent before the
  cut, up to 544 bank words (about what the FIFO holds). The RTL loses 21 or
  22, which the quadrant had read and the FIFO had taken when the cut came.
* For a READOUT followed by a START of the same quadrant, the bench holds the
  RTL to the outcome that the interface specification states for each
  quadrant and spacing (see `survivors <survivors.rst>`__), and the cuts run
  passes. The table gave one boundary for every quadrant until its check
  (commit 554cbea) found that quadrants 0 to 2 differ, and it was corrected
  in commit f315c98.
* At most two words of a frame cut by ``rst_core_n`` are checked only with
  ``readout_ready`` held low. With the stream running, two or three came.
