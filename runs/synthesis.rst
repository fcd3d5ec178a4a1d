First synthesis
===============

Both levels were synthesized at the slow corner (1.08 V, 125 C) from the RTL
of commit dd826b7, with every register kept and its polarity kept, the
instantiated gate cells kept, and the quadrant black-boxed at the top.

=========  ===========  =========  ===========  ===========================  =============
Level      Cells        Registers  Macros       Worst slack, ideal clocks    Estimate
=========  ===========  =========  ===========  ===========================  =============
quadrant   23,413       4,075      4 SRAMs      -1.34 ns, TNS -235.5 ns      +0.04 ns
top        4,946        1,849      2 SRAMs      +1.95 ns (clk_core)          met
=========  ===========  =========  ===========  ===========================  =============

The negative figure of the quadrant counts wires by fan-out alone and no
repair. The synthesis tool's own layout estimate, which the flow also prints,
meets 10 ns with 0.04 ns to spare. The worst path of that estimate is the
collector loop, not the arbiter: a converter's queue level feeds the rotating
pick of up to two queued codes with distinct banks, then the clearing of the
pixel's armed bit and the load of its dead-time counter (32 cells, 9.39 ns of
9.47 ns). Storing the arbiter's and collector's pointers as masks saved about
1 ns at the start of both loops before this run.

The quadrant came out 38% above the 17,000 cells of the plan, at two lanes.
Most of the difference is registers behind load enables and the decoding of
16 converter releases onto 64 pixels. The planned size was corrected in the
specification rather than the lane count. The top came out well below its
12,000 cells, since its port and feedthrough buffers are added in layout.

A later synthesis of the same RTL with the final script (commit 75064a7) gives
22,353 quadrant cells and 5,205 top cells, and the quadrant's netlist was
proved equal to its RTL in 67 s on four threads.
