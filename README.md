# tdca: shared-TDC allocator and histogram engine

`tdca` shares the 64 time-to-digital converters of a 256-zone SPAD ranging
sensor among its 256 macropixels and builds a 128-bin histogram of arrival
times for each macropixel, in 18 SRAMs. It is one block per chip on IHP
SG13G2 at 100 MHz: four identical hardened quadrants (64 pixels and 16
converters each) and a top level that decodes the sequencer's command stream,
merges the readout into a dual-clock FIFO towards the output formatter, runs
BIST on every memory and carries the photon counter's intensity bus across.

<img src="runs/metal_eco_top.png" width="480" alt="Routed top of release 1.3">

Release 1.3's routed top: the four quadrants side by side, the nets that its
metal-only ECO changed in red and the used spares ringed
([doc/release_1_3.rst](doc/release_1_3.rst)).

## Targets and results

Each figure comes from the release run of the release named in its row
(1.3: commit 6239ad5, 1.2: 7423d27, 1.1: c302596, 1.0: b45d40c),
recorded in [runs/release.rst][r]. "Own" is one of the project's checks in
that run. Pairs of figures are quadrant, top. The release documents hold
every release's full table.

| Target | Requirement | Measured | Release, run |
|---|---|---|---|
| Sustained hits per quadrant | 1,990 per 1,000 cycles | 2,000 | [1.3][r] sign-off bench |
| Hit lanes | 2 planned, 1 to 3 accepted | 2 | [1.2][q] sign-off bench |
| clk_core, quadrant | 100 MHz, every mode | setup +0.607 ns, hold +0.083 ns | [1.3][r] sign-off |
| clk_core and clk_fmt, top | 100 MHz and 80 MHz | setup +0.638 ns, hold +0.040 ns | [1.3][r] sign-off |
| 110 MHz grade, quadrant and top | 9.09 ns, every mode | setup +0.562, +0.726 ns, hold +0.111, +0.055 ns | [1.1][r] sign-off |
| Flat timing | every mode and corner | setup +0.607 ns, hold +0.040 ns | [1.3][r] own |
| Edge path, quadrant | 3.4 ns, 520 ps spread | 2.269 ns, 379 ps | [1.3][r] own |
| Edge path, flat | 4.0 ns, 600 ps spread | 2.679 ns, 397 ps | [1.3][r] own |
| Utilization, quadrant | 52% | 53.2% routed | [1.0][r] own |
| Outline, quadrant | 2,040,000 um2 at most | 1,649.8 x 1,232.3 um, 2,032,966 um2 | [1.0][r] sign-off goals |
| Outline, top | 10,100,000 um2 at most, about 4.5 : 1 | 6,718.6 x 1,502.3 um, 10,093,158 um2, 4.47 : 1 | [1.0][r] sign-off goals |
| Channels | 40 um at most | 39.84 um | [1.3][r] own |
| Static IR drop | 2.0% quadrant, 1.0% top | 0.05%, 0.16% | [1.3][r] sign-off |
| Current density | DC limits | worst 0.100, 0.262 of the limit | [1.3][r] own |
| Hold buffers | under 10% of cell area | 0.39%, 2.11% | [1.3][r] own |
| Macro clock lead, quadrant | measured, hold met at the macros | 0.70 to 0.75 ns at slow | [1.0][r] own |
| DRC, LVS, antennas | no violation | clean | [1.3][r] sign-off |
| Coverage | 90% lines and branches | quadrant 99.0%, 98.1%; top 98.7%, 98.1% | [1.0][r] sign-off |
| Mutants caught | 85%, 70% in control | quadrant 93%, 90%; top 97%, 100% | [1.0][r] sign-off |
| Equivalence | routed levels equal to the patched RTL | equal | [1.3][r] sign-off |
| Scan | 8 chains at 25 MHz, release 1.2's order | 2,252 to 2,466 flops, the same chains, shift and compare | [1.3][r] own |
| Reset | four-state reset check | 626 samples, none unknown | [1.3][r] own |
| Gate-level runs | every bench run on the final netlists | 24 of 24 each level, four-state top 12 of 12 | [1.3][r] sign-off, own |
| Banned cells | none | none | [1.3][r] own |
| Kit-update ECO | 5% changed beyond replacements | 1.41%, 3.38% | [1.0][r] own |
| Late-bin ECO | 1% changed beyond spares, none moved | 23 cells (0.08%), top none | [1.2][r] own |
| Spares | a group within 200 um of every site, 2% of area | 196.7, 197.0 um; 0.97%, 1.88% | [1.2][r] own |
| Metal-only ECO | no cell changed, base masks kept | none changed; Metal2 to Metal5 and vias alone; no other net rewired | [1.3][r] sign-off, own |

