# tdca: shared-TDC allocator and histogram engine

`tdca` shares the 64 time-to-digital converters of a 256-zone SPAD ranging
sensor among its 256 macropixels and builds a 128-bin histogram of arrival
times for each macropixel, in 18 SRAMs. It is one block per chip on IHP
SG13G2: four identical hardened quadrants (64 pixels and 16 converters each)
and a top level that decodes the sequencer's command stream, merges the
readout into a dual-clock FIFO towards the output formatter, runs BIST on
every memory and carries the photon counter's intensity bus across.

![Routed quadrant](runs/quadrant_routed.png)

The routed quadrant: four histogram SRAMs in the corners, the edge switch and
arm loop where the centre column crosses the middle band.

![Routed top](runs/top_routed.png)

The routed top: the four quadrants side by side, the two FIFO SRAMs in the
north strip, the intensity bus in the channels, the two clock trees and the
pin groups. The ECO'd top is drawn the same way in
[runs/eco_top_routed.png](runs/eco_top_routed.png). Both pictures were drawn
by `make top-routed-picture` in a clean checkout of commit 38a3519, from
layouts whose DEF checksums equal release 1.0's (each picture prints its
DEF's checksum).

![110 MHz grade, routed top](runs/grade_110_top_routed.png)

The 110 MHz grade's routed top, drawn the same way by `make
top-routed-picture` in a clean checkout of commit e70a262, from the layout
that the flow of commit ffb7caf builds. It has release 1.0's outline, pins
and pin order, so it looks the same from outside; the trees and the top's
cells differ.

![Release 1.2, late-bin quadrant](runs/late_bin_quadrant.png)

Release 1.2's quadrant: release 1.0's ECO'd quadrant with the late-hit bin
patched in by hand (23 cells beside the hit lanes' registers) and 42 spare
groups. Drawn by `make late-bin-pictures` at commit 1d3f069 from the
layouts that the flow of commit 4fa9ba6 builds (DEF checksums 87c689713538
and 9c9058ec7c99, the same in the release runs' clean builds of commits
d22d790 and 7423d27); the top's picture is
[runs/late_bin_top.png](runs/late_bin_top.png).

## Releases

### Release 1.0

Release 1.0 is commit b45d40c. `make signoff` in a clean clone
of that commit rebuilt both levels from the RTL to GDS, applied the kit update
by ECO to both routed databases, ran the sign-off of all four configurations
with the release bars (`--release`), every project check on the frozen and on
the ECO'd layouts, and built the hand-off views from the ECO'd layouts. All
35 steps passed. The four sign-off runs end SIGNOFF PASS with 30, 31, 31 and
32 checks passed, the banned-cell and change checks pass at both levels, and
the hand-off holds 30 files. The record is in
[runs/release.rst](runs/release.rst). The equivalence proofs below landed
after the release commit. They add make targets and records, and change no
step of `make signoff`.

### Release 1.1

Release 1.1 adds the 110 MHz grade to release 1.0, which stays as it was:
its four layouts keep their DEF checksums and its sign-off and hand-off read
constraint files equal to commit 247e7a6's (`make release-layouts-check`,
`make sdc-release-check`, `make handoff-sdc-check`). Release 1.1 is commit
c302596. `make signoff SIGNOFF_JOBS=5` in a clean clone of it rebuilt release
1.0's frozen build and ECO and the 110 MHz grade from the RTL to GDS, found
release 1.0's layouts and constraints unchanged, ran all six sign-off
configurations with the release bars and every project check on the three
builds, and built both hand-offs (30 files each). All 56 steps passed in 1
hour 41 minutes. The six sign-offs end SIGNOFF PASS: quadrant 30, top 31,
ECO'd quadrant 31, ECO'd top 32, the grade's quadrant 31 and the grade's top
32 checks passed. The record is in [runs/release.rst](runs/release.rst). A
first release run of commit e47c8fa was stopped when release 1.0's quadrants
failed their record on the count of timing exceptions, which commit c302596
mended.

### Release 1.2

Release 1.2 adds the late-hit bin by functional ECO on release 1.0's ECO'd
layouts, with spare cells at both levels (below). Releases 1.0 and 1.1 stay
as they were: release 1.0's four layouts keep their DEF checksums and its
written constraints equal commit 247e7a6's. Release 1.2 is commit 7423d27.
`make signoff SIGNOFF_JOBS=5 SIGNOFF_LANES=late-bin` in a clean clone of it
built the layouts from the RTL, applied the kit update and the late-bin ECO,
found release 1.0's layouts and constraints unchanged, signed off release
1.2's quadrant and top with the release bars (SIGNOFF PASS, 31 and 32
checks), ran every project check of release 1.2 and built its hand-off (32
files). All 35 steps passed in 1 hour 35 minutes. Release 1.0's and 1.1's
sign-offs were not run again; a whole `make signoff` of all four lanes has not run since the tops
were put one at a time. A first release run of commit d22d790 failed only
the top's record, on a power figure that a run without the quadrants had
written. The record is in [runs/release.rst](runs/release.rst).

## 110 MHz grade

The grade runs `clk_core` at 110 MHz (period 9.09 ns) for a sensor variant
with 10% more hits per second. It is built natively from the frozen RTL on the
kit's late release, with none of its eight banned cells and with Metal2 to
Metal5 capacitance 12% over the kit in the flow's and sign-off's extraction,
inside release 1.0's outline and on its pins, so that the chip takes it in
place of release 1.0. `make GRADE=110 ...` builds it into `build/grade_110`
from the same scripts and SDC files, with the grade's values filled in. The
plan is in the specification, section "110 MHz grade", and the runs in
[runs/grade_110.rst](runs/grade_110.rst).

**The grade is signed off.** Both levels end SIGNOFF PASS under the release
bars in the release 1.1 run (quadrant 31 checks, top 32), after whole runs
with `--record` on the flow of commit ffb7caf, and every project check
passes on its layouts ([runs/grade_110.rst](runs/grade_110.rst),
[runs/signoff_quadrant_110.txt](runs/signoff_quadrant_110.txt),
[runs/signoff_top_110.txt](runs/signoff_top_110.txt)). `signoff/pending` is
empty. Closing it took an antenna stage after routing, removal of
logic that placement repair left driving nothing, drive-8 buffers on the top
tree's long wires and a second slew and capacitance repair after the top's
hold repair, all settings of the grade alone.

| Target | Grade | Measured | Run |
|---|---|---|---|
| clk_core, quadrant, every mode | 110 MHz (9.09 ns, 0.273 ns uncertainty) at slow and fast | setup +0.562 ns, hold +0.111 ns | sign-off quadrant_110, commit 224b1c8 (its layout is unchanged at ffb7caf) |
| clk_core and clk_fmt, top, every mode | 110 MHz and 80 MHz | setup +0.726 ns, hold +0.055 ns | sign-off tdca_110, commit ffb7caf |
| Flat timing across the hierarchy | every mode and corner | setup +0.562 ns at slow, hold +0.055 ns at fast | own flat timing |
| Edge path, quadrant | 3.4 ns and 520 ps | 2.377 ns and 412 ps at slow | own edge paths |
| Edge path, flat | 4.0 ns and 600 ps | 2.786 ns and 411 ps at slow | own edge paths |
| Port budgets | TDC codes 4.5 ns, commands 5.0 ns, readout 5.6 ns, intensity 4.4 ns | met in every mode | sign-off tdca_110 |
| Banned cells | none at either level | none | own banned-cell check |
| Outline and pins | release 1.0's die, core, pins and pin order | unchanged at both levels | sign-off frozen |
| Channels | 40 um at most | 39.84 um | own channel check |
| Static IR drop | 2.0% quadrant, 1.0% top | 0.070%, 0.148% | sign-off ir |
| Current density | within the DC limits | worst 0.105 (quadrant), 0.247 (top) | own current density |
| Hold buffers | under 10% of cell area | 0.54% (quadrant), 1.68% (top) | own hold buffers |
| Sustained hits per quadrant | 1,990 per 1,000 cycles or more | 2,000 | sign-off bench |
| Scan | 8 chains shifting at 25 MHz | 8 chains of 2,252 to 2,466 flops shift and compare | own scan shift |
| Reset | four-state reset check passes | passed, 626 samples, none unknown | own reset check |
| Gate-level runs, top | every bench run on the final netlist | sign-off 24 of 24, own four-state run 12 of 12 | sign-off tdca_110, own gate bench |

## Late-hit bin (release 1.2)

Release 1.2 adds one register bit, `CONTROL.LATE_BIN` (address 0x47, bit
1, reset 0): while it is set, a hit whose bin would lie above 127 counts in
bin 127 instead of being dropped, so that the firmware can estimate each
macropixel's ambient rate. It is a functional ECO on release 1.0's ECO'd
quadrant and top (DEF checksums 531e15e40381 and 299f7b73c28f), on the
updated kit at 100 MHz, with spare cells added at both levels for a later
metal-only fix. The frozen RTL, testbench and model stay as they are: the
change is two patches in `eco/late_bin/` that `make late-bin-sources` applies
to a copy in `build/late_bin/src/`. `make late-bin` patches the routed
quadrant by a script (23 cells, no base cell moved), adds the spares, times
every mode and repairs only where a report calls for it (none did), and
builds both levels' final databases, GDS and views. The plan is in the
specification, section "Late-hit bin (release 1.2)", and the runs in
[runs/late_bin.rst](runs/late_bin.rst) and
[runs/late_bin_bench.rst](runs/late_bin_bench.rst).

**Release 1.2 is signed off.** Both levels end SIGNOFF PASS with the
release bars in the release run of commit 7423d27 (quadrant 31 checks, top
32), after
whole runs with `--record`, and every project check passes on their layouts
([runs/late_bin.rst](runs/late_bin.rst),
[runs/signoff_quadrant_late_bin.txt](runs/signoff_quadrant_late_bin.txt),
[runs/signoff_top_late_bin.txt](runs/signoff_top_late_bin.txt)). On the way,
sign-off's placement legality stopped on the top's rows, which the spare
stage had removed under the channels and now keeps, and flat timing failed
on the spares' open outputs, which it now counts apart. The figures below
are those of the release run; they equal those of the record runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Change beyond spares | 1% of each level's standard cells added, removed or resized; no base cell moved; at the top only spares unless a repair is called for | quadrant 23 added (0.08% of 27,664), top none; no base cell moved, removed or resized; no repair called for | own change check, sign-off frozen and goals |
| Spares | one prefix, no banned cell, a group within 200 um of every site, 2% of the standard-cell area | prefix `spare_`; none banned; 42 groups (370 cells), farthest site 196.7 um, 0.97% (quadrant); 98 groups (514 cells), 197.0 um, 1.88% (top) | own spare check |
| clk_core, quadrant, every mode | 100 MHz, setup at slow, hold at every corner | setup +0.607 ns, hold +0.083 ns | sign-off quadrant_late_bin |
| clk_core and clk_fmt, top, every mode | 100 MHz and 80 MHz | setup +0.636 ns, hold +0.040 ns | sign-off tdca_late_bin |
| Flat timing across the hierarchy | every mode and corner | setup +0.607 ns at slow, hold +0.040 ns at fast | own flat timing |
| Edge path, quadrant | 3.4 ns and 520 ps | 2.269 ns and 379 ps at slow | own edge paths |
| Edge path, flat | 4.0 ns and 600 ps | 2.679 ns and 397 ps at slow | own edge paths |
| Scan | 8 chains at 25 MHz, lengths within one flop, the new register on a chain | quadrant chains of 511 and 512 flops, `u_config.late_bin` on chain 1; top chains of 2,252 to 2,466 shift and compare | own scan shift |
| Equivalence | routed ECO'd quadrant equal to the patched RTL; base shown to differ at the late-bin logic | equal (sign-off equiv and own proof); base differs at 17 points, all late-bin logic | sign-off equiv, own late-bin equivalence |
| Static IR drop | 2.0% quadrant, 1.0% top | 0.05%, 0.16% | sign-off ir |
| Current density | within the DC limits | worst 0.110 (quadrant), 0.262 (top) | own current density |
| Hold buffers | under 10% of cell area | 0.39% (quadrant), 2.11% (top) | own hold buffers |
| Channels | 40 um at most | 39.84 um | own channel check |
| Banned cells | none | none at either level | own banned-cell check |
| Sustained hits per quadrant | 1,990 per 1,000 cycles | 2,000 | sign-off bench |
| Reset | four-state reset check passes | passed, 626 samples, none unknown | own reset check |
| Gate-level runs | every bench run on the final netlists | sign-off 24 of 24 at each level, own four-state top runs 12 of 12 | sign-off gatesim, own gate bench |

## Status

- **Signed off.** The frozen build and the ECO end SIGNOFF PASS at both levels
  under the release bars, and every project check passes on both
  ([runs/release.rst](runs/release.rst)). `signoff/pending` is empty.
- **Release 1.2, late-hit bin.** Both levels end SIGNOFF PASS with the
  release bars in the release run of commit 7423d27, and every project check
  passes on its layouts (above). Its plan was reviewed, and the faults found
  are in the design review with their fixes. The spares' reach leaves out
  the top's blocked channels (below).
- **110 MHz grade.** Both levels end SIGNOFF PASS with the release bars in
  the release 1.1 run, and every project check passes on its layouts
  (above). Its plan was reviewed, and the
  seven faults found are in the design review with their fixes.
- Sign-off's gate-level runs start the top from three fixed random states.
  From some other states the top's reset synchronizer begins at its asserted
  level, the quadrants, simulated as RTL, see no falling reset edge, and
  their offset registers behind closed clock gates are never reset, so
  counts land in wrong bins. This was seen on the grade's first top (start
  2) and, by running the release's own binaries, on release 1.0's frozen top
  (start 6) and ECO'd top (starts 8 and 9). Silicon resets these registers by
  level. `make gate-bench-tdca` runs every bench run on the top's final
  netlist from an unknown start in four states. It passes on the grade and
  on release 1.2's top (12 of 12 runs each). `make signoff` also runs it on
  release 1.0's ECO'd top once every lane has ended; that step has not run
  since it was added, as no whole `make signoff` has run since.
- **Kit update.** The ECO replaced 4,075 and 2,074 banned scan flops
  (`sg13g2_sdfrbpq_1` by `sg13g2_sdfrbpq_2`), and no other banned master was
  present. Beyond the replacements it changed 1.41% of the quadrant's
  standard cells and 3.38% of the top's, against 5%. Macros, pins and
  outline are unchanged ([runs/eco.rst](runs/eco.rst)).
- The RTL is frozen at commit c4757c2, and the frozen layout scripts are
  unchanged since commit 69457d9. The ECO is a script on the frozen databases
  (`flow/eco/`) and changes no RTL or test, so it has no patch to apply.
- `.ci/run` passed in a clean clone of commit 7423d27 (release 1.2) with an
  empty HOME in 20.9 minutes, while release 1.2's run of `make signoff`
  shared the machine (and in clean clones of commit d22d790 in 18.1 minutes
  and of commit f7a38ff in 16.1 minutes, each beside sign-off runs). It passed for release 1.1 (commit c302596) in 19.6
  minutes.
- The router's own final report of the frozen top reads -0.016 ns of hold at
  the slow corner, where sign-off reads +0.044 ns. The cause is its nominal
  extraction with the platform's via resistance
  ([runs/router_hold.rst](runs/router_hold.rst)). The ECO extracts as
  sign-off does, within 7 ps on that path.
- The quadrant's macros see the clock 0.66 to 0.70 ns ahead of their bank
  registers at the slow corner, and 0.70 to 0.75 ns after the update. The
  specification now gives these measured leads in place of the plan's 0.8 ns,
  with the slack at the macro pins at every corner.
- Open, with reasons in [runs/survivors.rst](runs/survivors.rst):
  - Two mutants survive, quadrant 3 and 94. Mutant 3 differs at `hist_last`
    while `hist_valid` is low, which the interface specification does not
    define, so no test checks it. Mutant 94 differs only at the banks' read
    enable during reset, before the first clock edge, and no port was shown
    to see it. Quadrant mutant 99 and top mutant 27 are proved equal to the
    RTL at every port from reset (`make survivors-proof`). The proof of 99
    holds the memories' address pins at 0 while their port is disabled, in
    both copies, which rests on the memory doing nothing while disabled, as
    its datasheet lists, and which nothing here checks.
  - Quadrant mutant 30 is caught only by the quadrant's own testbench, which
    sign-off runs as an extra bench and which a release does not count.
  - Sign-off's comparison of the routed quadrant with its RTL still rests one
    compare point (`ctl_dropped[2]`) on random cycles. The project's own
    proof, `make equiv-final`, proves the routed netlist equal to the RTL with
    that point included ([runs/equivalence.rst](runs/equivalence.rst)).
  - The layouts have no metal or Activ fill, and the density rules were not
    checked at either level. Both are left to the chip.
  - The installed kit states no version number of its own. The integration
    notes name what its files give.
  - Release 1.2's spares are within 200 um of every row site outside a hard
    placement blockage. The 75,229 sites in the top's channels between the
    quadrants, blocked since release 1.0 so that no cell can stand there,
    lie up to 766 um from a group. Removing those rows made sign-off's
    placement legality item stop with no verdict (OpenROAD's
    `check_placement` indexes out of range on rows with a gap in y), so
    they stay ([runs/late_bin.rst](runs/late_bin.rst)).
  - The comparison of release 1.0's ECO'd quadrant with the late-bin RTL
    finds the 17 late-bin points that differ and none elsewhere, but leaves
    1,430 points undecided, so it does not prove that the base differs only
    there. The routed late-bin quadrant is proved equal to the late-bin RTL.
  - The late-bin ECO's own stages time the slow and fast corners only; the
    typical corner is timed by sign-off and the flat timing check.
  - A whole `make signoff` of all four lanes has not run since the tops
    were put one at a time, so its length is not known; release 1.2's top
    sign-off took 31 minutes in its release run. Release 1.2's run covered its own lane only, and
    release 1.0's and 1.1's sign-offs were not run again in this session.
    Release 1.0's four layouts and its constraints were found unchanged.

## Targets and results

Frozen figures come from the release run of commit b45d40c (sign-off
`--release` on the frozen layouts), ECO figures from the same run on the
ECO'd layouts. "Own" is one of the project's scripts in that run.

| Target | Specification | Frozen | ECO | Run |
|---|---|---|---|---|
| Sustained hits per quadrant | 1,990 per 1,000 cycles or more | 2,000 | 2,000 | sign-off bench, test=workload |
| Hit lanes | 2 planned, 1 to 3 accepted | 2 | 2 | sign-off bench |
| clk_core, quadrant, every mode | 100 MHz at slow and fast | setup +0.969 ns, hold +0.097 ns | setup +0.606 ns, hold +0.083 ns | sign-off quadrant |
| clk_core and clk_fmt, top, every mode | 100 MHz and 80 MHz | setup +1.115 ns, hold +0.027 ns | setup +0.639 ns, hold +0.040 ns | sign-off top |
| Flat timing across the hierarchy | every mode and corner | setup +1.063 ns at slow, hold +0.027 ns at fast | setup +0.606 ns at slow, hold +0.040 ns at fast | own flat timing |
| Edge path, quadrant | 4.0 ns and 600 ps (3.1 ns and 400 ps at freeze) | 2.131 ns and 283 ps at slow | 2.269 ns and 379 ps at slow | own edge paths |
| Edge path, flat | 4.0 ns and 600 ps (3.7 ns and 480 ps at freeze) | 2.506 ns and 288 ps at slow | 2.679 ns and 397 ps at slow | own edge paths |
| Utilization, quadrant | 52% | 50.2% placed | 53.2% routed | own floorplan check |
| Channels between quadrants | 40 um at most | 39.84 um | 39.84 um | own channel check |
| Outline, quadrant | 2,040,000 um2 at most | 1,649.8 x 1,232.3 um, 2,032,966 um2 | same | sign-off goals |
| Outline, top | 10,100,000 um2 at most, about 4.5 : 1 | 6,718.6 x 1,502.3 um, 10,093,158 um2, 4.47 : 1 | same | sign-off goals |
| Static IR drop | 2.0% quadrant, 1.0% top | 0.05%, 0.14% | 0.05%, 0.16% | sign-off ir |
| Current density | technology LEF's DC limits | worst 0.105 of the limit (quadrant), 0.234 (top) | worst 0.110 (quadrant), 0.257 (top) | own current density |
| Hold buffers | under 10% of cell area | 0.40%, 2.13% | 0.40%, 2.15% | own hold buffers |
| Macro clock lead, quadrant | measured, with hold met at the macros (the plan's 0.8 ns was corrected) | 0.66 to 0.70 ns at slow | 0.70 to 0.75 ns at slow | own hold buffers |
| DRC, LVS, antennas | no violation | clean | clean | sign-off |
| Coverage | 90% lines and branches | quadrant 99.0% and 98.1%, top 98.7% and 98.1% | same RTL | sign-off coverage |
| Mutants, release count | 85% and 70% caught | quadrant 93% and 90%, top 97% and 100% | same | sign-off mutants |
| Banned cells | none | 4,075 and 2,074 `sg13g2_sdfrbpq_1` | none | own banned-cell check |
| ECO changes | 5% of standard cells beyond replacements | | 1.41% quadrant, 3.38% top | own change check |
| Macros, pins, outline | fixed by the ECO | | unchanged | own change check, sign-off frozen |

Cell counts: the quadrant synthesizes to 22,625 cells with 4,091 registers and
places 27,655, or 27,664 after the ECO; the top synthesizes to 5,492 cells
with 2,088 registers and places 12,731, or 12,815 after the ECO. The plan of
17,000 and 12,000 was corrected from these runs (doc/specification.rst,
"Size and lane count").

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, OpenROAD, Verilator, Yosys and KLayout, the IHP SG13G2 kit in
`$PDK_ROOT` with the flow platform in `$FLOW_HOME`, and the team's synthesis,
layout, simulation and equivalence tools, listed with their versions and
steps in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the quadrant's flow through placement with its stage checks, equivalence of the placed netlist with the RTL, early sign-off of both levels, the checks' bad inputs, design, bench, coverage and mutants of release 1.0's quadrant and top, and design and bench of release 1.2's quadrant and top |
| `make late-bin-sources late-bin-cases-check` | the late-hit bin's copy of `rtl/`, `tb/` and `model/` with `eco/late_bin/rtl.patch` and `bench.patch` applied, in `build/late_bin/src/`, and its window cases regenerated there and compared with `tests/cases/` |
| `make signoff` | rebuilds every level to GDS, applies the ECO, builds the 110 MHz grade and the late-hit bin, runs sign-off with the release bars on release 1.0's frozen and ECO'd quadrant and top, on the grade and on release 1.2 (the grade and release 1.2 with the bars only while `signoff/pending` holds no row of them), the project's own checks on all four, release 1.0's checksum and constraint comparisons, and the hand-offs. The tops are signed off one at a time, so that four lanes stay within the machine's memory |
| `make signoff SIGNOFF_LANES=late-bin` | the same for release 1.2 alone: the layouts it needs, release 1.0's comparisons, release 1.2's sign-offs, checks and hand-off; the lanes are `frozen`, `eco`, `grade` and `late-bin` |
| `make late-bin-sources late-bin-synth late-bin` | release 1.2's patched copy, its synthesis and the ECO of both levels into `build/late_bin/`, from release 1.0's ECO'd layouts |
| `make late-bin-checks`, `make late-bin-cases` | the project's checks of release 1.2's layouts (after its sign-offs), and their bad inputs |
| `make handoff-late-bin` | release 1.2's hand-off into `build/late_bin/handoff/`, with the spare lists |
| `make GRADE=110 synth quadrant-final quadrant-views top-final top-views` | the 110 MHz grade's netlists, layouts and views in `build/grade_110` |
| `make GRADE=110 handoff` | the grade's hand-off views into `build/grade_110/handoff/` |
| `make release-layouts-check sdc-release-check handoff-sdc-check` | release 1.0's DEF checksums, written constraints and hand-off constraints against commit 247e7a6 |
| `make synth`, `make bench` | synthesis of both levels, every run of the testbench |
| `make quadrant-final top-final` | each level's frozen layout to GDS |
| `make eco` | the kit update's ECO on both frozen layouts, with GDS and views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of the ECO'd layouts into `build/handoff/` |

`.ci/run` installs what CI needs and calls `make ci`. Build products go to
`build/`; make it a link to a cache folder if you want them kept.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, packets, frames and reset behaviour
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
