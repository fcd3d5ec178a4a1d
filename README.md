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
arm loop where the centre column crosses the middle band. The routed top is
in [runs/top_routed.png](runs/top_routed.png). `make top-routed-picture`
draws it from the routed DEF with only the quadrants, the FIFO macros, the
intensity bus, the two clock trees and the pins by group, and its caption
names the commit and the DEF.

## Status

- **Both levels are signed off.** `make signoff` at commit 40ab173 ran the
  whole sign-off of the quadrant and then of the top, which end SIGNOFF PASS
  with 29 and 31 checks passed, and every one of the project's own checks
  passed ([runs/release.rst](runs/release.rst)). Its layouts are those that
  `make signoff` rebuilt from a clean checkout of commit 522e447 on a new
  machine, which also passed every step, with slacks, cell counts and areas
  equal to those recorded in `runs/signoff.csv`. The layout scripts and RTL
  are unchanged since commit 69457d9. Excerpts of the reports are in
  `runs/signoff_quadrant.txt` and `runs/signoff_top.txt`. `signoff/pending` is
  empty.
- `.ci/run` passed in a clean clone of commit 3b2189c with an empty HOME in
  15.5 minutes.
- The project's own checks pass on the sign-off runs: flat timing in every
  mode and corner, edge paths, hold buffers, current density, scan shift, the
  four-state reset check, floorplan and channels.
- The RTL is frozen at commit c4757c2. It changed after the first freeze
  (4c85f29) for four faults that a second review of the plan found (R10 to
  R13 in [doc/design_review.rst](doc/design_review.rst)): per-side FIFO resets,
  the `readout_first` output, the quadrant's readout abort (`ctl_abort`) and
  the line-hold cell ahead of each edge gate. The bench checks that failed on
  the old RTL are listed in [runs/cuts.rst](runs/cuts.rst).
- The bench holds a READOUT followed by a START of the same quadrant to the
  outcome that the interface specification gives for each spacing. The
  boundary there was corrected to depend on the quadrant, after this check
  found quadrants 0 to 2 differing from the earlier text.
- Open, with reasons in [runs/survivors.rst](runs/survivors.rst):
  - Four mutants survive (quadrant 3, 94 and 99, top 27). The reasons given
    there argue that none changes an output of the block while that output
    is defined, and no test shows it. Quadrant mutant 30 is
    caught only by the quadrant's own testbench, which sign-off runs as an
    extra bench and which does not count at a release.
  - The quadrant's macros see the clock 0.66 to 0.70 ns ahead of their bank
    registers at the slow corner, against the plan's 0.8 ns. Setup and hold
    at the macros meet in sign-off.
  - The sign-off's comparison of the quadrant's final netlist with its RTL
    rests one of 13,627 compare points (`ctl_dropped[2]`) on 20,000 random
    cycles instead of a proof.
  - The layouts have no metal or Activ fill, and the density rules were not
    checked at either level. Both are left to the chip.
  - The router's own final report reads -0.016 ns of hold at the slow corner
    with both corners loaded in one session. Sign-off and flat timing, one
    corner a session, read +0.044 ns there.
  - The late kit update by ECO has not started.

## Targets and results

Figures name the run and commit that made them. "Sign-off" is a run of the
`signoff` command; "own" is one of the project's scripts. Every figure comes
from `make signoff` at commit 40ab173, on the layouts rebuilt from a clean
checkout of commit 522e447.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained hits per quadrant | 1,990 per 1,000 cycles or more | 2,000 (lowest quadrant, 8,000 cycles) | sign-off bench, test=workload |
| Hit lanes | 2 planned, 1 to 3 accepted | 2 | sign-off bench |
| clk_core, quadrant | 100 MHz, slow corner | setup +0.97 ns, hold +0.097 ns (fast), every mode | sign-off quadrant |
| clk_core and clk_fmt, top | 100 MHz and 80 MHz | setup +1.12 ns (func, bist), +1.26 ns (shift), hold +0.027 ns (fast) | sign-off top |
| Flat timing across the hierarchy | every mode and corner | setup +1.06 ns at slow, hold +0.027 ns at fast | own flat timing |
| Edge path, quadrant | 3.1 ns and 400 ps (of 4.0 ns and 600 ps) | 2.13 ns and 283 ps at slow | own edge paths on sign-off parasitics |
| Edge path, flat | 3.7 ns and 480 ps (of 4.0 ns and 600 ps) | 2.51 ns and 288 ps at slow | own edge paths on sign-off parasitics |
| Utilization, quadrant | 52% | 50.2% placed, 52% routed (0.479 mm2 of cells) | own floorplan check, sign-off quadrant |
| Channels between quadrants | 40 um at most | 39.84 um | own channel check |
| Block outline | about 4.5 : 1 | 6,719 x 1,502 um, 4.47 : 1 | sign-off top |
| Static IR drop | 2.0% quadrant, 1.0% top | 0.05% quadrant, 0.14% top | sign-off |
| Current density | technology LEF's DC limits | worst 0.105 of limit (quadrant), 0.234 (top) | own current density on sign-off's currents |
| Hold buffers | under 10% of cell area | 0.40% quadrant, 2.13% top | own hold buffers |
| Macro clock lead, quadrant | about 0.8 ns at slow | 0.66 to 0.70 ns | own hold buffers on sign-off parasitics |
| DRC, LVS, antennas | no violation | clean at both levels | sign-off |
| Coverage | 90% lines and branches | quadrant 99.0% and 98.1%, top 98.7% and 98.1% | sign-off coverage |
| Mutants | 85% and 70% caught | quadrant 97% and 90% (93% and 90% without its extra bench), top 97% and 100% | sign-off mutants |
| Kit update by ECO | no banned cell, 5% changes | not started | |

Cell counts: the quadrant synthesizes to 22,625 cells with 4,091 registers and
places 27,655; the top synthesizes to 5,492 cells with 2,088 registers and
places 12,731. The plan of 17,000 and 12,000 was corrected from these runs
(doc/specification.rst, "Size and lane count").

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, OpenROAD, Verilator, Yosys and KLayout, the IHP SG13G2 kit in
`$PDK_ROOT` with the flow platform in `$FLOW_HOME`, and the team's synthesis,
layout, simulation and equivalence tools, listed with their versions and
steps in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the quadrant's flow through placement with its stage checks, equivalence of the placed netlist with the RTL, early sign-off of both levels, the checks' bad inputs, and design, bench, coverage and mutants of both configurations |
| `make signoff` | rebuilds every level to GDS, runs sign-off on the quadrant and the top, then the project's own checks and the hand-off views |
| `make synth`, `make bench` | synthesis of both levels, every run of the testbench |
| `make quadrant-final top-final` | each level's layout to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order into `build/handoff/` |

`.ci/run` installs what CI needs and calls `make ci`. Build products go to
`build/`; make it a link to a cache folder if you want them kept.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, packets, frames and reset behaviour
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
