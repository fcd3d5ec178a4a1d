# tdca: shared-TDC allocator and histogram engine

`tdca` shares the 64 time-to-digital converters of a 256-zone SPAD ranging
sensor among its 256 macropixels and builds a 128-bin histogram of arrival
times for each macropixel, in 18 SRAMs. It is one block per chip on IHP
SG13G2: four identical hardened quadrants (64 pixels and 16 converters each)
and a top level that decodes the sequencer's command stream, merges the
readout into a dual-clock FIFO towards the output formatter, runs BIST on
every memory and carries the photon counter's intensity bus across.

![Placed quadrant](runs/quadrant_placed.png)

The picture is the placed quadrant of run "quadrant place 2" (commit 667e94e):
four histogram SRAMs in the corners, the edge switch and arm loop where the
centre column crosses the middle band.

## Status

The RTL, the testbench and both levels through placement are done. Clock
trees, routing, GDS and sign-off are not yet done at either level, so
**the block is not signed off**. What is open stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hits per quadrant | 1,990 per 1,000 cycles or more | 2,000 (lowest quadrant) | bench test=workload, 4c85f29 |
| Hit lanes | 2 planned, 1 to 3 accepted | 2 | bench test=workload, 4c85f29 |
| clk_core setup, quadrant | 100 MHz at slow corner | +0.74 ns, placed, estimated wires, ideal clock | quadrant place 2, 667e94e |
| clk_core and clk_fmt setup, top | 100 MHz and 80 MHz at slow corner | +1.14 ns and +2.44 ns, placed | top place 1, e20adb2 |
| Edge path, quadrant | 3.1 ns and 400 ps spread (of 4.0 ns and 600 ps) | 2.09 ns and 226 ps, placed, estimated wires | quadrant place 1, e20adb2 |
| Utilization, quadrant | 52% | 50.5% | quadrant place 2, 667e94e |
| Block outline | about 4.5 : 1 | about 6,710 x 1,502 um, 4.47 : 1 (planned) | quadrant place 2, 667e94e |
| Channels between quadrants | 40 um at most | 40 um | top place 1, e20adb2 |
| Hold, hold buffers, IR drop, DRC, LVS | see `signoff/pending` | not yet measured | |
| Kit update by ECO | no banned cell, 5% changes | not yet started | |

Cell counts: the quadrant synthesizes to 22,353 cells with 4,075 registers and
places at about 25,900; the top synthesizes to 5,205 and places at about
9,000. The specification's plan of 17,000 and 12,000 was corrected from these
runs (doc/specification.rst, "Size and lane count").

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, OpenROAD, Verilator, Yosys and KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and the team's synthesis, layout, simulation and equivalence
tools listed with their versions and steps in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the quadrant's flow through placement with its stage checks, equivalence of the placed netlist with the RTL, early sign-off of both levels, the checks' bad inputs, and the function checks (design, bench, mutants) of both configurations |
| `make synth` | synthesis of both levels |
| `make bench` | every run of the testbench in the simulator |
| `make quadrant-place top-place` | the layout of each level through placement |
| `make scan-shift reset-x` | scan shift through every chain, and outputs known after reset |

`.ci/run` installs what CI needs and calls `make ci`. Build products go to
`build/`; make it a link to a cache folder if you want them kept.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, packets, frames and reset behaviour
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the table of runs and their records
