Interface
=========

This page specifies what you see at the ports of ``tdca`` and of its quadrant
partition ``tdca_quadrant``, and what each register does. It is written so that
a testbench can be built from it alone. Times are in cycles of ``clk_core``
unless a clock is named. "Cycle N" is the clock period that begins at edge N,
and a value "registered in cycle N" is visible from cycle N+1.

Block ports
-----------

=====================  =====  =========  ======  ============================================
Port                   Dir    Width      Clock   Function
=====================  =====  =========  ======  ============================================
``clk_core``           in     1                  core clock, 100 MHz
``clk_fmt``            in     1                  formatter clock, 80 MHz, asynchronous
``rst_core_n``         in     1                  core reset, asserted low, asynchronous
``rst_fmt_n``          in     1                  formatter reset, asserted low, asynchronous
``pixel_edge``         in     256        none    macropixel edge lines
``tdc_edge``           out    64         none    converter start lines
``tdc_valid``          in     64         core    converter code strobes
``tdc_code``           in     896        core    converter codes, code c is ``tdc_code[14c+13:14c]``
``cmd_valid``          in     1          core    command stream
``cmd_data``           in     32         core    command stream word
``cmd_ready``          out    1          core    command stream ready
``readout_valid``      out    1          fmt     readout stream
``readout_data``       out    64         fmt     readout stream word
``readout_first``      out    1          fmt     readout stream: first word of a frame
``readout_ready``      in     1          fmt     readout stream ready
``intensity_in``       in     144        fmt     photon-counter intensity bus
``intensity_out``      out    144        fmt     the same bus, three ``clk_fmt`` cycles later
``scan_en``            in     1          both    scan shift enable, 0 in functional use
``scan_mode``          in     1          both    test mode, 0 in functional use
``scan_in``            in     8          both    scan chain inputs
``scan_out``           out    8          both    scan chain outputs
=====================  =====  =========  ======  ============================================

Pixel p of quadrant q is ``pixel_edge[64q+p]``. Converter c of quadrant q is
index 16q+c of ``tdc_edge``, ``tdc_valid`` and ``tdc_code``. In functional use
``scan_en`` and ``scan_mode`` are held at 0, and ``scan_out`` carries no
meaning.

Converter bank
--------------

The block assumes this of the converter (TDC) bank north of it:

* A converter captures the first rising edge on its ``tdc_edge`` line.
* It returns exactly one code for each captured edge, with ``tdc_valid`` high
  for one ``clk_core`` cycle. That cycle begins at most 3 ``clk_core`` edges
  after the captured edge.
* It captures again only from the second cycle after its ``tdc_valid`` cycle.
* A converter that sees no edge returns nothing.

A code is 14 bits, unsigned, in converter least significant bits (LSB).

Acquisition
-----------

Each quadrant shares its 16 converters among its 64 pixels.

A pixel *requests* a converter when its enable bit is set, acquisition is on in
its quadrant, it is not armed and its dead-time counter is zero. In every cycle
the arbiter grants up to two requesting pixels, in rotating order starting
from the priority pointer. The first grant needs at least one free converter
and the second needs two. The free converters are taken lowest index first,
and the first grant gets the lower one. In the cycle of a grant, the
converter's arm table entry is written with the pixel number, the converter
leaves the free set and the pixel becomes armed. The priority pointer then
moves to the pixel after the last one armed. It does not move in a cycle
without a grant, so no requesting pixel is passed over while converters are
scarce. Both pointers start at 0 after a ``clk_core`` reset.

The converter's gate enable rises one cycle after its arm table entry is
written: the entry takes the pixel number at the clock edge that ends the
grant's cycle, and the enable at the next edge, so that the enable is first
high in the second cycle after the grant and a select change has settled before
the gate can open. While it is high, the converter's ``tdc_edge`` follows
``pixel_edge`` of the armed pixel, with one restriction: the gate opens only
while the pixel line is low. A pixel line that is already high when the enable
rises reaches ``tdc_edge`` only after it has fallen, so the converter sees the
pixel's next rising edge and never a false edge at the moment of opening. While
the enable is low, ``tdc_edge`` is low, also when the pixel line is still high
at the moment the enable falls. To achieve this, the steered line is held low
for the first cycle in which the enable is low, so the gate closes before the
converter can be given to another pixel.

