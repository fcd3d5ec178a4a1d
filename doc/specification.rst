Specification
=============

``tdca`` shares the 64 time-to-digital converters (TDCs) of the analog bank
north of it among the 256 macropixels of the SPAD array south of it, and
builds a 128-bin histogram of arrival times for every macropixel. There is one
instance per chip, on IHP SG13G2. The block is built as four identical
hardened quadrant partitions (``tdca_quadrant``, instances ``u_quadrant0`` to
``u_quadrant3`` from west to east) under a top level. Each quadrant serves 64
macropixels and 16 converters on ``clk_core`` (100 MHz). The top decodes the
command stream, merges the readout into a dual-clock FIFO towards the output
formatter on ``clk_fmt`` (80 MHz, asynchronous), runs the memory self-test and
carries the photon counter's intensity bus across the block.

You find the ports, registers, packet and frame formats and the behaviour at
every port in the `interface specification <interface.html>`__, which this
page does not repeat.

Design
------

Data flow
~~~~~~~~~

A hit travels through the block as follows:

#. A pixel that is enabled, unarmed and out of dead time requests a converter.
   The arbiter of its quadrant grants it a free converter and writes the
   pixel's number into that converter's arm table entry.
#. The edge switch steers the pixel's line to the converter's ``tdc_edge``
   through a gate cell. The converter captures the first rising edge.
#. The converter returns a 14-bit code on ``tdc_valid`` and ``tdc_code``. The
   quadrant registers it at its boundary and writes it into the converter's
   queue together with the arm table entry, so the code carries the number of
   its pixel from then on.
#. The collector takes up to ``HIT_LANES`` queued codes per cycle into the hit
   lanes, which correct, window and bin them.
#. Each hit increments one 16-bit count in one of the quadrant's four
   histogram memories by a read-modify-write.
#. On READOUT the quadrant streams its memories to the top, which frames the
   words, packs them to 64 bits and passes them through the readout FIFO to
   the formatter.

Two ideas come from the network multiplexers described in *An Open-Source
Platform for High-Performance Non-Coherent On-Chip Communication*, section
"Network (De)Multiplexers". The first is the round-robin arbitration tree,
which the arbiter uses over its 64 requests. The second is the tagging of each
transaction with its source so that the response routes home. There the
multiplexer prepends routing information to the transaction ID. Here the arm
table entry travels with the converter's code from the moment of capture, so a
code is always counted for the pixel that was armed when the edge arrived, and
never for the converter's next pixel.

Quadrant units
~~~~~~~~~~~~~~

All quadrant logic runs on ``clk_core``.

**Pixel state.** Each pixel has an armed bit and an 8-bit dead-time counter.
Its enable bit is a configuration register. A pixel requests while it is
enabled, acquisition is on, it is unarmed and its counter is zero.

**Arm loop.** The arm loop is the quadrant's hardest timing path, and it is
fixed at one cycle because re-arming must land within one SPAD dead time. It
runs from the pixel state, the priority pointer and the one-hot free mask,
through the arbiter, to the arm table, the free mask, the armed bits and the
pointer. The arbiter is a rotating-priority tree over the 64 requests. Each
node of its six levels passes on the first two requests of its subtree. Two
such trees search the requests after the pointer and those up to it, and the
first two of the combined order are granted. A find-first-two over the 16-bit
free mask runs in parallel with the trees. Grant 0 is given only
when a converter is free and grant 1 only when two are, and grant k takes free
converter k. The pointer moves to the pixel after the last one armed, and does
not move in a cycle without a grant. A pixel granted without a converter is
neither armed nor passed over, so every requesting pixel is armed in turn while
converters are scarce.

**Edge switch.** Each converter has a balanced 64-to-1 multiplexer tree of
three levels of 4-to-1 cells, selected by its arm table entry, followed by a
line-hold cell (``sg13g2_and2_1``) and one gate cell (``sg13g2_lgcp_1``). The
steered line drives the gate cell's clock pin through the line-hold cell, and
the converter's enable drives its gate pin. The cell's latch is
transparent only while the line is low, so the gate opens only while the line
is low. A line that is already high when the enable rises reaches the
converter only at its next rising edge, and never as a false edge at the
moment of opening. The enable register is set one cycle after the arm table
entry is written, so a select change never reaches the converter. It is
cleared on the edge after the converter's ``tdc_valid``, or at timeout. On
the same edge a register of the converter pulls the line-hold cell's second
input low for one cycle. The gate's latch then sees a low line and takes the
low enable, even while the pixel line stays high. Without it the latch would
hold the high enable until the pixel line fell, and a new select could then
pass a glitch and a false rising edge to the converter. The select changes two
cycles later at the earliest. Every one of the 1,024 pixel-to-converter paths
passes the same five cells, and the 16 trees are placed as one group so that their wires stay
short and alike.

**Timeout and guard.** Each converter has a 10-bit counter that serves as the
arm timer and then as the guard timer. After ``ARM_TIMEOUT`` cycles without a
code the enable falls and the converter waits in its guard state for at least
5 cycles. This covers the TDC latency of 3 cycles and the two input stages. A
converter whose ``tdc_valid`` input, input register or queue holds a code is
never released. After a ``clk_core`` reset every converter starts in its guard
state with no pixel, because the TDC bank may still owe a code from before the
reset. Such a code is dropped and counted, so it never counts for the pixel
that the arm table held before the reset.

**Code collector.** Each converter has an input register at the quadrant
boundary and a two-entry queue whose entries hold the 14-bit code and the
6-bit pixel number. The converter returns to the free mask in the cycle its
code enters the queue, if the queue still has room. Each cycle the collector
takes up to ``HIT_LANES`` codes in rotating order over the converters, never
two for the same bank. Because no two lanes carry the same bank, neither the
lanes nor the banks ever stall. In the cycle of collection the pixel is
unarmed and its dead-time counter loaded.

**Hit lanes.** Each lane subtracts the pixel's 12-bit offset and the window
start from the code, shifts the result by ``BIN_SHIFT`` and drops it outside
bins 0 to 127. The lane reads the offset through a 64-way selection of the
offset registers. The bank is pixel[1:0], so neighbouring pixels, which the
arbiter grants in turn, land in different banks. The word address is
{pixel[5:2], bin[6:1]} and bin[0] selects the 16-bit half of the word.

**Bank read-modify-write.** Each of the four banks has one
RM_IHPSG13_2P_1024x32_c2_bm_bist macro. Port A reads and port B writes, both
on ``clk_core``. The read data is registered with no logic in front of the
register, the next stage adds one to the selected half with saturation at
65535, and port B writes the word back. A hit whose read was issued before an
earlier hit's write to the same word reached the array takes that write's data
instead (forwarding over the writes in flight). A read and a write of one
address on the two ports in the same cycle is never relied upon, because the
macro has no conflict handling.

**Readout and clear.** These run only when the quadrant is drained. A readout
reads bank 0 to bank 3 in address order on port A and sends the words on
``hist_data`` under ``hist_valid`` and ``hist_ready``.
With clear-on-read set, port B writes zero behind each read. A clear writes
zero to every word through port B. ``ctl_abort`` stops a readout: the reads in
flight and the output buffer are dropped, and no further word is read, so the
words not yet read keep their counts.

**Configuration.** Register writes arrive from the top on ``cfg_valid``,
``cfg_addr`` and ``cfg_data``. The 64 offsets sit in four clock-gated register
groups of 16 pixels each.

**BIST.** A March C- engine tests the quadrant's four macros through their BIST
ports. Every BIST clock pin is tied to the clock of the port's functional clock
pin, because the macro's timing model times each port's outputs from its
functional clock only. ``MEN`` and ``BIST_MEN`` are held low for one cycle
before and after every change of ``BIST_EN``, as the macro's datasheet
requires. March C- ends with every word at zero.

Top units
~~~~~~~~~

**Command decoder.** It parses packets on the command stream at the east end
of the north strip and drives the configuration and control signals of the
quadrants. It applies the refusal rules of the `interface specification
<interface.html>`__.

**Interface registers.** One register stage above each quadrant's column
retimes the ``cfg_``, ``ctl_``, ``hist_`` and ``bist_`` signals between the
quadrant and the top's logic, which lies up to 5.5 mm away at the east end. The converter
signals are not retimed. They pass through the north strip on buffers only.

**Readout merge.** It reads the quadrants in turn, writes a header that names
the quadrant and pixel before each pixel's 32 words, and packs two 32-bit words
into one 64-bit word. The header is written together with the pixel's first
word, so a quadrant that refuses a readout start leaves no header without
data. When the FIFO's write side starts to empty after a formatter reset, the
merge sends ``ctl_abort`` to the quadrant it is reading, empties its own and
that quadrant's interface register, and ends the READOUT.

**Readout FIFO.** Two RM_IHPSG13_2P_256x32_c2_bm_bist macros side by side hold
256 words of 64 bits. Port A writes on ``clk_core`` and port B reads on
``clk_fmt``. The 9-bit pointers cross in Gray code through two-stage
synchronizers. A two-entry output register holds ``readout_valid`` against
``readout_ready`` and still moves one word per ``clk_fmt`` cycle. The read
side counts the words of each frame from its header's type (33 or 4 words)
and drives ``readout_first`` with each header.

