First placements
================

Quadrant
--------

The first placement (commit e20adb2, build of the RTL of commit 4c85f29) put
the four SRAMs in the corners and the logic in the band and the column, as
planned. Setup met at the slow corner with +1.12 ns, by placement estimates
and ideal clocks. Hold read -0.37 ns before any tree, which the clock tree
stage repairs.

Its outline had grown to 1,551 x 1,308 um, because the floorplan sized the
band alone for 52% utilization and the cells came out above the plan. Four
such quadrants made a 4.0 : 1 block against the 4.5 : 1 required. The
floorplan now widens the column and sets the band together (commit
667e94e): column 256 um, band 439 um, quadrant about 1,647 x 1,232 um,
utilization 50.5% of 0.912 mm2. The second placement met setup with +0.74 ns.

================  ====================  ====================
Figure            place 1               place 2
================  ====================  ====================
outline           1,551 x 1,308 um      1,647 x 1,232 um
block aspect      4.0 : 1               4.47 : 1
utilization       50.3%                 50.5%
setup WNS         +1.12 ns              +0.74 ns
hold WNS          -0.37 ns              -0.34 ns
================  ====================  ====================

The first path reported in both runs is the reset's recovery path, through a
long chain of buffers that timing repair strung on the reset net. It meets,
but the reset net needs a proper tree, which the clock tree stage builds.

The placed edge paths, by placement estimates, are 2.09 ns long at the slow
corner with a spread of 226 ps over the 1,024 paths, against 3.1 ns and
400 ps (scripts/edge_paths.py on place 1).

.. image:: quadrant_placed.png

Top
---

The first top placement (commit e20adb2) met setup with +1.14 ns on clk_core
and +2.44 ns on clk_fmt, and the edge paths' bound of 3.7 ns with +1.35 ns.
Global routing left 3 gcell edges short of tracks, all in the 20 um south
strip, where the pixel lines of quadrant 2 cross the strip beside their input
buffers. It was placed against the outline of quadrant place 1.

The second top placement (commit c51ab2c) read the abstract of quadrant place
2. Each port buffer now joins the placement group of the quadrant or stage it
serves, which brought the pixel lines' input buffers from 107 um on average
(275 um at most) to 4.4 um from their pins and cleared the south strip's
overflow. The reset to the quadrants got its own branch from the
synchronizer, and rows keep 3 um from the quadrants, where the grid generator
had refused rails beside their TopMetal1 obstruction.

================  ==================  ==================
Figure            top place 1         top place 2
================  ==================  ==================
die               6,324 x 1,578 um    6,709 x 1,502 um
clk_core WNS      +1.14 ns            +1.67 ns
clk_fmt WNS       +2.44 ns            +2.18 ns
edge paths        +1.35 ns of 3.7     +1.45 ns of 3.7
overflow          3 gcell edges       0
cells             8,976               9,052
================  ==================  ==================

The worst clk_core path is ``cfg_valid`` from the command decoder at the east
end to quadrant 0's interface stage, 5.4 mm in one cycle, which the interface
register stages were placed to break. The channels measure 39.84 um.

.. image:: top_placed.png
