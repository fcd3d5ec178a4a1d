Router's hold against sign-off's
================================

The top's final report, written by ``flow/top/finish.tcl`` after routing,
reads -0.016 ns of hold at the slow corner. Sign-off reads +0.044 ns there
(``signoff run signoff/tdca.toml --release`` on the frozen build of commit
27a08b3). Both are the same path, from the FIFO BIST write register to a data
pin of the FIFO's upper SRAM::

   Startpoint: u_bist_control.u_march_write.mem_din[30]$_DFF_PP0_
   Endpoint:   u_readout_fifo.u_sram_high.u_macro/A_BIST_DIN[30]

``scripts/hold_compare.tcl`` times this path on the frozen top's database in
four ways. Each run is one router session; the figures are in ns.

==============================  =========  =========  =========  =========  =======
Session                         launch     data at    capture    library    slack
                                clock      the pin    clock      hold
==============================  =========  =========  =========  =========  =======
flow's extraction, two corners  2.317      2.856      1.952      0.923      -0.016
flow's extraction, slow alone   2.317      2.856      1.952      0.923      -0.016
sign-off's SPEF, slow alone     2.466      3.015      2.065      0.912      +0.044
ECO's extraction, slow alone    2.467      3.025      2.090      0.904      +0.037
sign-off's own report           2.466      3.015      2.065      0.912      +0.044
==============================  =========  =========  =========  =========  =======

Loading one corner or two makes no difference, so several corners in one
session are not the cause. The cause is the parasitics. The flow's final
report extracts at nominal capacitance for every corner, and takes the via
resistance that the platform's ``setRC.tcl`` sets (2 ohms a via). Sign-off
reads the slow corner at 1.12 times the extracted capacitance and extracts
with the technology LEF's cut resistance (20 ohms on Via1 to Via4). On this
path the launch clock then arrives 149 ps later and the data 159 ps later,
while the capture clock at the SRAM arrives 113 ps later. The data wire to the
SRAM pin carries 0.16 pF, so its extra delay outweighs the later capture
clock, and the slack rises by 60 ps.

A session that reads sign-off's own SPEF gives sign-off's figure to the
picosecond. The ECO's own extraction (``flow/eco/common.tcl``) now gives each
cut layer the LEF's resistance and reads each corner with sign-off's spread;
it lands 7 ps below sign-off on this path. The remaining difference comes from
the extraction itself: the router's extraction gives the data wire 0.170 pF
at the slow corner against 0.161 pF in sign-off's SPEF. Before the cut
resistance was set, the ECO's extraction read +0.008 ns, 36 ps off.

The frozen flow scripts stay as they are, so their final reports keep the
nominal reading. The frozen build is judged by sign-off and by flat timing on
sign-off's parasitics, which both read +0.044 ns here.
