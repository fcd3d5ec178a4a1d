# tdca: shared-TDC allocator and histogram engine

`tdca` shares the 64 time-to-digital converters of a 256-zone SPAD ranging
sensor among its 256 macropixels and builds a 128-bin histogram of arrival
times for each macropixel, in 18 SRAMs. It is one block per chip on IHP
SG13G2 at 100 MHz: four identical hardened quadrants (64 pixels and 16
converters each) and a top level that decodes the sequencer's command stream,
merges the readout into a dual-clock FIFO towards the output formatter, runs
BIST on every memory and carries the photon counter's intensity bus across.

<img src="runs/stream_fixes_top.png" width="480" alt="Routed top of release 1.4">

Release 1.4's routed top, laid out again around release 1.3's quadrants, with
its clock trees, the FIFO memories and the pin groups
([doc/release_1_4.rst](doc/release_1_4.rst)).

<img src="runs/grade_stream_fixes_top.png" width="480" alt="Routed top of release 1.1.1">

Release 1.1.1's routed top, the 110 MHz grade's, laid out again around
release 1.1's quadrants ([doc/release_1_1_1.rst](doc/release_1_1_1.rst)).

## Targets and results

Each figure comes from the release run of the release named in its row
(1.1.1: commit 7199f7f, 1.4: 8ce6af9, 1.3: 6239ad5, 1.2: 7423d27, 1.1: c302596, 1.0: b45d40c),
recorded in [runs/release.rst][r]. "Own" is one of the project's checks in
that run. Pairs of figures are quadrant, top. The release documents hold
every release's full table.

| Target | Requirement | Measured | Release, run |
|---|---|---|---|
| Sustained hits per quadrant | 1,990 per 1,000 cycles | 2,000 | [1.4][r] sign-off bench |
| Hit lanes | 2 planned, 1 to 3 accepted | 2 | [1.2][q] sign-off bench |
| clk_core, quadrant | 100 MHz, every mode | setup +0.607 ns, hold +0.083 ns | [1.4][r] sign-off |
| clk_core and clk_fmt, top | 100 MHz and 80 MHz | setup +0.101 ns, hold +0.050 ns | [1.4][r] sign-off |
| 110 MHz grade, quadrant and top | 9.09 ns, every mode | setup +0.562, +0.655 ns, hold +0.110, +0.063 ns | [1.1.1][r] sign-off |
| Flat timing | every mode and corner | setup +0.099 ns, hold +0.050 ns | [1.4][r] own |
| Edge path, quadrant | 3.4 ns, 520 ps spread | 2.269 ns, 379 ps | [1.4][r] own |
| Edge path, flat | 4.0 ns, 600 ps spread | 2.696 ns, 417 ps | [1.4][r] own |
| Utilization, quadrant | 52% | 53.2% routed | [1.0][r] own |
| Outline, quadrant | 2,040,000 um2 at most | 1,649.8 x 1,232.3 um, 2,032,966 um2 | [1.0][r] sign-off goals |
| Outline, top | 10,100,000 um2 at most, about 4.5 : 1 | 6,718.6 x 1,502.3 um, 10,093,158 um2, 4.47 : 1 | [1.0][r] sign-off goals |
| Channels | 40 um at most | 39.84 um | [1.4][r] own |
| Static IR drop | 2.0% quadrant, 1.0% top | 0.05%, 0.16% | [1.4][r] sign-off |
| Current density | DC limits | worst 0.100, 0.272 of the limit | [1.4][r] own |
| Hold buffers | under 10% of cell area | 0.39%, 0.79% | [1.4][r] own |
| Macro clock lead, quadrant | measured, hold met at the macros | 0.70 to 0.75 ns at slow | [1.0][r] own |
| DRC, LVS, antennas | no violation | clean | [1.4][r] sign-off |
| Coverage | 90% lines and branches | quadrant 99.0%, 98.1%; top 98.8%, 98.3% | [1.4][r] sign-off |
| Mutants caught | 85%, 70% in control | quadrant 90%, 90%; top 97%, 100% | [1.4][r] sign-off |
| Equivalence | routed levels equal to the patched RTL | equal | [1.4][r] sign-off |
| Scan | 8 chains at 25 MHz | 2,266 to 2,473 flops at the top, shift and compare; the quadrant's chains as release 1.2's | [1.4][r] own |
| Reset | four-state reset check | 626 samples, none unknown | [1.4][r] own |
| Gate-level runs | every bench run on the final netlists | sign-off 24 of 24 each level, own four-state top 12 of 12 | [1.4][r] sign-off, own |
| Banned cells | none | none | [1.4][r] own |
| Kit-update ECO | 5% changed beyond replacements | 1.41%, 3.38% | [1.0][r] own |
| Late-bin ECO | 1% changed beyond spares, none moved | 23 cells (0.08%), top none | [1.2][r] own |
| Spares | a group within 200 um of every site, 2% of area | 196.7, 197.5 um; 0.97%, 1.93% | [1.2][r], [1.4][r] own |
| Metal-only ECO | no cell changed, base masks kept | none changed; Metal2 to Metal5 and vias alone; no other net rewired | [1.3][r] sign-off, own |
| Stream fixes | four faults at the ports mended, each test failing on 1.3's RTL | all four tests fail on release 1.3's RTL and pass; quadrant layout kept (DEF ca318db9e6f9) | [1.4][r] own, sign-off bench |
| Stream fixes, 110 MHz grade | the same four faults mended in the grade | all four tests fail on release 1.1's RTL at 9.09 and 10 ns and pass; quadrant layout kept (DEF 0fbb8fcd8f8d), pins and pin order of release 1.1's top | [1.1.1][r] own, sign-off bench and frozen |