## Releases

| Release | Commit | What it is | Sign-off | Record |
|---|---|---|---|---|
| [1.0](doc/release_1_0.rst) | b45d40c | frozen build and kit-update ECO | quadrant, tdca, quadrant_eco, tdca_eco: SIGNOFF PASS (30, 31, 31, 32 checks) | [release][r], [ECO](runs/eco.rst) |
| [1.1](doc/release_1_1.rst) | c302596 | 110 MHz speed grade | quadrant_110, tdca_110: SIGNOFF PASS (31, 32), release 1.0's four again PASS | [release][r], [grade](runs/grade_110.rst) |
| [1.2](doc/release_1_2.rst) | 7423d27 | late-hit bin by functional ECO with spares | quadrant_late_bin, tdca_late_bin: SIGNOFF PASS (31, 32) | [release][r], [late bin](runs/late_bin.rst) |
| [1.3](doc/release_1_3.rst) | 6239ad5 | metal-only ECO on release 1.2's spares: DEAD_TIME resets to 6, REVISION field | quadrant_metal_eco, tdca_metal_eco: SIGNOFF PASS (30, 31), the other eight again PASS; all 131 steps | [release][r], [metal ECO](runs/metal_eco.rst) |

`signoff/pending` is empty.

## Open

- Quadrant mutants 3 and 94 survive ([survivors](runs/survivors.rst)); mutant 30 is caught only by the quadrant's own bench, which a release does not count.
- Mutant 99's proof assumes a disabled memory does nothing, which nothing checks.
- Sign-off's equivalence leaves `ctl_dropped[2]` to random cycles, and `make equiv-final` proves it.
- No metal or Activ fill and no density check, left to the chip; the kit states no version.
- The top's 75,229 blocked channel sites lie up to 766 um from a spare group; after 1.3 some sites lie 219 um (quadrant) and 277 um (top) from a free inverter.
- The comparisons of each ECO's base with its RTL leave points undecided: 1,430 (1.2), 13,593 and 2 (1.3).
- The ECO flows' own stages time the slow and fast corners only.
- Sign-off finds no lock in a clean clone; the record runs compared it.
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
| `make ci` | the test command that CI runs: model tests, the quadrant's flow through placement with its checks and equivalence, early sign-off of both levels, the checks' bad inputs, design, bench, coverage and mutants of release 1.0, design and bench of releases 1.2 and 1.3 |
| `make synth`, `make bench` | synthesis of both levels, every run of the testbench |
| `make quadrant-final top-final` | each level's frozen layout to GDS |
| `make eco`, `make handoff` | the kit update's ECO with GDS and views, and its hand-off into `build/handoff/` |
| `make signoff` | rebuilds every level to GDS, applies the ECO, builds the grade, the late-hit bin and the metal-only ECO, runs sign-off with the release bars on all ten configurations (a later release's with the bars only while `signoff/pending` holds no row of it), the project's checks on every lane, the checksum and constraint comparisons of releases 1.0 to 1.2, and the hand-offs. At most two tops are signed off at once, to stay within the machine's memory |
| `make signoff SIGNOFF_LANES=metal-eco` | some lanes alone: `frozen`, `eco`, `grade`, `late-bin`, `metal-eco` |
| `make GRADE=110 ...`, `make late-bin ...`, `make metal-eco ...` | the grade and releases 1.2 and 1.3, in their release documents |

`.ci/run` installs what CI needs and calls `make ci`. Build products go to
`build/`; make it a link to a cache folder if you want them kept. The other
documents are listed in [doc/index.rst](doc/index.rst) and the runs in
[runs/index.rst](runs/index.rst).

[r]: runs/release.rst
[q]: runs/signoff_quadrant_late_bin.txt