The code path of a converter has two register stages: the input register at
the quadrant boundary, then the converter's two-entry queue. Let V be
the cycle in which ``tdc_valid`` is high. The enable register sees the strobe
directly, so the enable is low from cycle V+1, a full cycle before the
converter may capture again. The input register holds the code in cycle V+1,
and at the end of that cycle the code is written into the queue together with
the converter's arm table entry and the converter returns to the free set if
its queue still has room. If the queue is full after the write, the
converter returns to the free set when the collector next takes an entry of
its queue.

Arm timeout and guard. The enable stays high for at most ``ARM_TIMEOUT``
cycles. If no code has been registered by then, the enable falls and the
converter enters its guard state for ``GUARD`` cycles. A code registered during
the guard is taken normally and ends the guard. At the end of the guard the
converter returns to the free set and its pixel is no longer armed, with no
hit. The release waits while the converter's ``tdc_valid`` input, its input
register or its queue holds a code.

Codes that are not expected. A code from a converter that is neither armed nor
in its guard state is dropped and counted in the quadrant's dropped-code
count. After a ``clk_core`` reset every converter starts in its guard state
with no pixel, for 5 cycles. A code that arrives in that guard is dropped and
counted, because the pixel it belonged to was lost in the reset. A code whose
strobe comes while the quadrant is still held in reset is lost without a
count. A code is never counted as a hit of another pixel.

Collection. In each cycle the collector takes up to ``HIT_LANES`` queued codes
(two in this design), in rotating order over the converters, starting after the converter last taken, never two whose pixels are in the same
bank (bank = pixel bits [1:0]). Each code taken is a *hit*. In the cycle of
collection the pixel stops being armed and its dead-time counter is loaded
with ``DEAD_TIME``. The counter counts down by one in each later cycle. The
pixel can request again in the first cycle in which it is unarmed and its
counter is zero, so with ``DEAD_TIME`` = 0 that is the cycle after collection.

Dead time (release 1.3). A pixel collected in cycle t can be granted again
from cycle t + ``DEAD_TIME`` + 1. From release 1.3 ``DEAD_TIME`` resets to 6,
where releases 1.0 to 1.2 reset it to 4, so a pixel waits two cycles longer until
you write the register. A written value behaves as in the earlier releases.

===============================================  =========================
``DEAD_TIME``                                    Earliest grant
===============================================  =========================
not written since reset, release 1.3 and later   cycle t + 7
not written since reset, releases 1.0 to 1.2     cycle t + 5
4 written, every release                         cycle t + 5
6 written, every release                         cycle t + 7
===============================================  =========================

Histogram. For a hit of pixel p with code c:

* corrected = c - ``OFFSET[p]``, as a signed value
* relative = corrected - ``WINDOW_START``
* the hit is dropped if relative < 0, which includes every negative corrected code
* bin = relative >> ``BIN_SHIFT``
* if bin > 127, the hit is dropped, or counted as bin 127 when
  ``CONTROL.LATE_BIN`` is 1 (release 1.2)
* count[p][bin] is incremented, saturating at 65535.

Late hits (release 1.2). With ``CONTROL.LATE_BIN`` at 1, a hit with
relative >= 0 and bin > 127 increments count[p][127] instead of being dropped,
saturating at 65535 as every count does. A hit with relative < 0 is dropped
whatever the bit. With the bit at 0 the quadrant behaves exactly as release
1.0. A write of ``CONTROL`` during acquisition takes effect on the hits
processed after it, and its order against hits in flight is free. Releases 1.0
and 1.1 ignore the bit.

Hits that land on one word in consecutive cycles are each counted. No hit is
lost, whatever the order in which hits reach a bank.

Each quadrant sustains two hits per cycle while its hits spread over its four
banks.

Stopping. After STOP no new grant is made. Converters that are armed finish
by code or by timeout and guard. A quadrant is *drained* when acquisition is
stopped, no converter is armed or in guard, every queue and input register is
empty, and no hit is still on its way into a bank.

Command stream
--------------