**BIST controller.** It starts BIST only when every quadrant is drained, no
readout runs and the FIFO is empty. It starts the four quadrant engines, tests
FIFO port A with an engine on ``clk_core`` and port B with a small engine on
``clk_fmt``, and places the 18 results in the status frame.

**Intensity pipeline.** Three registers on ``clk_fmt`` carry ``intensity_in``
to ``intensity_out`` with a latency of exactly three cycles. These stages
belong to the photon counter's pipeline. The bus is split into two groups of
72 bits, which cross the block in the channels west and east of quadrant 1.

**Reset synchronizers.** Each reset is asserted asynchronously and released
through a two-stage synchronizer on its own clock. The quadrants receive the
synchronized ``rst_core_n``. Each FIFO side is reset by its own clock's reset
alone, so no register of one clock domain changes asynchronously under logic
of the other. From release 1.4 the count of words that moved on the readout
stream is the one exception: it sits on the ``clk_fmt`` side, and
``rst_core_n`` resets it through a synchronizer of its own on ``clk_fmt``, so
that it outlives a ``clk_fmt`` reset. A side that comes out of reset raises a flush request, and the
other side empties itself on its own clock (pointers to zero, reads or writes
in flight dropped) and acknowledges. Both four-phase handshakes must end
before either side moves a word again. Each side uses the other's
synchronized pointer one cycle after the flush request that travels beside
it, so a pointer caught in its asynchronous jump to zero is never used. The
read side keeps its output register through a flush, so ``readout_valid``
changes only on ``clk_fmt`` edges while ``rst_fmt_n`` is high.

Memories, clock gates and synchronizers are used through one wrapper module
each. ``A_DLY`` and ``B_DLY`` are tied high, as the macro requires.

Throughput and turnover
~~~~~~~~~~~~~~~~~~~~~~~

Each quadrant must sustain two hits per cycle while its hits spread over its
four banks. Arming gives at most two grants per cycle, so the 16 converters
must each return within 8 cycles. A converter is out of the free mask from its
grant until the cycle after its code enters the queue.

==========================  ========================================  ===========
Cycle                       Event                                     Workload
==========================  ========================================  ===========
G                           grant, arm table entry written            G
G+1                         enable register written, high from G+2    G+1
G+1+W                       pixel edge in the W-th open cycle         G+2
G+1+W+L                     ``tdc_valid`` at the pin                  G+5
G+2+W+L                     code into the queue, free bit set         G+6
G+3+W+L                     next grant of the converter               G+7
==========================  ========================================  ===========

The turnover is therefore T = 3 + L + W cycles, with the TDC latency L (at
most 3 cycles by the interface) and the photon wait W (at least 1). The
converters supply 16 / T arms per cycle, which must be at least 2, so T must
not exceed 8 and L + W must not exceed 5. The workload uses L = 3 and W = 1,
so T = 7 and the converters offer 16 / 7 = 2.29 arms per cycle. The arbiter's
two grants are then the limit, and the quadrant can reach 2,000 hits per 1,000
cycles against the goal of 1,990. The queue is what makes this possible. A
converter freed only when its code is collected would turn over in
4 + L + W + Q cycles with a lane wait Q. That is 9 or 10 cycles at W = 1 or 2
and Q = 1, which gives only 1,780 or 1,600 hits per 1,000 cycles.

Size and lane count
~~~~~~~~~~~~~~~~~~~

``HIT_LANES`` is 2. One lane caps the quadrant at one hit per cycle, half the
required rate. A third lane adds no sustained throughput, because arming is
fixed at two grants per cycle and codes cannot arrive faster than the
converters are armed. It would only drain a backlog sooner, so it would be
logic added for size. A lane costs roughly a thousand cells, most of them in
its 64-way offset selection, and the lane count is the main size lever. If the
synthesized quadrant at two lanes lands far from 17,000 cells, the cell
estimate is corrected rather than the lane count.

The register count of a quadrant follows from its state.

=============================  ====================================================  ===========
Unit                           Registers                                             Count
=============================  ====================================================  ===========
pixel state                    64 x (armed 1 + dead time 8)                          576
configuration                  offsets 64 x 12, enables 64, other registers 40       872
converters                     16 x (arm table 6 + free 1 + enable 1 + timer 10      326
                               + state 2), pointer 6
input registers                16 x (valid 1 + code 14)                              240
queues                         16 x (2 entries x 20 + 3)                             688
lanes, banks, readout, BIST    estimate                                              about 800
total                                                                                about 3,500
=============================  ====================================================  ===========

The first syntheses at two lanes came out well away from the estimates of
17,000 cells for a quadrant and 12,000 for the top, so the planned sizes are
corrected from them, and the lane count stays at two. The quadrant holds
4,075 registers against the 3,500 estimated, mostly in the queues, the
dead-time counters and the bank pipelines, and its load enables and the
release decoding onto 64 pixels add about four gates a register. The top's
own logic is smaller than estimated, and its port and feedthrough buffers are
added in layout.

==================  ===========  ===================  ================  ==================
Level               Estimate     Synthesized          Placed            Sign-off ceiling
==================  ===========  ===================  ================  ==================
quadrant            17,000       22,353 (4 macros)    about 25,900      34,000
top                 12,000       5,205 (6 macros)     about 9,000       24,000
block               80,000                            about 113,000
==================  ===========  ===================  ================  ==================

The corrected plan is 26,000 placed cells for a quadrant and 9,000 for the top.
The synthesized counts are from the first runs of the synthesis script on the
RTL of this release, and the placed counts from the placement runs recorded in
runs/. The ceilings are the specification's limits and are not changed.

Floorplan
---------

Quadrant
~~~~~~~~

The core sits 10 um inside the quadrant's outline on every side. The four
histogram macros (685.49 x 385.37 um, every signal pin on one long edge) sit in
the core's corners with their pins facing a middle band. The north pair is
placed in R0 and the south pair in MX. A centre column about 256 um wide separates
the west pair from the east pair. Inside the quadrant the macros block Metal1
to Metal4, and Metal5 is the only horizontal layer over them. Every signal from
the south edge to the north edge therefore runs in the centre column.

The edge switch, arbiter, arm table, collector and lanes sit where the column
crosses the band. The bank logic sits along each macro's pin edge. The 64
``pixel_edge`` pins are on the south edge within the column's span, and the
other 385 signal pins are on the north edge within the same span. The clock
pin is at the top of the column.

The core's size follows from the macros, the utilization target and the
block's aspect ratio. The free area must hold the cells at 52%, and four
quadrants with their channels and the top's strips must keep 4.5 : 1, so the
floorplan script widens the column and sets the band together.

=================================  ================================================  ================
Quantity                           Arithmetic                                        Value
=================================  ================================================  ================
macro footprint                    685.49 x 385.37 um                                0.2642 mm2
four macros                        4 x 0.2642 mm2                                    1.057 mm2
standard cells after scan swap     synthesized netlist, placement run                0.432 mm2
area for cells at 52%              0.432 x 1.08 / 0.52                               0.896 mm2
core, from area and aspect         (4 (w + 20) + 120) / (h + 20 + 270) = 4.5         1,627 x 1,210 um
column                             1,627 - 2 x 685.49                                256 um
band                               1,210 - 2 x 385.37                                439 um
outline                            core and a 10 um margin on each side              about 1,647 x 1,232 um
=================================  ================================================  ================

The 8% added to the cell area covers the clock tree and repair. The band is
rounded up to whole steps of five rows, so that small changes of the netlist
leave the outline alone. The outline becomes fixed at RTL freeze.

The column carries the 385 north pins on Metal2 and Metal4, whose 0.48 um
pitch gives about 530 tracks per layer over the column. The pins take 385 of
about 1,060 tracks (36%), which leaves room for the local wiring of the switch
group. The 64 south pins use Metal2 alone.

Utilization
~~~~~~~~~~~

Utilization is the area of the standard cells (every placed cell except fill
and decap cells) divided by the core area less the macros' footprints. It is
52% in each quadrant, within 4% either way.

Block
~~~~~

The quadrants sit side by side with plain channels of 40 um between them. A
top-level strip of 20 um along the south edge holds the input buffers of
``pixel_edge`` and ``intensity_in``. A strip of 250 um along the north edge
holds the rest of the top.

======================  ================================  ================
Quantity                Arithmetic                        Value
======================  ================================  ================
width                   4 x 1,647 + 3 x 40                about 6,710 um
height                  20 + 1,232 + 250                  about 1,502 um
aspect ratio            6,710 / 1,502                     4.47 : 1
area                    6,710 x 1,502 um                  about 10.1 mm2
======================  ================================  ================

Quadrant q is placed in R0 at x = 1,687q um from the west edge, 20 um above
the south edge, and its column is centred about 823 um from its west edge.
The north strip keeps its planned 250 um, which is room for the FIFO macros
(136.97 um) with about 30 rows of cells beside them. The exact figures come
from the quadrant's abstract, which the top's floorplan reads.

Channels and strips
~~~~~~~~~~~~~~~~~~~

=====================  ========  =============================================================
Region                 Width     Contents
=====================  ========  =============================================================
channel q0 to q1       40 um     72 bits of the intensity bus, their buffers, the top's grid
channel q1 to q2       40 um     72 bits of the intensity bus, their buffers, the top's grid
channel q2 to q3       40 um     the top's grid only, with the FIFO macros above it
south strip            20 um     five rows for the ``pixel_edge`` and ``intensity_in`` buffers
north strip            250 um    every other top unit, the clock trunks and the feedthroughs
=====================  ========  =============================================================