## Releases

| Release | Commit | What it is | Sign-off | Record |
|---|---|---|---|---|
| [1.0](doc/release_1_0.rst) | b45d40c | frozen build and kit-update ECO | quadrant, tdca, quadrant_eco, tdca_eco: SIGNOFF PASS (30, 31, 31, 32 checks) | [release][r], [ECO](runs/eco.rst) |
| [1.1](doc/release_1_1.rst) | c302596 | 110 MHz speed grade | quadrant_110, tdca_110: SIGNOFF PASS (31, 32), release 1.0's four again PASS | [release][r], [grade](runs/grade_110.rst) |
| [1.2](doc/release_1_2.rst) | 7423d27 | late-hit bin by functional ECO with spares | quadrant_late_bin, tdca_late_bin: SIGNOFF PASS (31, 32) | [release][r], [late bin](runs/late_bin.rst) |
| [1.3](doc/release_1_3.rst) | 6239ad5 | metal-only ECO on release 1.2's spares: DEAD_TIME resets to 6, REVISION field | quadrant_metal_eco, tdca_metal_eco: SIGNOFF PASS (30, 31), the other eight again PASS; all 131 steps | [release][r], [metal ECO](runs/metal_eco.rst) |
| [1.4](doc/release_1_4.rst) | 8ce6af9 | refusals after a BIST header and a STOP, status frames and cut flags over a clk_fmt reset; new top around release 1.3's quadrant, REVISION 0x14 | quadrant_stream_fixes, tdca_stream_fixes: SIGNOFF PASS (30, 30); all 36 steps | [release][r], [stream fixes](runs/stream_fixes.rst) |
| [1.1.1](doc/release_1_1_1.rst) | 7199f7f | the 110 MHz grade with release 1.4's four mends at the ports; new top around release 1.1's quadrant | quadrant_110, tdca_110_stream_fixes: SIGNOFF PASS (30, 31); all 61 steps of both lanes | [release][r], [grade stream fixes](runs/grade_stream_fixes.rst) |

`signoff/pending` is empty.

## Open