A word moves on a rising edge of ``clk_core`` where ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` is low while the ``clk_core`` logic
is in reset, and high in every cycle after the reset is released, so the
block never stalls the stream. Words are grouped into packets. A packet is a
header word followed by LENGTH payload words.

=========  =========  ===========================================================
Bits       Field      Meaning
=========  =========  ===========================================================
[31:28]    OPCODE     operation, table below
[27]       ALL        1: every quadrant; 0: the quadrant in QUADRANT
[26:25]    QUADRANT   target quadrant when ALL is 0
[24]       reserved   ignored
[23:16]    LENGTH     number of payload words that follow, 0 to 255
[15:8]     reserved   ignored
[7:0]      ADDRESS    first register, for WRITE
=========  =========  ===========================================================

=======  ==========  =========================================================
OPCODE   Name        Action
=======  ==========  =========================================================
0x1      WRITE       payload word i is written to register ADDRESS + i of each target quadrant
0x2      START       acquisition on in each target quadrant
0x3      STOP        acquisition off in each target quadrant
0x4      CLEAR       every count of each target quadrant is set to zero
0x5      READOUT     the counts of each target quadrant are sent on the readout stream
0x6      BIST        memory self-test of all 18 memories (the target is ignored)
0x7      STATUS      a status frame is sent on the readout stream (the target is ignored)
other    none        ignored, and flagged in the next status frame
=======  ==========  =========================================================

The payload words of every opcode but WRITE are taken from the stream and
ignored. Every operation acts on its header. For a header that moves on edge H,
a START's first grant can come in cycle H+2, a STOP's last grant comes in cycle
H+1, a quadrant with nothing armed is drained again by cycle H+12, and a CLEAR
keeps its quadrants busy up to cycle H+1,028. After a STOP on edge H of a
quadrant with nothing armed, a CLEAR of it whose header moves on edge H+9 or
later is taken, and one before is refused. A register address above 0x47 is ignored. An address that passes
0xFF wraps to 0x00. A packet that a reset cuts short is lost, and the first
word after the reset is a header.

Refusals. An operation that cannot run is refused: nothing else happens, and
the refusal is flagged in the next status frame. The table gives the rules for
each target quadrant. A refusal of one quadrant does not stop the others.

=========  ===========================================================================
Opcode     Refused when
=========  ===========================================================================
START      the quadrant is clearing, reading out or under BIST
CLEAR      the quadrant is not drained, or is already clearing, reading out or under BIST
READOUT    a readout is already running, or a target quadrant is not drained or is busy
BIST       a quadrant is not drained or is busy, a readout is running, or the readout FIFO is not empty
=========  ===========================================================================

A READOUT that names several quadrants reads those that are drained and
flags the others. A READOUT is running from its header until its last target
has been read or refused, also when every target is refused. Targets that a ``clk_fmt`` reset keeps it from reaching are
not read, and are flagged only if they are not drained.
The FIFO counts as empty on the ``clk_core`` side only once the news of its
last word has crossed the synchronizers, so a BIST that arrives within 7
``clk_core`` cycles after the last readout word moved can be refused. WRITE is never refused; a write during acquisition takes
effect on hits that are processed after it, and the order against hits in
flight is free.

Quadrant registers
------------------

Each quadrant has its own copy. Registers can be written only. Reset values
apply after a ``clk_core`` reset.

=============  ============  =======  ======  ===========================================
Address        Name          Bits     Reset   Function
=============  ============  =======  ======  ===========================================
0x00 to 0x3F   OFFSET[p]     [11:0]   0       unsigned offset subtracted from pixel p's codes
0x40           ENABLE_LO     [31:0]   0       enable bits of pixels 0 to 31
0x41           ENABLE_HI     [31:0]   0       enable bits of pixels 32 to 63
0x42           ARM_TIMEOUT   [9:0]    64      cycles that the gate enable stays high at most; 0 acts as 1
0x43           GUARD         [3:0]    5       guard cycles after a timeout; values below 5 act as 5
0x44           DEAD_TIME     [7:0]    6       cycles a pixel waits after a hit. The reset value is 6 from release 1.3 and 4 in releases 1.0 to 1.2
0x45           WINDOW_START  [13:0]   0       code at the start of bin 0
0x46           BIN_SHIFT     [2:0]    0       a bin is 2^BIN_SHIFT code LSB wide
0x47           CONTROL       [0]      0       1: clear-on-read
0x47           CONTROL       [1]      0       ``LATE_BIN``, release 1.2. 1: a hit with relative >= 0 and bin > 127 counts in bin 127
=============  ============  =======  ======  ===========================================

Bits above those listed are ignored.

Readout stream
--------------

A word moves on a rising edge of ``clk_fmt`` where ``readout_valid`` and
``readout_ready`` are both high. Once ``readout_valid`` is high, it and
``readout_data`` hold until the word moves. The stream can move one word in
every ``clk_fmt`` cycle. ``readout_valid`` is low while the ``clk_fmt`` side
of the FIFO is in reset. The stream carries frames. The first word of a frame
is a header, whose bits [63:60] give its type. ``readout_first`` is high with
the header and low with every other word. It is timed like ``readout_data``
and holds with it.

A frame is complete unless a reset cuts it short (see Resets). The words that
follow a cut start with a new frame, whose header comes with ``readout_first``
high, so a receiver that sees ``readout_first`` before the end of the frame it
is taking must discard that frame.

Histogram frame. A READOUT sends, for each target quadrant that is drained, in
quadrant order 0 to 3, one frame for each of its 64 pixels. Pixels come in the
order in which the banks are read: 0, 4, 8 to 60, then 1, 5 to 61, then 2, 6
to 62, then 3, 7 to 63.

=========  =======  ================================================
Word       Bits     Content
=========  =======  ================================================
header     [63:60]  0x1
header     [59:58]  quadrant
header     [57:52]  pixel
header     [51:0]   0
data k     [15:0]   count of bin 4k (k = 0 to 31)
data k     [31:16]  count of bin 4k+1
data k     [47:32]  count of bin 4k+2
data k     [63:48]  count of bin 4k+3
=========  =======  ================================================

A histogram frame is 33 words, and a readout of one quadrant is 2,112 words.
With clear-on-read set in a quadrant, each of its counts is zero once it has
been read.

Status frame. STATUS sends a header and three data words. If a readout is
running, the status frame follows its last frame, and a STATUS whose header
comes before a READOUT's is answered before that READOUT's frames, also when
a ``clk_fmt`` reset makes it send its frame again. A status frame is not
started before the one ahead of it has moved on the stream, so a STATUS that
follows another waits for that frame.

=========  ============  ===========================================================
Word       Bits          Content
=========  ============  ===========================================================
header     [63:60]       0x2
header     [59:0]        0
status 0   [8q+0]        quadrant q: acquisition on
status 0   [8q+1]        quadrant q: drained, and not clearing, reading out or under BIST
status 0   [8q+2]        quadrant q: a START, CLEAR or READOUT that named quadrant q was refused for it, or a BIST was refused while quadrant q was not drained or was busy
status 0   [8q+7:8q+3]   0
status 0   [32]          an unknown opcode was received
status 0   [33]          a READOUT was refused because a readout was running
status 0   [34]          a readout was cut short by a ``clk_fmt`` reset
status 0   [35]          a BIST was refused
status 0   [36]          BIST is running
status 0   [37]          BIST has finished, and status 1 holds its result
status 0   [47:38]       0
status 0   [55:48]       ``REVISION``, the release's major and minor number in one nibble each: 0x14 in release 1.4, 0x13 in release 1.3. Releases 1.0 to 1.2 and the 110 MHz grade (1.1 and 1.1.1) read 0
status 0   [63:56]       0
status 1   [4q+b]        BIST failed on bank b of quadrant q
status 1   [16]          BIST failed on readout FIFO memory 0 (``readout_data[31:0]``)
status 1   [17]          BIST failed on readout FIFO memory 1 (``readout_data[63:32]``)
status 1   [63:18]       0
status 2   [16q+15:16q]  dropped codes of quadrant q since reset, saturating at 65535
=========  ============  ===========================================================

Every bit of the status frame other than ``REVISION`` has the same meaning in
all releases. The flags in bits [8q+2] and [35:32] are sticky. Each is set by
its event and cleared when the status frame that reports it is written into
the readout FIFO. An event in the same cycle as that write is kept for the
next frame. If a ``clk_fmt`` reset keeps that frame from moving whole, the
frame is sent again and the flags that it cleared are set again, so each event
is reported by exactly one frame that moves whole, but for a reset on the edge
that Resets leaves free. A READOUT refused because a
readout is running sets bit 33 alone.

BIST
----

BIST tests every word of all 18 memories with the March C- algorithm: the 16
histogram memories from both ports, and each readout FIFO memory from its
write port on ``clk_core`` and its read port on ``clk_fmt``. BIST leaves every
word at zero, so after it every count reads zero and the FIFO is empty. It
ends within 21,000 ``clk_core`` cycles of its header. While it runs, the quadrants are
busy. The result stays valid until the next BIST starts or a ``clk_core``
reset. A STATUS during BIST is answered once the readout FIFO memories have
been tested, with bit 36 set.

A ``clk_fmt`` reset during BIST fails the two FIFO memories (status 1 bits 16
and 17), and BIST still finishes and reports. A ``clk_core`` reset during BIST
ends it with no result. The ``clk_fmt`` engine of FIFO port B then finishes
its pass, which takes up to about 2,600 ``clk_fmt`` cycles, and the FIFO takes
and sends no word until it has. A STATUS in that time waits for it.

Intensity bus
-------------

``intensity_out`` equals ``intensity_in`` delayed by exactly three ``clk_fmt``
cycles. A ``clk_fmt`` reset sets the three stages to zero. A ``clk_core``
reset has no effect on them.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. In scan mode the synchronized resets are held
inactive.

``rst_core_n`` alone resets the quadrants (every register, the configuration
registers to their reset values), the command decoder, the readout merge, the
``clk_core`` side of the readout FIFO and the ``clk_core`` side of BIST. The
count memories keep their contents, except that a word being written as the
reset asserts can be corrupted, and a hit that was on its way into a bank is
lost, so clear the counts before the next acquisition. Codes that the
converters still owe are dropped (see Acquisition). ``cmd_ready`` is low until
the reset has been released, and rises on the third ``clk_core`` edge after
``rst_core_n`` is released. Every quadrant is drained again by the 13th cycle
after the release. The ``clk_fmt`` side of the FIFO empties itself
on ``clk_fmt`` edges once it has seen the reset, within three ``clk_fmt``
cycles. The words in the FIFO are then lost, except for up to two that have
already reached its output register. These are still sent, and
``readout_valid`` never falls before its word has moved. Up to five words of
the cut frame can therefore follow the assertion of ``rst_core_n``.

``rst_fmt_n`` alone resets the ``clk_fmt`` side: the FIFO read side, the output
register, the intensity stages and the ``clk_fmt`` BIST engine. The
``clk_core`` side of the FIFO empties itself on ``clk_core`` edges. A readout
in progress is cut short: the words in the FIFO are lost, the quadrant being
read stops, and the READOUT's remaining words are not sent. Words that the
quadrant had read before it stopped are lost, and with clear-on-read they are
zero. Every word that it had not read, and every word of the targets that were
not reached, keeps its count, so a later READOUT returns it. The next status
frame flags the cut (status 0 bit 34) whenever the reset keeps any word of a
READOUT from moving, also once the merge has put all of its words into the
FIFO. Whether the reset sets bit 34 for a READOUT that has no word to send is
free. A status frame that had not moved whole when the reset came is sent
again from its header once both sides have emptied, with the flags that it
carried, and a frame that had moved whole is not sent again. Where the reset
asserts within the setup and hold window of the edge on which the frame's
last word moves, whether it is sent again is free. Acquisition and
configuration are not affected.

Each side of the readout FIFO is reset only by the reset of its own clock, and
empties itself on its own clock when it sees that the other side was reset.
Only its count of the words that moved on the stream, on the ``clk_fmt``
side, is reset by ``rst_core_n`` and kept over a ``clk_fmt`` reset.
Neither side writes or reads again until both have emptied, which takes about
ten cycles of the slower clock after the later release. A STATUS or READOUT
whose words find the FIFO emptying wait for it, so no word is lost to a reset
that was over before the command.

Order where requests meet
-------------------------

===============================================  ==================================================================
Case                                             Outcome
===============================================  ==================================================================
two grants in one cycle                          the first in rotating order gets the lower-numbered free converter
grant and release of one converter in a cycle    cannot happen: a converter is granted only while free
two hits on one word in consecutive cycles       both are counted (forwarding)
two hits for one bank in one cycle               cannot happen: the collector never takes two for one bank
hit and clear of one quadrant                    cannot happen: CLEAR needs the quadrant drained
code from a converter that is free               dropped and counted
code during an arm's guard                       taken as a normal hit
command while a quadrant is not drained          refused and flagged (table above)
BIST while busy                                  refused and flagged
STATUS during a readout                          sent after the readout
START 1 to q+3 cycles after READOUT of q         the START is taken, that quadrant's READOUT refused and flagged
START q+4 cycles or more after READOUT of q      the readout runs, and the START is refused and flagged
WRITE during acquisition                         applies from some hit on; the order against hits in flight is free
readout and a ``clk_fmt`` reset                  readout cut short and flagged, unread counts kept
BIST and a reset of either clock                 as in BIST above
===============================================  ==================================================================

A spacing of n cycles means that the START header is taken n ``clk_core``
edges after the READOUT header, with the merge idle and no status frame
waiting. The merge visits the quadrants in order, one cycle each, so the
boundary moves by one cycle from one quadrant to the next. Behind a running
readout or a waiting status frame the merge reaches the quadrant later, and a
START that comes first is again taken while that quadrant's READOUT is
refused. A READOUT of several quadrants reaches each target only after it has
read the targets before it.

Quadrant partition
------------------

``tdca_quadrant`` (parameter ``HIT_LANES``, default 2) runs on ``clk_core``
alone. Its ``rst_core_n`` is already synchronized by the top.

======================  =====  =====  ==========================================================
Port                    Dir    Width  Function
======================  =====  =====  ==========================================================
``clk_core``            in     1      clock
``rst_core_n``          in     1      reset, asserted low, released synchronously by the top
``quadrant_id``         in     2      this quadrant's number, tied at the top
``pixel_edge``          in     64     pixel lines
``tdc_edge``            out    16     converter start lines
``tdc_valid``           in     16     code strobes
``tdc_code``            in     224    codes, converter c at [14c+13:14c]
``cfg_valid``           in     1      register write
``cfg_all``             in     1      write to every quadrant
``cfg_quadrant``        in     2      target quadrant when ``cfg_all`` is 0
``cfg_addr``            in     8      register address
``cfg_data``            in     32     register data
``ctl_acquire``         in     1      acquisition on (level)
``ctl_clear``           in     1      start a clear (one-cycle pulse)
``ctl_readout``         in     1      start a readout (one-cycle pulse)
``ctl_abort``           in     1      end a running readout (one-cycle pulse)
``ctl_drained``         out    1      drained, and not clearing, reading out or under BIST
``ctl_busy``            out    1      clearing, reading out or under BIST
``ctl_rejected``        out    1      one-cycle pulse: a clear, readout or BIST start was ignored
``ctl_dropped``         out    16     dropped codes since reset, saturating
``hist_valid``          out    1      readout word valid
``hist_ready``          in     1      readout word taken
``hist_data``           out    32     readout word
``hist_last``           out    1      last word of the readout
``bist_start``          in     1      start BIST (one-cycle pulse)
``bist_done``           out    1      BIST finished; high until the next start
``bist_fail``           out    4      failing banks, valid while ``bist_done`` is high
``scan_en``             in     1      scan shift enable
``scan_mode``           in     1      test mode
``scan_in``             in     8      scan chain inputs
``scan_out``            out    8      scan chain outputs
======================  =====  =====  ==========================================================

A register write applies when ``cfg_valid`` is high and either ``cfg_all`` is
high or ``cfg_quadrant`` equals ``quadrant_id``. ``ctl_clear``,
``ctl_readout`` and ``bist_start`` are taken only while ``ctl_drained`` is
high; otherwise the quadrant pulses ``ctl_rejected`` and does nothing else.
While ``ctl_busy`` is high the quadrant makes no grant, even with
``ctl_acquire`` high.

``ctl_abort`` in cycle A ends a running readout. ``hist_valid`` is low from
cycle A+1, the words that the quadrant has read from its banks and not sent
are dropped, and no further word is read. With clear-on-read, the words read
up to cycle A are zero. The quadrant is drained again by cycle A+4.
``ctl_abort`` outside a readout does nothing.

A readout sends 4,096 words: bank 0 words 0 to 1,023, then banks 1, 2 and 3.
Word w of bank b holds pixel {w[9:6], b}: bits [15:0] are bin 2·w[5:0] and
bits [31:16] bin 2·w[5:0]+1. ``hist_last`` is high with the 4,096th word. A
word moves on a ``clk_core`` edge where ``hist_valid`` and ``hist_ready`` are
both high, and ``hist_valid`` and ``hist_data`` hold until it moves. From the first word to
the last, ``hist_valid`` is low in a cycle only if ``hist_ready`` was low in
the cycle before, so the quadrant sends one word a cycle while its stream is
not stalled, also right after a stall.

A clear writes zero to every word of the four banks and takes 1,024 cycles.