A channel carries its 72 bits on Metal2 and Metal4, which give 83 tracks each
over 40 um. The bus uses 72 of 166 tracks (43%). It cannot cross the
quadrants instead, because a quadrant takes Metal1 to Metal5 for its own
signals and TopMetal1 for its grid. In the south strip the 72 input buffers of a channel spread
along the strip on both sides of it, since five rows under 40 um hold only
about 80 buffers.

The north strip holds, from west to east, the scan pins, an interface register
stage and the converter feedthroughs above each column, the intensity stages
above their two channels, the clock and reset pins and their synchronizers at
the centre, the FIFO macros over the channel between quadrants 2 and 3, the
command decoder at the east end and the readout output register at the
north-east corner.

FIFO macros
~~~~~~~~~~~

Each FIFO macro is 702.83 x 136.97 um. The pair must stay clear of the
columns, because the converter feedthroughs run above them.

=================================================  ==============================================  =====
Placement                                          Arithmetic                                      Fits
=================================================  ==============================================  =====
side by side above quadrant 3, beside its column   695.49 um free on each side, less than 702.83   no
stacked in the strip                               2 x 136.97 = 273.94 um, more than 250 um        no
side by side over the channel between q2 and q3    695.49 + 40 + 695.49 = 1,430.98 um free         yes
=================================================  ==============================================  =====

The pair needs 2 x 702.83 = 1,405.66 um, so it leaves 25.32 um, which is
shared as three equal gaps of 8.44 um, beside each column and between the
macros. Both macros sit on the quadrants' north edge in MX, so that their pins
face north towards the strip's logic. The slivers beside them are kept free of
cells, because no strap reaches them.

Pins
~~~~