- Quadrant mutants 3 and 94 survive ([survivors](runs/survivors.rst)); mutant 30 is caught only by the quadrant's own bench, which a release does not count. In release 1.4's run quadrant mutant 0 (bit 8 of bank 3's `recent_address` stuck at 0) survives too; it has not been analysed and has no better test yet.
- Mutant 99's proof assumes a disabled memory does nothing, which nothing checks.
- Sign-off's equivalence leaves `ctl_dropped[2]` to random cycles, and `make equiv-final` proves it.
- No metal or Activ fill and no density check, left to the chip; the kit states no version.
- The top's 75,229 blocked channel sites lie up to 766 um from a spare group; after 1.3 some sites lie 219 um (quadrant) and 277 um (top) from a free inverter.
- The comparisons of each ECO's base with its RTL leave points undecided: 1,430 (1.2), 13,593 and 2 (1.3).
- The ECO flows' own stages time the slow and fast corners only.
- Sign-off finds no lock in a clean clone; the record runs compared it.
- Release 1.4's top: its worst setup path, the core reset's recovery at quadrant 3's port register through about 40 repair buffers, is met by 0.101 ns only; its spares take 1.93% against the 2% bar; its scan chains differ from release 1.3's at the top, so the top's test patterns must be generated again.
- The benches of releases 1.0 to 1.4 read one quadrant, drawn at random, at the end of their `workload`, `scarce` and `high_lines` runs, and one or two in each round of `random`, so a code lost in another quadrant's converter queue goes unseen in those runs; release 1.1.1's `high_lines` run reads all four.
- Release 1.4's bench: its twelve runs take 83 to 88 s one after another in Verilator here, over the 40 s guide; the check that a fully moved status frame is not sent again catches its mutant only at some clock phases; a `rst_fmt_n` on the edge of a status frame's last word is left free and can't be simulated; top mutant 27's proof was not run on the new top.
- Release 1.1.1's top: its scan chains differ from release 1.1's, so its test patterns must be generated again, and its clock insertion delays are 0.04 to 0.46 ns later than release 1.1's, so the chip's trees must be balanced again (integration notes, "110 MHz grade"). Its bench carries release 1.4's tests with their weaknesses above, and its twelve runs took 35 s in all by sign-off's count in the release run, about the 40 s guide.
- The lanes of releases 1.0 to 1.3 (`frozen`, `eco`, `grade`, `late-bin`, `metal-eco`) are outside the default build and CI; they last ran whole in the release run of commit 6239ad5.
- The benches of releases 1.0 to 1.2 keep a start-up reset that misses the quadrants' offsets from some random start states, and pass a gate enable that opens a cycle early; 1.3's bench mends the first and catches the second.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS counts as signed off), OpenROAD, Verilator, Yosys
and KLayout, the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in
`$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools, listed with their versions and steps in
[tools/README.rst](tools/README.rst). Everything that names those four tools
lives in `tools/`, and the rest reaches them through the make variables of
`tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, the quadrant's flow through placement with its checks and equivalence, early sign-off of both levels, the checks' bad inputs, design, bench, coverage and mutants of release 1.0, design and bench of releases 1.4 and 1.1.1 |
| `make synth`, `make bench` | synthesis of both levels, every run of the testbench |
| `make quadrant-final top-final` | each level's frozen layout to GDS |
| `make eco`, `make handoff` | the kit update's ECO with GDS and views, and its hand-off into `build/handoff/` |
| `make signoff` | releases 1.4 and 1.1.1 (lanes `stream-fixes` and `grade-stream-fixes`). Release 1.4: rebuilds the quadrant through the ECOs of releases 1.0 to 1.3 and release 1.0's top, compares their DEF checksums and release 1.0's constraints, builds the new top, signs off both levels with the release bars (while `signoff/pending` holds no row of them), runs the project's checks and builds the hand-off. Release 1.1.1: rebuilds release 1.1's quadrant and top and compares their DEF checksums, builds the grade's new top, signs off both levels, runs its checks and builds its hand-off |
| `make signoff SIGNOFF_LANES='frozen eco grade late-bin metal-eco'` | the lanes of releases 1.0 to 1.3, each with its layouts, sign-offs and checks; at most two tops are signed off at once, to stay within the machine's memory |
| `make GRADE=110 ...`, `make late-bin ...`, `make metal-eco ...`, `make stream-fixes ...`, `make grade-stream-fixes ...` | the grade and releases 1.2, 1.3, 1.4 and 1.1.1, in their release documents |

`.ci/run` installs what CI needs and calls `make ci`. Build products go to
`build/`; make it a link to a cache folder if you want them kept. The other
documents are listed in [doc/index.rst](doc/index.rst) and the runs in
[runs/index.rst](runs/index.rst).

[r]: runs/release.rst
[q]: runs/signoff_quadrant_late_bin.txt
