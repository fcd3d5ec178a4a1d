Top sign-off after the interface change
=======================================

The quadrant and the top were rebuilt from the RTL of commit c4757c2 (per-side
FIFO resets, ``readout_first``, ``ctl_abort``, the line-hold cells). The
quadrant's whole run passed at once (``signoff_quadrant.txt``). The top took
three whole runs.

First run
---------

On the layout with the keep-out around the FIFO SRAMs and the TopMetal2 straps
started at the core's south edge (commits 7bde282 and 587a22b), the run ended
SIGNOFF FAIL with four failing checks::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_readout_fifo.readout_data[41]$_DFFE_PP0P_/Q 308.7 fF (at most 300)
   fail drop/VDD: 1.7318 % (at most 1), 20.8 mV at input178 (701.74, 7.068)
   fail pending/*: nothing fails under the pending row tdca:gatesim: remove the row
   fail pending/*: nothing fails under the pending row tdca:drc: remove the row

DRC found no marker, and gate-level simulation passed, so both pending rows
were dropped.

The capacitance miss comes from the corner: sign-off takes the extracted
capacitance times 1.12 at the slow corner, and the top repaired slew and
capacitance with a margin of 10%. The margin is now 30%, as in the quadrant.

The drop came from the strip below the quadrants. With the wide straps flush
with the core's edge, it held one 10 um TopMetal2 strap, which was VSS, so the
VDD rails of the strip were fed only through Metal1 from the channels, up to
950 um away. The strip now carries a pair of 4.8 um straps, one for each
supply, which stay under the width at which TM2.bR asks 5 um of space, and the
wide straps start 5.2 um above them.

With the larger margin, global routing overflowed one Metal4 edge at
(5,040, 1,382) um, between the two FIFO SRAMs at their pin edge. That edge had
been the tightest spot of every earlier top run (113 to 114% of what detailed
routing can fill). The band of reduced density along the SRAMs' pin edges went
from 20 um at 50% to 30 um at 40%, and the tightest spot fell to 110% with no
overflow.

Second run
----------

On the layout of commit 69457d9 the whole run ends SIGNOFF PASS with 30 checks
passed (``signoff_top.txt``, recorded in ``signoff.csv``).

=====================  ================  ================
Figure                 First run         Second run
=====================  ================  ================
capacitance, worst     308.7 fF (300)    within limits
VDD drop               1.73%             0.14%
setup, slow            +1.20 ns          +1.12 ns
hold, fast             +0.038 ns         +0.027 ns
DRC markers            0                 0
=====================  ================  ================

The router's own final report read -0.016 ns of hold at the slow corner on
this layout, with both corners loaded in one session. Sign-off, one corner at
a time, reads +0.044 ns there. The project's flat timing, also one corner a
session, passes in every mode and corner.

Later runs
----------

The whole run on the bench of commit 838936e ended SIGNOFF FAIL with only
``levels`` failing::

   fail tdca_quadrant: build/signoff/quadrant_lay/report.json says PARTIAL

The quadrant's whole run had been started again at the same time, so its
report was not there yet, and the check took an older partial run of the
quadrant. The partial run folders were removed, and the two levels were run
one after the other. On the bench of commit 3df46e7 both end SIGNOFF PASS,
the top with the same slacks as above.
