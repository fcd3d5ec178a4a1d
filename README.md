# tdca: shared-TDC allocator and histogram engine

`tdca` shares the 64 time-to-digital converters of a 256-zone SPAD ranging
sensor among its 256 macropixels and builds a 128-bin histogram of arrival
times for each macropixel, in 18 SRAMs. It is one block per chip on IHP
SG13G2: four identical hardened quadrants (64 pixels and 16 converters each)
and a top level that decodes the sequencer's command stream, merges the
readout into a dual-clock FIFO towards the output formatter, runs BIST on
every memory and carries the photon counter's intensity bus across.

![Routed quadrant](runs/quadrant_routed.png)

The routed quadrant of commit d78a638: four histogram SRAMs in the corners,
the edge switch and arm loop where the centre column crosses the middle band.
The placed top is in [runs/placement.rst](runs/placement.rst).

## Status

- **The block is not signed off.** The quadrant is: its whole sign-off run
  ends SIGNOFF PASS (28 checks, layout of commit d78a638, recorded in
  `runs/signoff.csv`, excerpt in `runs/signoff_quadrant.txt`). The top's whole
  run (layout of commit 5fc7b49, excerpt in `runs/signoff_top.txt`) ends
  SIGNOFF FAIL with 27 checks passed: DRC finds 61 markers, 60 of them where
  standard-cell wells meet the east FIFO SRAM's edge and one at a TopMetal2
  strap end, and gatesim stops at the quadrant's RTL assertions. What is open
  stands in `signoff/pending` and in the table below.
- Both levels are routed to GDS, with hand-off views (`make handoff`).
- The RTL is frozen at commit 4c85f29. A later RTL change needs a reason from
  a report, a review or a failing test. One is known: the quadrant's
  concurrent assertions (`rtl/quadrant/tdca_converter.sv`,
  `tdca_collector.sv`) are evaluated from a random start before reset acts
  when the top's gate-level check simulates the quadrant as RTL, so they need a
  reset guard (`tdca:gatesim` in `signoff/pending`).
- The late kit update by ECO has not started.

## Targets and results

Figures name the run and commit that made them. "Sign-off" is a run of the
`signoff` command; "own" is one of the project's scripts.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained hits per quadrant | 1,990 per 1,000 cycles or more | 2,000 (lowest quadrant, 8,000 cycles) | bench test=workload, 6b1f386 |
| Hit lanes | 2 planned, 1 to 3 accepted | 2 | bench test=workload, 6b1f386 |
| clk_core setup, quadrant | 100 MHz, slow corner | +1.10 ns, every mode | sign-off quadrant, d78a638 |
| Hold, quadrant | 50 ps uncertainty, fast corner | +0.09 ns (shift), +0.09 ns (func) | sign-off quadrant, d78a638 |
| clk_core and clk_fmt, top | 100 MHz and 80 MHz | setup +1.08 ns, hold +0.04 ns, every mode | sign-off top, 5fc7b49 |
| Flat timing across the hierarchy | every mode and corner | setup +0.86 ns at slow; fast-corner hold not judged (see pending) | own flat timing, 3a68750 |
| Edge path, quadrant | 3.1 ns and 400 ps (of 4.0 ns and 600 ps) | 2.00 ns and 312 ps at slow | own edge paths on sign-off parasitics, d78a638 |
| Edge path, flat | 3.7 ns and 480 ps (of 4.0 ns and 600 ps) | 2.37 ns and 303 ps at slow | own edge paths on sign-off parasitics, 5fc7b49 |
| Utilization, quadrant | 52% | 52% (0.475 mm2 of cells) | sign-off quadrant, d78a638 |
| Channels between quadrants | 40 um at most | 39.84 um | own channel check, c51ab2c |
| Block outline | about 4.5 : 1 | 6,709 x 1,502 um, 4.47 : 1 | top place 2, c51ab2c |
| Static IR drop | 2.0% quadrant, 1.0% top | 0.05% quadrant, 0.16% top | sign-off quadrant d78a638, sign-off top 5fc7b49 |
| Current density | technology LEF's DC limits | worst 0.10 of limit (quadrant), 0.24 (top) | own current density on sign-off's currents, 3a68750 |
| Hold buffers | under 10% of cell area | 0.61% quadrant, 4.43% top | own hold buffers, 3a68750 |
| DRC, LVS, antennas | no violation | clean at the quadrant; top LVS and antennas clean, DRC 61 markers | sign-off quadrant d78a638, sign-off top 5fc7b49 |
| Coverage | 90% lines and branches | 96.9% and 95.8% | sign-off coverage, 6b1f386 |
| Mutants | 85% and 70% caught | quadrant 90% and 85%, top 93% and 95% | sign-off mutants, f90ff3f |
| Kit update by ECO | no banned cell, 5% changes | not started | |

Cell counts: the quadrant synthesizes to 22,353 cells with 4,075 registers and
routes at 27,193; the top synthesizes to 5,205 and routes at 12,850 placed
cells (1,904 of them antenna diodes); sign-off counts 89,092 cells over all
levels. The plan of 17,000 and 12,000 was corrected
from these runs (doc/specification.rst, "Size and lane count").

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