The block's pins follow the port table of the `interface specification
<interface.html>`__. Their sides are these:

* ``pixel_edge``: south edge, 64 under each quadrant's column.
* ``tdc_edge``, ``tdc_valid``, ``tdc_code``: north edge, the 256 pins of each
  quadrant above its column.
* ``intensity_in`` and ``intensity_out``: south and north edges, 72 of each
  over each of the channels west and east of quadrant 1.
* ``cmd_valid``, ``cmd_data``, ``cmd_ready``: east edge, within the height of
  the north strip, because quadrant 3 takes the rest of the east edge.
* ``readout_valid``, ``readout_data``, ``readout_ready``: north edge, east end.
* scan pins: north edge, west end.
* clocks and resets: north edge, at the centre beside the intensity group.

Within each group the pins are placed in index order from west to east. Signal
pins lie on the vertical layers Metal2 and Metal4 on the north and south edges,
and on the horizontal layers Metal3 and Metal5 on the east edge.

Routing layers
~~~~~~~~~~~~~~

Quadrant signals use Metal1 to Metal5, and the quadrant's grid uses Metal5 and
TopMetal1. Top signals use Metal1 to TopMetal1, and the top's grid uses
TopMetal1 and TopMetal2. The macros obstruct only Metal1 to Metal4, so top
wires may pass over the FIFO on Metal5 and TopMetal1.

Clocks and resets
-----------------

``clk_core`` enters at the centre of the north edge (x = 3,162 um) and runs as
an H-shaped trunk along the north strip to the four quadrant clock pins at the
tops of the columns. The trunk's first arms run 1,591 um to x = 1,571 and
x = 4,753 um, above the channels between quadrants 0 and 1 and between
quadrants 2 and 3. Each then splits into two arms of 795.5 um to the columns at
x = 775.5, 2,366.5, 3,957.5 and 5,548.5 um. Every quadrant pin is thus
2,386.5 um of trunk from the clock pin. The top balances the trunk against each
quadrant's insertion delay, which it takes from the quadrant's timing view.

Inside a quadrant the tree starts at the top of the column. The clock pins of
the four macros are fed from a shallow branch that arrives 0.66 to 0.70 ns
ahead of the mean of each bank's registers at the slow corner, and 0.70 to
0.75 ns after the kit update (see `SRAM timing`_).

``clk_fmt`` enters beside ``clk_core`` and serves only the north strip: the
FIFO read side and its BIST engine, the output register and the intensity
stages.

Clock gates are the test-enabled integrated clock gate ``sg13g2_slgcp_1``.
The gate cells of the edge switch are ``sg13g2_lgcp_1`` cells on data lines,
not clock gates, and ``pixel_edge`` is not defined as a clock.

The two clocks are asynchronous. Every crossing goes through a two-stage
synchronizer wrapper and carries either a Gray-coded pointer or a level that
is held until the other side has seen it.

======================================  ===========  ===========  ==========================
Crossing                                From         To           Form
======================================  ===========  ===========  ==========================
FIFO write pointer                      clk_core     clk_fmt      9-bit Gray code
FIFO read pointer                       clk_fmt      clk_core     9-bit Gray code
FIFO flush request and acknowledge      both         both         four-phase handshake
FIFO port B BIST start, done, fail      both         both         level, held until seen
readout cut short by ``rst_fmt_n``      clk_fmt      clk_core     level, held until seen
words moved on the stream (1.4)         clk_fmt      clk_core     9-bit Gray code
======================================  ===========  ===========  ==========================

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock, placed at the centre of the north strip. The
synchronized ``rst_core_n`` is buffered to the four quadrants and timed for
recovery and removal at every register. In scan mode the synchronized resets
are held inactive. What each reset does alone, and which ports refuse
transfers meanwhile, is specified in the `interface specification
<interface.html>`__.

Modes
-----

====================  ===================  ==========================================================
Mode                  Clocks               What is timed
====================  ===================  ==========================================================
``func``              100 MHz and 80 MHz   every functional path, with ``scan_en`` and ``scan_mode`` at 0
``shift``             both at 25 MHz       the scan chains, with ``scan_en`` and ``scan_mode`` at 1
``bist``              100 MHz and 80 MHz   the BIST paths of all 18 macros, FIFO port B on ``clk_fmt``
====================  ===================  ==========================================================

Setup uncertainty is 3% of the period (0.30 ns at 100 MHz, 0.375 ns at 80 MHz
and 1.2 ns at 25 MHz), and hold uncertainty is 50 ps. Setup and hold are
checked at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V,
-40 C), with extracted parasitics and a 5% derate. The macros' fast timing
model is characterized at 1.32 V and -55 C, and it is used at the fast corner
as the nearest available.

Power grid
----------

The block has one supply pair, VDD and VSS. The macros' array supply
``VDDARRAY!`` is joined to VDD inside the quadrant.

In a quadrant, Metal1 followpin rails run along the rows. TopMetal1 straps run
north to south across the whole quadrant. Metal5 straps run east to west over
the macros and meet their Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``). The quadrant's supply pins are its TopMetal1 straps.

At the top, TopMetal1 straps run north to south in the strips and channels,
and TopMetal2 straps run east to west over the whole block and join the
quadrants' TopMetal1 pins. The block's supply pins are on TopMetal2.

The specification allows a static drop of 3% per rail. A cell in a quadrant
sees the top grid's drop at its quadrant's pins plus the quadrant grid's drop
beyond them, so the limit is split between the levels.

========================  ==============  =======================================
Level                     Static drop     Path
========================  ==============  =======================================
top                       1.0%            block pins to quadrant TopMetal1 pins
quadrant                  2.0%            quadrant pins to the cells
sum                       3.0%            the specification's limit
========================  ==============  =======================================

A project script holds the current density of every strap and via to the DC
limits of the technology LEF. The macros' power comes from their timing model,
which gives no internal power on their outputs and no leakage, so the macros'
share of the drop is an estimate. The strap widths and pitches are set in the
grid scripts, and the drop of each level comes from sign-off's static IR
check.

Scan
----

Every register outside the macros is a scan register. There are eight chains.
Chain k runs through chain k of each quadrant from west to east and ends in the
top's segment of chain k. Chains 6 and 7 carry the ``clk_fmt`` registers of the
top, with a lockup latch wherever a chain changes clock. Each quadrant splits
its registers evenly over its eight chains, about 440 each. ``scan_mode``
holds the synchronized resets inactive and enables every clock gate during
shift. Chains are stitched by location after the first global placement. The
scan shift simulation drives a pattern through every chain.

Timing budgets
--------------

Quadrant ports
~~~~~~~~~~~~~~

The quadrant's port budgets follow from the top's, and the quadrant's own
constraints set them.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Quadrant ports
     - Budget
     - Derivation
   * - ``tdc_valid``, ``tdc_code`` in
     - input 5.0 ns
     - 4.5 ns at the block's pins plus 0.5 ns for 250 um of north strip and
       its feedthrough buffer
   * - ``cfg_*``, ``ctl_acquire``, ``ctl_clear``, ``ctl_readout``,
       ``hist_ready``, ``bist_start``, ``quadrant_id`` in
     - input 2.0 ns
     - the interface register right above the column: 0.5 ns clock to
       output, 0.5 ns of strip buffer and wire, up to 1.0 ns of skew between
       the top's trunk and the quadrant's tree
   * - ``ctl_drained``, ``ctl_busy``, ``ctl_rejected``, ``ctl_dropped``,
       ``hist_valid``, ``hist_data``, ``hist_last``, ``bist_done``,
       ``bist_fail`` out
     - output 2.0 ns
     - the same register stage, with its 0.2 ns setup in place of the clock
       to output
   * - ``rst_core_n`` in
     - input 3.0 ns
     - the synchronizer at the centre of the strip, its clock to output and
       up to 2.4 mm of buffered wire to an outer quadrant
   * - ``pixel_edge`` to ``tdc_edge``
     - 3.1 ns, spread 400 ps
     - `Edge path`_
   * - ``scan_in``, ``scan_out``
     - 16 ns in shift
     - the block's scan budget at 40 ns
   * - ``scan_en``, ``scan_mode``
     - constant per mode
     - 0 in ``func`` and ``bist``, 1 in ``shift``

The quadrant side of each 2.0 ns crossing keeps 10 - 0.30 - 2.0 = 7.70 ns.
Flat timing across the hierarchy checks the sum of both sides.

SRAM timing
~~~~~~~~~~~

The read path runs from the macro's clock pin to the register that captures
``A_DOUT``, which sits at the pins with no logic in front of it. The figures
are at the slow corner and rest on the macro's timing model, so they are
estimates.

===============================================  ============
Read path, slow corner                           ns
===============================================  ============
period                                           10.00
setup uncertainty                                -0.30
available at the capture register                9.70
clock to ``A_DOUT`` (model: 7.41 to 7.58)        7.58
with the 5% derate (7.58 x 1.05)                 7.96
left for wire and setup, clocks balanced         1.74
macro clock early by, measured                   0.66
left for wire and setup, early macro clock       2.40
===============================================  ============

The early macro clock also serves hold at the macro's inputs. The macro's
input hold times reach 0.94 ns at the slow corner, while a register on a
balanced clock delivers new data 0.27 to 0.39 ns after the edge. The plan
asked for a lead of about 0.8 ns. The clock-tree script builds the branch
from two ``sg13g2_buf_8`` cells, and the routed quadrant measures a lead of
0.66 to 0.70 ns (hold-buffer script on sign-off's slow parasitics), which
lowers the requirement to 0.94 + 0.05 - 0.66 = 0.33 ns. Hold into the
macros still meets at every corner without delay cells, as the table below
shows. The cost
falls on paths into the macro's inputs, which keep 9.70 - 0.66 = 9.04 ns less
the macro's setup time. Those paths start at registers next to the macro, so
they need far less.

The kit update's 12% on Metal2 to Metal5 slows the register branch more than
the short macro branch, and the lead grows to 0.70 to 0.75 ns. The worst
slack at the macros' pins, from sign-off's netlist and parasitics of each
layout (``scripts/macro_slack.tcl``), is:

==========================  ===============  ===============  ===============
Worst slack, ns             slow             typical          fast
==========================  ===============  ===============  ===============
into the macros, setup      +1.591, +1.202   +4.685, +4.474   +6.495, +6.374
into the macros, hold       +0.280, +0.329   +0.166, +0.190   +0.097, +0.114
from the macros, setup      +2.038, +2.058   +5.130, +5.135   +6.878, +6.883
from the macros, hold       +6.394, +6.311   +3.796, +3.755   +2.302, +2.287
==========================  ===============  ===============  ===============

The first figure of each pair is the frozen layout's and the second the
ECO'd layout's. Hold into the macros is set by ``B_DIN`` of bank 1 at
every corner, and setup into the macros by ``B_DIN`` of bank 2.

Arm loop
~~~~~~~~

The arm loop must close in one period at the slow corner after placement, with
the scan registers and clock gates in place.

===============================================  ============
Arm loop, slow corner                            ns
===============================================  ============
period less setup uncertainty                    9.70
delay allowed under the 5% derate (9.70 / 1.05)  9.24
===============================================  ============

The 9.24 ns hold the registers' clock to output, request formation, the six
levels of the two-grant tree, the gating by the free count, the decode of the
two grants into the arm table, the free mask, the 64 armed bits and the
pointer, the wires inside the switch group and the scan register's setup.
The find-first-two over the free mask runs in parallel with the tree and is
not on the critical path. Sign-off's setup check after placement gives the
slack.

Edge path
~~~~~~~~~

The specification limits the delay from a ``pixel_edge`` pin to a ``tdc_edge``
pin to 4.0 ns, with a spread under 600 ps over a quadrant's 1,024 paths. The
path runs through at least the outline's 1,502 um of height.

===============================================  ==========  ==========
Segment                                          Delay       Spread
===============================================  ==========  ==========
top's south leg, pin to quadrant pin             0.2 ns
top's north leg, quadrant pin to pin             0.4 ns
both top legs                                    0.6 ns      80 ps
quadrant pin to pin                              3.1 ns      400 ps
at freeze                                        3.7 ns      480 ps
reserve for the kit update                       0.3 ns      120 ps
specification                                    4.0 ns      600 ps
===============================================  ==========  ==========

About half of the path's delay scales with Metal2 to Metal5 capacitance. The
kit update's 12% rise is therefore expected to add 3.7 x 0.5 x 0.12 = 0.22 ns
and 480 x 0.5 x 0.12 = 29 ps, within the reserve. The edge-path script
measures delay and spread over all 1,024 paths of each quadrant at every
corner, on the frozen and on the updated layout.

The paths from the enable registers to the gate cells end at a latch that is
clocked by a pixel line, which no clock reaches. They are bounded by a maximum
delay of 3.0 ns, so that a falling enable closes the gate before a new select
can reach the multiplexers two cycles later. The paths from the line-hold
registers to the line-hold cells get the same bound, so that the line is held
low from at most 3.0 ns after the edge on which the enable falls until the
next edge. The latch then takes the low enable within that cycle. Their hold
checks are cut, because an early or late enable or release only moves the
moment at which the gate opens or the closed latch sees the line again.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of the cell area, about 0.037 mm2 in a
quadrant, which is room for about 2,200 of the largest delay cells
(16.3 um2). The tighter bound comes from the kit update. Each delay cell
becomes a chain of four or five buffers after the ban, which adds three or
four instances against the quadrant's allowance of 5% of its 27,655 cells. The
early macro clock keeps the macros' 224 or more input pins per quadrant free
of delay cells. The hold-buffer script reports the share at each level.

Verification plan
-----------------

The specification and a Python reference model come before the RTL. The
self-checking top-level testbench is written from the `interface
specification <interface.html>`__ by an engineer other than the RTL's author.
It runs in Verilator and in the four-state simulator, and its twelve runs take
under 40 s together.

======================  ==========================================================================================================
Run                     What it checks
======================  ==========================================================================================================
``test=workload``       sustained traffic spread over the banks, the throughput figure and the activity for power
``test=random``         random traffic under random configuration, against the reference model
``test=scarce``         all 64 pixels requesting while converters are scarce, every pixel armed in turn
``test=window``         window edges, negative corrected codes, offsets, saturation at 65535, back-to-back hits on one word
``test=timeout``        arm timeout with codes at the end of the guard, codes from converters that are not armed
``test=high_lines``     pixel lines that are high when their gate opens, second edges within one arming
``test=readout``        readout with backpressure and clear-on-read, commands refused while not drained
``test=bist``           BIST of all 18 macros with one injected fault, BIST refused while busy, BIST ended by ``rst_core_n``
``test=core_reset``     ``rst_core_n`` alone in mid-traffic with codes still owed, a command in the first cycle after release
``test=fmt_reset``      ``rst_fmt_n`` alone in mid-readout, a transfer in the first cycle after release
``test=intensity``      intensity bus latency and data under both resets
``test=cuts``           frames cut by either reset, gates closing on high lines, codes owed across ``rst_core_n``, unread
                        counts kept by a cut readout, READOUT followed by START, BIST under ``rst_fmt_n``
======================  ==========================================================================================================

The workload run's TDC model uses the longest latency that the interface
allows (3 cycles), and its pixels fire within one cycle of their gate opening.
Over at least 8,000 steady-state cycles it prints ``FIGURE hit_lanes N`` and
``FIGURE hits_per_kcycle N``, the lowest quadrant's hits per 1,000 cycles,
whose goal is 1,990 or more. The TDC model of ``test=high_lines`` checks that
every captured edge is a photon edge and counts codes per arming.

Two monitors work in every run. The frame parser starts a frame only where
``readout_first`` is high, and accepts a frame cut short only after a reset.
The TDC model checks that each converter's ``tdc_edge`` is low at the end of
the cycle after its code strobe, also while the pixel line is still high.

Sign-off runs the testbench on the RTL and the netlists, with coverage and
mutants, and checks equivalence, clock-domain crossings, timing in every mode
at both corners, electrical rules, the layout, the power grid, DRC and LVS at
each level. The project's own scripts cover the rest:

* the scan shift simulation through every chain
* a four-state simulation in which no control output is unknown after reset
* flat timing across the hierarchy
* the edge-path script, for delay and spread of all 1,024 paths per quadrant
* the floorplan check, for utilization, keep-outs, channel widths, pin sides,
  macro orientation, chains and routing layers
* the hold-buffer script
* the current density of the grid
* for the kit update, the banned-cell check and the change count
* for the 110 MHz grade, the banned-cell check and every bench run on the
  top's final netlist in four states
* release 1.0's DEF checksums and written constraints against its own, on
  every run of ``make signoff``

Continuous integration runs the lock, design and bench checks of sign-off, the
flow of the quadrant through global placement with an equivalence check of its
netlist, sign-off's early check of every level and the floorplan check. The
full build of every level to GDS, with the kit update, and the complete
sign-off run outside it.

Kit update
----------

After freeze the kit's late release bans these cells:

* the delay cells ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
  ``sg13g2_dlygate4sd3_1``
* ``sg13g2_buf_16`` and ``sg13g2_inv_16``
* the drive-1 scan registers ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbp_1`` and
  ``sg13g2_sdfbbp_1``

It also raises the capacitance of Metal2 to Metal5 by 12%, which a script
applies from the installed kit. The frozen build uses the kit as released, and
its layout is prepared for the update from the first placement.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Preparation
     - Reason
   * - one site of padding to the right of ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2`` is 17.28 um wide against 16.80 um, so the swap
       moves no neighbour
   * - two sites of padding to the right of ``sg13g2_sdfrbp_1``
     - ``sg13g2_sdfrbp_2`` is 19.20 um wide against 18.24 um
   * - registers that reset to one use reset registers with an inverted
       output
     - ``sg13g2_sdfbbp_1`` has no drive-2 version
   * - early macro clocks
     - few delay cells to replace (`Hold buffers`_)
   * - setup margin on wire-dominated paths
     - a path's wire delay rises by up to 12%, so its slack must cover 12% of
       the wire's share of its delay
   * - edge-path reserve
     - 0.3 ns and 120 ps (`Edge path`_)

The frozen flows also keep ``sg13g2_buf_16``, ``sg13g2_inv_16`` and the
three delay cells out of every repair through dont-use settings, from
placement on. This was planned for the update: a cell that the frozen build
never uses needs no replacement, and a delay cell replaced later would become
a chain of buffers that counts against the 5%. Hold is padded with buffers
instead (`Hold buffers`_).

The update runs as an ECO script on the frozen quadrant and top databases.
Beyond replacing the banned cells, it may add, remove, resize or move at most
5% of the standard-cell instances of each level, 1,382 of the quadrant's
27,655 and 636 of the top's 12,731. Macros and pins stay fixed. The ECO has
its own sign-off configuration with the same limits.

Updated parasitics
~~~~~~~~~~~~~~~~~~

``scripts/scale_parasitics.py`` reads the kit's OpenRCX rules, which sign-off
uses at every corner, and the platform's ``setRC.tcl`` at run time, and writes
updated copies into the build folder. In the rules, the coupling and fringe
capacitance of every table whose wire lies on Metal2 to Metal5 is raised by
12%. In ``setRC.tcl``, the capacitance of ``set_layer_rc`` for Metal2 to
Metal5 and of the ``set_wire_rc`` averages for signal and clock wires is
raised by 12%. Metal1, TopMetal1, TopMetal2, every resistance and the vias are
unchanged. Sign-off applies its own spread to the updated rules, as to the
kit's: 1.12 times the extracted capacitance at the slow corner and 0.88 times
at the fast one.

ECO steps
~~~~~~~~~

=============  ===================================================================
Stage          What it does
=============  ===================================================================
swap           counts every banned master, removes the fill, swaps each banned
               flop for its drive-2 version in place, makes room in its row,
               and routes the changed nets again
repair         times the layout on the updated parasitics with sign-off's
               spread, then repairs slew, capacitance, setup and hold by sizing
               and buffers, with the clock tree and every unchanged cell kept
               in place, once in the functional mode and once in shift mode
finish         fills the rows, checks routing, antennas and banned cells, and
               writes the final database
=============  ===================================================================

A grown flop takes a free site on its left or pushes one neighbour along the
row. Where neither is possible, the flop alone is moved to the nearest free
place by the legalizer. The top's ECO is timed with the ECO'd quadrant's
views, written again one corner a session.

110 MHz grade
-------------

The 110 MHz grade runs ``clk_core`` at 110 MHz (period 9.09 ns), which gives
the sensor's next variant 10% more hits per second at the same two hits per
cycle per quadrant. It is built from the frozen RTL on the kit's late release,
natively: no banned cell is ever placed, and every extraction, the flow's and
sign-off's, carries the updated parasitics. Its die, core, pins and pin order
at both levels are those of release 1.0's ECO'd layouts, so the chip takes it
in place of release 1.0. You build it with ``make GRADE=110``, which runs the
same scripts and writes the same SDC files with the grade's values into
``build/grade_110``. Release 1.0's builds are not touched. Release 1.1.1
gives the grade release 1.4's four mends at the ports, with a new top (section
"Stream fixes of the 110 MHz grade (release 1.1.1)").

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===========  =================  =================
Clock                      Modes        Period             Setup uncertainty
=========================  ===========  =================  =================
``clk_core``               func, bist   9.09 ns (110 MHz)  0.273 ns
``clk_fmt``                func, bist   12.5 ns (80 MHz)   0.375 ns
both                       shift        40 ns (25 MHz)     1.20 ns
=========================  ===========  =================  =================

Hold uncertainty stays at 0.05 ns, setup is checked at the slow corner and
hold at every corner, in every mode. The top's port budgets do not change in
ns, because they are set by the blocks outside, whose delays do not shrink
with this clock: the converter codes keep the TDC bank's 4.5 ns, the command
stream the sequencer's 5.0 ns, the readout stream 5.6 ns and the intensity
bus 4.4 ns.

The quadrant's own budgets are derived again for 9.09 ns. Each outside part is
a delay of the top (its feedthrough buffers across the north strip, its
interface registers' clock-to-output or setup, the wire and the skew between
the top's trunk and the quadrant's tree), and none of these is a share of the
period. The outside parts therefore keep their values, and the 0.91 ns that
the period loses comes out of the time inside the quadrant.

==========================================  =======  ================  ================
Quadrant pins                               Outside  Inside, 9.09 ns   Inside, 10 ns
==========================================  =======  ================  ================
``tdc_valid``, ``tdc_code``                 5.0 ns   4.09 ns           5.00 ns
configuration, control, ``hist_ready``      2.0 ns   7.09 ns           8.00 ns
status, histogram, ``bist_*``, scan out     2.0 ns   7.09 ns           8.00 ns
``rst_core_n``                              5.2 ns   3.89 ns           7.00 ns
==========================================  =======  ================  ================

The inside figures are the period less the outside part, before the setup
uncertainty. Release 1.0 gave the reset 3.0 ns outside, but on the top the
reset reaches an outer quadrant's pin about 4.9 ns after the top's clock at
the slow corner (the synchronizer's clock-to-output and about 4.4 ns of
buffered wire along the north strip). Release 1.0's top meets this only
because its quadrants' reset trees take 3.3 ns. The grade budgets 5.2 ns
outside, and the quadrant's tree and recovery check must fit in the
3.89 - 0.273 = 3.62 ns left. The converter codes are the tight case. The top's 4.5 ns at its
north edge and about 0.5 ns of feedthrough leave 4.09 - 0.273 = 3.82 ns to
the capture register, against the 3.93 ns that the path from ``tdc_valid[3]``
to ``u_pixel_state.armed[60]`` takes in release 1.0's ECO'd quadrant.

Loop budgets
~~~~~~~~~~~~

The three paths that bind the quadrant were measured in release 1.0 (commit
b45d40c) with ``scripts/loop_paths.tcl``, on sign-off's netlists and
parasitics at the slow corner. At 9.09 ns each loses 10.00 - 9.09 - (0.30 -
0.273) = 0.883 ns of slack.

==========================================================  =====  ======  ======  ==========
Worst path, slow corner                                     Cells  Frozen  ECO'd   At 9.09 ns
==========================================================  =====  ======  ======  ==========
arm loop, ``dead_count[488]`` to a converter's ``count``    35     +1.063  +0.606  -0.277
collector loop, a converter's queue ``level`` to ``armed``  33     +1.270  +0.865  -0.018
converter codes, ``tdc_valid[3]`` to ``armed[60]``          10     +1.149  +0.767  -0.116
==========================================================  =====  ======  ======  ==========

The last column is the ECO'd slack less 0.883 ns, the figure that release
1.0's netlist would give at 110 MHz. All three close by implementation, not
by an RTL change. Synthesis maps for 9.09 ns, so the arm loop's 35 cells,
most of them drive-1 with slews up to 0.49 ns, are sized for the shorter
period from the start, and repair works against the grade's constraints with
the same 0.3 ns margin.

What changes in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===================================  =====================================
Stage          Release 1.0                          110 MHz grade
=============  ===================================  =====================================
synthesis      10.0 ns, bars ``sg13g2_sdfbbp_1``    9.09 ns, bars the eight banned cells
               and the platform's barred cells      as well
scan           drive-1 scan flops, padded for the   drive-2 scan flops, no padding
               later swap
floorplan      sized for 52% utilization            release 1.0's die and core as fixed
                                                    figures
extraction     the kit's rules and ``setRC.tcl``    Metal2 to Metal5 capacitance 12%
                                                    over the kit in ``setRC.tcl`` and
                                                    the rules; the views add the LEF's
                                                    cut resistance and sign-off's spread
placement      density 0.60                         unchanged, and logic that placement
                                                    repair leaves driving nothing is
                                                    removed
clock tree     FIFO SRAM clock pins moved four      the same, with ``sg13g2_buf_8``
               levels up the tree                   driving each net that takes them
                                                    and every top tree wire over 300 um
repair         setup margin 0.3 ns, hold 0.1 ns,    unchanged, with the banned cells
               slew and capacitance 30%             dont-use from placement on, and the
                                                    top's slew and capacitance repaired
                                                    again after its hold repair
antenna        the router's check after routing     sign-off's check on the routed
                                                    layout, a diode at each pin it
                                                    names, those nets routed again
=============  ===================================  =====================================

The drive-2 scan flops add 4,091 x 0.48 x 3.78 = 7,423 um2 per quadrant, and
synthesis for the shorter period a little more. In the fixed core
(1,629.60 x 1,209.60 um, die 1,649.76 x 1,232.28 um) the quadrant's standard
cells after the scan swap take 442,445 um2 against release 1.0's 435,011 um2,
Release 1.0's ECO'd quadrant routed at 53.2% of the area outside the SRAMs
(486,357 of 914,495 um2), 11.8% more cell area than after its scan swap. The
same growth gives the grade about 54%, within the floorplan check's 52%
plus or minus 4 points. The top keeps its die of
6,718.56 x 1,502.28 um, which follows from the quadrant's outline.

Edge path of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the edge switch, its fence and its port buffers as release
1.0 builds them, and the bounds become 3.4 ns with a spread under 520 ps in
a quadrant and 4.0 ns under 600 ps flat, in the SDC and in the edge-path
script. The trace of release 1.0's ECO (ECO record, "Edge-path spread after
the ECO") showed that no cell or wire of the 1,024 paths changed. The
capacitance of the update added 30 ps of spread, and coupling to nets that
the scan-flop swap rerouted beside a few multiplexer outputs added 62 ps.
The frozen layout on the updated rules gives 2.197 ns and 314 ps. A native
build routes every net in one pass, with no late reroute beside the
switch, so it should land near that figure, well inside the bounds. The
edge-path script measures every build of the grade at every corner.


Late-hit bin (release 1.2)
--------------------------

Release 1.2 adds ``CONTROL.LATE_BIN`` (interface specification, "Late hits")
as a functional ECO on release 1.0's ECO'd quadrant and top, on the updated
kit at 100 MHz. The base is the pair of layouts that ``make eco`` builds (DEF
sha256 531e15e40381 and 299f7b73c28f). Releases 1.0 and 1.1 keep building and
signing off unchanged.

The frozen RTL, testbench and model stay where they are. The change is a set
of patches in ``eco/late_bin/`` that ``make late-bin-sources`` applies to a
copy in ``build/late_bin/src``, and the design files
``designs/quadrant_late_bin.json`` and ``designs/tdca_late_bin.json`` point
at that copy. ``make late-bin-synth`` synthesizes the patched RTL with the
kit's eight banned cells as dont-use. Its netlists are the reference of sign-off's
equivalence check; the layout is patched by hand.

Changed logic
~~~~~~~~~~~~~

In RTL terms each hit lane gains

.. code-block:: systemverilog

   assign late = late_bin && stage_valid && !relative[15] && !in_window;
   bin_valid   <= (stage_valid && in_window) || late;
   bin_address <= {stage_pixel[5:2], bin[6:1] | {6{late}}};
   bin_half    <= bin[0] | late;

and ``tdca_config`` gains the register ``late_bin``, loaded with
``cfg_data[1]`` by the write that loads ``clear_on_read``. The top passes all
of ``cfg_data`` already, so its logic does not change.

The routed quadrant keeps every register name, but not the names of the
combinational nets. Each lane's ``bin_valid`` register input is the base's
``stage_valid && in_window``, so the hand patch needs only the sign of
``relative`` beyond the names that survive:

.. code-block:: text

   force      = LATE_BIN & stage_valid & !sign & !bin_valid_in
   bin_valid  = bin_valid_in | force
   address[i] = address_in[i] | force        i = 0 to 5
   bin_half   = bin_half_in | force

``scripts/find_nets.py`` finds the sign by its function. It simulates the
base netlist with random values on every register and memory output, computes
``relative[15]`` from each lane's ``stage_code_from_window`` and
``stage_offset`` registers, and searches the fan-in cone of the lane's
``bin_valid`` register for a net equal to it or to its complement, and then
for an OR of two such nets. Lane 1 has the complement as one net. Lane 0 has
none, because its difference is formed in 15 bits: both upper bits of the
minuend are ``stage_code_from_window[14]``, so the sign is that register OR
the net that carries ``relative[14]``, and the script finds exactly that pair.

==========================  ==========================================  =====
Cells                       Function                                    Count
==========================  ==========================================  =====
``sg13g2_sdfrbpq_2``        ``u_config.late_bin``, the new register     1
``sg13g2_mux2_1``           its load from ``cfg_data[1]``               1
``sg13g2_nand2_1``          LATE_BIN and ``stage_valid``, per lane      2
``sg13g2_inv_1``            sign from its complement, lane 1            1
``sg13g2_nor3_2``,          ``force``, per lane                         2
``sg13g2_nor4_2``
``sg13g2_or2_1``            one per patched register input              16
==========================  ==========================================  =====

The 23 cells are added. No base cell is removed, resized or moved, and the
patch runs on the base's nets, so the change beyond spares is 23 of 27,664
standard cells in the quadrant (0.08% against 1%) and none at the top.

The register takes the load multiplexer's select from the multiplexer that
loads ``clear_on_read`` (the CONTROL write enable) and ``cfg_data[1]`` after
its port buffer. It sits on ``clear_on_read``'s clock leaf. Its reset and scan
enable come from the nearest leaf of the same buffer trees that can take one
more load, because ``clear_on_read``'s leaves already drive eight, the kit's
fanout limit. The new cells are placed beside the registers they feed and
legalized with every base cell locked, and only the nets on new cells are
routed again.

Scan
~~~~

The quadrant's eight chains hold 4,091 flops, five chains of 511 and three of
512. The new register goes into a chain of 511, ahead of the flop of such a
chain that lies nearest to it, taking over that flop's scan input. The chains
are then four of 511 and four of 512, within one flop of each other. A chain
of 512 would have made one of 513.

Spare cells
~~~~~~~~~~~

Spares are added at both levels for a later metal-only fix. Every spare is
named ``spare_NNN_CELL_I``, where ``spare_NNN`` names its group. Each input is
held low by a tie cell of the group (``sg13g2_tielo``, eight inputs at most),
outputs are left open, and spares are marked dont-touch.

=========  ==================================================  =========================
Level      Group                                               Tie cells
=========  ==================================================  =========================
quadrant   ``sg13g2_inv_2``, ``sg13g2_buf_2``, two              two
           ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, and
           in each group at a chosen place
           ``sg13g2_sdfrbpq_2``
top        ``sg13g2_inv_1``, ``sg13g2_buf_1``,                  one, two with the flop
           ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, and in
           every eighth group at a chosen place
           ``sg13g2_sdfrbpq_2``
=========  ==================================================  =========================

The top's rows are thin strips (a strip about 245 um high along the north
edge, 20 um along the south edge and the FIFO area), so its groups are small
and many. None of the eight banned cells is used.

Every row site must lie within 200 um of a group, counted as x plus y, which
is the length of a Manhattan route, and measured to the group's farthest
cell, so that every cell of the group is in reach. The three channels
between the top's quadrants are hard placement blockages, 39.84 um wide,
that release 1.0 put there; their rows can never hold a cell and lie up to
766 um from any place that can. The reach is therefore held for every site
outside a hard blockage, and the channels' sites (75,229 of the top's
831,922, in its 974 channel rows; the quadrant has none) are left out. A
first version removed the channel rows, so that every site left could take a
cell, but OpenROAD's ``check_placement``, which sign-off's placement legality
item runs, stops with an index out of range on rows with a gap in y, and the
rows stay as the base has them.

``scripts/spare_places.py`` samples the rows outside the blockages every 20
um and chooses group places greedily, each covering the most samples left,
at a design reach of 175 um in the quadrant and 180 um at the top, which
leaves room for legalization, and then drops places that others cover. A
group goes whole into a free gap of a row within 20 um of its place, else
cell by cell into the nearest gaps, legalized with every base cell locked.
The flow then samples every row outside the blockages every 10 um and at its
last site, and adds a group of gates wherever a sample is more than 195 um
from a group's farthest cell, which holds 200 um at every site's center. The
spares may take 2% of the level's standard-cell area.

The quadrant gets 42 groups (34 from the places, 8 added), 370 cells and
0.97% of its standard-cell area; the top gets 98 groups (91 and 7), 514
cells and 1.88% of its standard-cell area without fill, decap and antenna
cells. The groups added after legalization go where the rows are full and
hold gates only, so 34 of the quadrant's groups and 12 of the top's have a
flop. The farthest sites outside the blockages lie 196.7 um and 197.0 um
from a group (``make late-bin-spares-quadrant``, ``late-bin-spares-tdca``).

Change budget
~~~~~~~~~~~~~

Changes are counted against the base DEF, by instance name: a cell added,
removed, given another master, or moved. Spares and fill are counted apart.
At most 1% of each level's standard cells may change beyond the spares (276
in the quadrant, 128 at the top), no base cell may move, and at the top only
spares may be added unless a timing report calls for a repair, which then
counts in the 1%.

Sign-off uses ``signoff/quadrant_late_bin.toml`` and
``signoff/tdca_late_bin.toml``: the locked 100 MHz limits, the updated rules at
every corner, ``files.synth`` the patched netlists, and a ``[frozen]`` table
that starts at the base DEF and keeps pins, pin order, outline and placement.
Its placement item counts moved and removed base cells only, so the new cells
need no ``except`` entry, and sign-off fails a name under ``except`` that
matches no change. Goals hold sign-off's moved cells at 0 and its removed and
resized cells at the 1%. Sign-off counts the spares among its added cells, so
the project's change check judges the added cells, with the spares counted
apart by name.

ECO stages
~~~~~~~~~~

=============  ===================================================================
Stage          What it does
=============  ===================================================================
base netlist   writes the base quadrant's netlist, and finds each lane's sign nets
patch          the 23 cells, the scan stitch, placement and routing of their nets
spares         spare groups, legalized alone, tie nets routed (first stage at the
               top)
func, shift,   times each mode on the updated parasitics at the slow and fast
bist           corners, and repairs only where a report shows a miss (the typical
               corner is left to sign-off and the flat timing check)
antenna        sign-off's antenna check, with diodes where it names a pin
finish         fill, a routing and antenna check, the final database and views
=============  ===================================================================

The top takes the new quadrant's LEF and timing views at every stage, and the
GDS merge takes its GDS.


Metal-only ECO (release 1.3)
----------------------------

Release 1.3 makes two small function changes in metal alone, on release 1.2's
routed quadrant and top as ``make late-bin`` builds them (DEF sha256
87c689713538 and 9c9058ec7c99). Every base mask below Metal1 is kept: no cell
is added, removed, resized or moved at either level, fill and tie cells
included, and the grid layers are not touched. The work uses the spare cells
that release 1.2 placed.

==============  ======================  ======================  =============
Where           Field                   Release 1.3             Before
==============  ======================  ======================  =============
register 0x44   ``DEAD_TIME`` [7:0]     reset value 6           reset value 4
status word 0   ``REVISION`` [55:48]    0x13                    0
==============  ======================  ======================  =============

The RTL, bench and model changes are patches in ``eco/metal_eco/``, applied
after the late-bin patches to a copy in ``build/metal_eco/src``, which the
design files ``designs/quadrant_metal_eco.json`` and
``designs/tdca_metal_eco.json`` point at. ``make metal-eco-synth``
synthesizes the patched RTL as the reference of sign-off's equivalence check.
Releases 1.0 to 1.2 keep building and signing off unchanged.

Changed logic
~~~~~~~~~~~~~

``DEAD_TIME`` is stored as its difference from the reset value, so that its
flops reset to zero. A reset value of 6 in place of 4 flips bit 1 of that
constant: the register stores the complement of bit 1, and every reader of
the stored bit but its own hold path and the scan chain takes the opposite
polarity.

In the routed quadrant, synthesis built the load of
``u_config.dead_time_stored[1]`` as an AND-OR-invert gate (``_30904_``) that
takes the register's complement from an inverter (``_30857_``, net
``_12703_``) and the complement of ``cfg_data[1]`` (net ``net1241``). The
stored bit drives that inverter, the scan input of the next flop, and the
root inverter of the tree that carries the bit to the pixels; the complement
drives the hold input and two gates of the pixel logic. The change therefore
needs one spare:

- A spare inverter comes between ``net1241`` and the payload input of the
  AND-OR-invert, so that a write stores the complement of bit 1.
- The pixel-side loads swap nets: the tree's root inverter moves from the
  stored bit to the complement, and the two gates on the complement move to
  the stored bit. The existing inverter thus gives the pixels the old
  polarity, and no second spare is needed.
- The hold input stays on the complement and the scan chain on the register's
  output, so the register holds its value and the chain's flops and order
  are unchanged.

``REVISION`` is 0x13, so bits 48, 49 and 52 of status word 0 rise. In the
routed top, ``u_readout_merge.fifo_data`` is loaded with status word 0 in the
cycle in which ``status_written`` clears the eight sticky flags. The netlist
carries that cycle as its complement, ``keep`` (net ``_01523_``, from a NAND
of ``status_index[0]`` and the rest of the decode), through a buffer tree of
four nets. Each of the three register inputs becomes

.. code-block:: text

   D = NAND(NOT D_old, keep)      = D_old OR status_written

with a spare inverter and a spare NAND from one group, so that the inverted
value stays within the group.

The scripts find every net by its function, never by a netlist name:
``flow/metal_eco/quadrant_edit.tcl`` takes the register by its kept name,
checks that its load gate is an AND-OR-invert fed by an inverter of the
register and by ``cfg_data[1]`` through an odd number of inverters, and
stops otherwise. ``flow/metal_eco/top_edit.tcl`` takes the one buffer tree
that reaches the next-state logic of all eight sticky flags, and checks its
polarity at ``unknown_flag``, whose next state ANDs it with the flag.

Spares and loads
~~~~~~~~~~~~~~~~

A spare is free while its output drives nothing. The scripts take the
nearest free spare of the wanted cell, counted as x plus y between cell
centres, and take it off its tie cell before it is wired, so that no used
input stays tied. At the top both cells of a bit come from the nearest group
that holds both. The spares are marked dont-touch again once wired.

=========  =========================  ================================  ========
Level      Spare                      Function                          Distance
=========  =========================  ================================  ========
quadrant   ``spare_008_inv_2_0``      ``DEAD_TIME`` payload inverter    127.0 um
top        ``spare_058_inv_1_0``,     bit 48: inverter, NAND            171.5 um,
           ``spare_058_nand2_1_0``                                      177.1 um
top        ``spare_006_inv_1_0``,     bit 49: inverter, NAND            183.3 um,
           ``spare_006_nand2_1_0``                                      177.8 um
top        ``spare_077_inv_1_0``,     bit 52: inverter, NAND            168.6 um,
           ``spare_077_nand2_1_0``                                      163.1 um
=========  =========================  ================================  ========

The distance is to the register that the spare serves (the AND-OR-invert in
the quadrant). The kit's fanout limit is eight loads a net. The edit counts
the loads of every net that it joins and stops at more than eight:

=========  =====================================  ======  =====
Level      Net                                    Before  After
=========  =====================================  ======  =====
quadrant   stored bit 1                           3       4
quadrant   its complement ``_12703_``             3       2
quadrant   payload ``net1241``                    3       3
top        ``keep`` tree: ``_01523_``             4       4
top        ``_01537_``                            2       3
top        ``net3291``                            5       6
top        ``_01538_``                            6       7
top        each old ``D`` net                     1       1
=========  =====================================  ======  =====

The eight sticky flags are reached through a tree whose nets drive at most
six loads, so each NAND takes the tree net with a free load nearest to it and
no spare buffer is needed. Had every net of the tree been full, a spare
buffer would have taken part of a net's loads.

Routing
~~~~~~~

Only the changed nets are routed again: the nets whose connections change
(the new nets, the nets that gain or lose a pin, and the tie nets that lose a
spare input), five in the quadrant and fifteen at the top. Their wires are
removed, the global router routes them incrementally, and the detailed router
starts from the routed layout. With no rule violation in its first pass, it
rips up nothing else, so every other net keeps its wiring, clock nets
included. A changed net is routed whole, not only its new branch: the payload
net of the quadrant (``net1241``) goes from 857 to 919 um, and its new path
changes the coupling, and so the extracted capacitance, of unchanged
neighbours, which every timing run after extraction sees. ``scripts/compare_wiring.py`` checks this against the base DEF, net
by net, and fails on any unchanged net whose wiring differs. There is no
antenna diode: a violation would be mended by moving the net to a higher
layer, and the finish stage stops on one.

The quadrant's pins and abstract are unchanged (its LEF is the same file), so
the top is edited and routed on release 1.2's database and timed with the new
quadrant's timing views. The quadrant's clock latency in those views is
compared with release 1.2's at every corner before the top is timed.

Masks and figures
~~~~~~~~~~~~~~~~~

``scripts/mask_layers.py`` compares each level's GDS with release 1.2's layer
by layer, by geometry, and lists the layers that differ. It fails if a layer
below Metal1 differs, or a grid layer (TopVia1 and TopMetal1 in the
quadrant, TopVia2 and TopMetal2 at the top). The top's list includes the
quadrant's changes, since its GDS holds the quadrant's.

=====================  ============================================================
Figure                 How it is counted
=====================  ============================================================
base layers            sign-off's ``[frozen]`` table from the base DEF: base layers,
                       pins, pin order, outline and the grid layers, with goals of 0
                       on added, removed, resized and moved cells
masks                  the mask list above
unchanged wiring       the wiring comparison, and the cell checks of the edit and
                       route stages
clock latency          the quadrant views' clock-tree tables against release 1.2's,
                       at most 5 ps of change
timing                 sign-off at each level, and the flat timing script
edge path, spread      the edge-path script of release 1.0's ECO at each level and
                       flat, against 3.4 ns and 520 ps (quadrant) and 4.0 ns and
                       600 ps (flat)
spares                 the used-spare list of each edit, with distances; the reach
                       of the free spares per cell at each level
scan                   the chain trace and shift simulation of release 1.2
=====================  ============================================================

Sign-off uses ``signoff/quadrant_metal_eco.toml`` and
``signoff/tdca_metal_eco.toml``, with the locked 100 MHz limits and the
updated rules at every corner.

ECO stages
~~~~~~~~~~

=============  ===================================================================
Stage          What it does
=============  ===================================================================
edit           finds the nets, takes the spares off their ties and rewires them;
               lists the changed nets and the used spares, and stops if any cell
               changed
route          removes the changed nets' wires and routes them again
func, shift,   times each mode on the updated parasitics at the slow and fast
bist           corners; a call for repair stops the flow
finish         placement check, the router's rule check, sign-off's antenna check,
               banned cells, no used spare input on a tie; the final database
views, GDS     as release 1.2
=============  ===================================================================

Stream fixes (release 1.4)
--------------------------

Release 1.4 mends four faults at the block's ports and sets ``REVISION`` to
0x14. Each of the faulty behaviours below broke a rule of the `interface
specification <interface.html>`__ on legal input.

=================================  ==========================================  ==========================================
Case                               Releases 1.0 to 1.3                         Release 1.4
=================================  ==========================================  ==========================================
START or CLEAR in the cycle after  refused, because the decoder took the BIST  taken; refused only if that BIST starts
a BIST header                      header as a running BIST
START 2 to 8 cycles after a STOP   refused, because the quadrant's settle      taken
of the same quadrant               time after the change counted as busy
status frame cut by a ``clk_fmt``  lost with its sticky flags once all four    sent again whole after the flush, each
reset                              words were in the FIFO                      flag reported once
READOUT whose last words are in    not flagged                                 flagged in status 0 bit 34
the FIFO at a ``clk_fmt`` reset
status word 0 ``REVISION``         0x13 (release 1.3), 0 before                0x14
=================================  ==========================================  ==========================================

The RTL, bench and model changes are patches in ``eco/stream_fixes/``,
applied after those of releases 1.2 and 1.3 to a copy in
``build/stream_fixes/src``, which the design files
``designs/quadrant_stream_fixes.json`` and ``designs/tdca_stream_fixes.json``
point at. The lanes of releases 1.0 to 1.3 stay in the tree, outside the
default build and CI.

Changed logic
~~~~~~~~~~~~~

Every change is in the top's own logic. The quadrant's RTL is release 1.3's.

Command decoder. START and CLEAR are refused in the cycle in which the BIST
controller takes a BIST, which it decides in the cycle after the header
(``u_bist_control.accept``, brought out as ``starting``). Before, the rules read
the registered BIST request itself, so a START or CLEAR in that cycle was
refused even when the BIST was refused.

Settle time. Each quadrant now has two seven-cycle hold-offs. One starts when
a CLEAR, READOUT or BIST is sent to the quadrant and makes it busy, as before.
The other starts when its acquisition level changes and holds back only
``quadrant_free``, which the rules that need the quadrant drained read
(CLEAR, the merge's SELECT, BIST), until the quadrant's drained and busy
outputs have come back through the interface registers. START does not read
drained, so a STOP no longer holds it off.

Delivery of readout words. The merge takes a word as delivered only once it
has moved on the readout stream. The ``clk_fmt`` side of the FIFO counts the
words that move, in Gray code (``u_readout_fifo.moved_gray``, 9 bits). The
count is reset by ``rst_core_n`` through a synchronizer of its own on
``clk_fmt`` (``u_reset_count``), not by ``rst_fmt_n``, so it keeps its value
over a ``clk_fmt`` reset. A flush that the ``clk_core`` side asks for sets it
to zero, and up to two words that the output register still holds then are
sent but not counted. The count crosses to ``clk_core`` through a two-stage
synchronizer and is read only once the flush handshake is over, by when it
has settled.

The merge counts the words that the FIFO takes, and marks where the status
frame in flight and the latest readout words end. When a flush ends, it
compares these with the moved count, which has settled by then. A status
frame that did not move whole
is queued again ahead of any READOUT that waits, and the eight sticky flags
that its word 0 cleared are set again from a copy. A READOUT with a word that
did not move, also one still in the merge's output register, is flagged as
cut. The written count then restarts from the moved count. Outside a flush
the merge also compares every cycle, which is safe because the count then
changes by one word at a time, and drops the mark of a frame or readout whose
words have all moved. At most one status frame is in flight: a second STATUS
waits until the first frame has moved, 16 to 17 ``clk_core`` cycles longer
than before with the stream free, so that its flags can be restored exactly.

A status frame starts only after a flush has ended, so that a frame that the
flush cut is queued again first. A READOUT may start during a flush, as in
the earlier releases, so that it meets a START as the order table gives,
unless a status frame that the flush may cut is in flight, which then goes
first.

A ``rst_fmt_n`` that asserts within the setup and hold window of the
``clk_fmt`` edge on which a word moves can leave the count either way, while
the receiver can take the word or not. For the last word of a status frame,
whether the frame is sent again is then free.

Testbench
~~~~~~~~~

The bench keeps its twelve runs, the most that sign-off allows, and the
workload and random runs are unchanged. The new tests run after the host's
own test in the same simulation, from a fresh reset of both clocks' sides:

=================  ==============================================================================
Run                Added test
=================  ==============================================================================
``readout``        START 1 to 30 cycles after a STOP, each quadrant and all; CLEAR 8 cycles after
                   a STOP refused and 9 cycles after taken
``core_reset``     START or CLEAR on the edge after a BIST that is refused for each of its reasons,
                   and after one that starts
``fmt_reset``      a status frame cut after 0 to 4 of its words, cut twice, cut with words of a
                   READOUT behind it and with a READOUT arriving during the flush; a READOUT
                   during a flush against a START on both sides of the q+3 boundary
``cuts``           a READOUT whose last 1 to 200 words wait in the FIFO at a ``clk_fmt`` reset,
                   and one whose words all moved
=================  ==============================================================================

``make stream-fixes-bench-old-rtl`` runs the four hosts on release 1.3's RTL
with the bench expecting release 1.3's ``REVISION``, and each fault's test
must fail with its own message.

Why a new top layout
~~~~~~~~~~~~~~~~~~~~

The changes add 96 registers and their logic at the top, where release 1.2's
spares hold one scan flop in every eighth group (12 in all), so a functional
ECO with spares can't build them. The top is laid out again from the patched
RTL on the updated kit, around release 1.3's quadrant, whose layout, GDS and
views are used as they are. The quadrant's masks are therefore kept, and only
the top's change.

The top's own flow runs from floorplan to routing with the updated kit's
settings, which the 110 MHz grade's file holds (drive-2 scan flops, the
banned cells barred, the tree drivers of the updated wires), and the updated
parasitics, at the 100 MHz constraints of release 1.0. Release 1.2's spare
stages then follow on the new base, so that the top keeps spare groups for a
later metal fix:

=============  ===================================================================
Stage          What it does
=============  ===================================================================
base           floorplan, grid, placement with the scan chains, clock tree and
               routing of ``flow/top/``; the pins, outline, channels and grid of
               release 1.0's top
spares         spare groups within 200 um of every site, at most 2% of the cell
               area, legalized and routed
func, shift,   times each mode on the updated parasitics at the slow and fast
bist           corners, and repairs only where a report calls for it
antenna        diodes where sign-off's antenna check finds a violation
finish         fill and the final database, GDS with release 1.3's quadrant, views
=============  ===================================================================

Sign-off uses ``signoff/quadrant_stream_fixes.toml``, which signs off release
1.3's quadrant again with the new bench, and ``signoff/tdca_stream_fixes.toml``,
with the locked 100 MHz limits and the updated rules at every corner.

Stream fixes of the 110 MHz grade (release 1.1.1)
-------------------------------------------------

Release 1.1.1 gives the 110 MHz grade the four mends of release 1.4, so that
the grade meets the `interface specification <interface.html>`__ at its ports
as release 1.4 does. The grade's top RTL becomes release 1.4's top RTL without
the ``REVISION`` field, which stays 0 in status word 0 [55:48]. The grade's
quadrant is the frozen one, so it has no late-hit bin and ``DEAD_TIME`` still
resets to 4. Nothing else changes.

The RTL and bench changes are the patches ``eco/grade_stream_fixes/rtl.patch``
and ``bench.patch``, applied to a copy of the frozen sources in
``build/grade_110/stream_fixes/src``, which ``designs/tdca_110_stream_fixes.json``
points at with ``clk_core`` at 9.09 ns. The changed logic is that of section
"Stream fixes (release 1.4)". The bench takes release 1.4's added tests into
the same four runs. It also takes two pieces of earlier benches, the task that
resets the core while it idles (release 1.2), which the new tests use, and the
start-up reset of release 1.3, without which 12 of sign-off's 24 gate-level
runs of the new top failed from random start states. Its ``high_lines`` run
reads the histograms of all four quadrants, not of one drawn at random, so
that a code that a converter's queue loses or repeats shows in whichever
quadrant it happens.

``make grade-stream-fixes-bench-old-rtl`` runs the four hosts on the grade's
frozen RTL at 9.09 ns and at 10 ns, and each fault's test must fail there with
its own message. ``grade-stream-fixes-bench-old-rtl-case`` shows that check
failing on the mended RTL, and ``grade-stream-fixes-flush-race-case`` runs
``fmt_reset`` on the grade's RTL with a READOUT that waits for a flush, which
must fail.

The grade's top has no spare cells, and the new logic adds 96 registers, so
the top is synthesized and laid out again. It runs the grade's own top flow
from floorplan to its antenna stage and views, with the grade's constraints,
settings and parasitics, around the grade's quadrant, whose layout, GDS and
views are used as they are. Sign-off uses ``signoff/quadrant_110.toml`` for the
quadrant, as in release 1.1, and ``signoff/tdca_110_stream_fixes.toml`` for the
new top, with the grade's locked limits. Its frozen check starts from release
1.1's top and keeps the outline, pins and pin order.
