"""Reference model of tdca"""

from dataclasses import dataclass, field

PIXELS = 64
QUADRANTS = 4
BINS = 128
COUNT_MAX = 65535
FRAME_WORDS = 33
STATUS_WORDS = 4
BANK_WORDS = 1024

OP_WRITE = 0x1
OP_START = 0x2
OP_STOP = 0x3
OP_CLEAR = 0x4
OP_READOUT = 0x5
OP_BIST = 0x6
OP_STATUS = 0x7

REG_ENABLE_LO = 0x40
REG_ENABLE_HI = 0x41
REG_ARM_TIMEOUT = 0x42
REG_GUARD = 0x43
REG_DEAD_TIME = 0x44
REG_WINDOW_START = 0x45
REG_BIN_SHIFT = 0x46
REG_CONTROL = 0x47
REG_LAST = REG_CONTROL


# Configuration

@dataclass
class QuadrantConfig:
    offset: list = field(default_factory=lambda: [0] * PIXELS)
    enable: int = 0
    arm_timeout: int = 64
    guard: int = 5
    dead_time: int = 4
    window_start: int = 0
    bin_shift: int = 0
    clear_on_read: bool = False

    def write(self, address, data):
        """Apply one register write, keeping only the register's bits."""
        data &= 0xFFFFFFFF
        if address < PIXELS:
            self.offset[address] = data & 0xFFF
        elif address == REG_ENABLE_LO:
            self.enable = (self.enable & ~0xFFFFFFFF) | data
        elif address == REG_ENABLE_HI:
            self.enable = (self.enable & 0xFFFFFFFF) | (data << 32)
        elif address == REG_ARM_TIMEOUT:
            self.arm_timeout = data & 0x3FF
        elif address == REG_GUARD:
            self.guard = data & 0xF
        elif address == REG_DEAD_TIME:
            self.dead_time = data & 0xFF
        elif address == REG_WINDOW_START:
            self.window_start = data & 0x3FFF
        elif address == REG_BIN_SHIFT:
            self.bin_shift = data & 0x7
        elif address == REG_CONTROL:
            self.clear_on_read = bool(data & 1)

    def write_packet(self, address, payload):
        """Payload word i goes to ADDRESS + i, wrapping past 0xFF."""
        for index, data in enumerate(payload):
            self.write((address + index) & 0xFF, data)

    @property
    def effective_timeout(self):
        return max(self.arm_timeout, 1)

    @property
    def effective_guard(self):
        return max(self.guard, 5)

    def enabled(self, pixel):
        return bool((self.enable >> pixel) & 1)

    def registers(self):
        """Register values 0x00 to 0x47, as a bench writes them in one packet."""
        values = list(self.offset)
        values.append(self.enable & 0xFFFFFFFF)
        values.append(self.enable >> 32)
        values += [self.arm_timeout, self.guard, self.dead_time, self.window_start,
                   self.bin_shift, int(self.clear_on_read)]
        return values


# Hit arithmetic

def bin_of(code, offset, window_start, bin_shift):
    """Bin of a code, or None when the hit is dropped."""
    relative = (code & 0x3FFF) - (offset & 0xFFF) - window_start
    if relative < 0:
        return None
    index = relative >> bin_shift
    if index >= BINS:
        return None
    return index


class Histograms:
    """Counts of one quadrant, saturating at 65535."""

    def __init__(self):
        self.count = [[0] * BINS for _ in range(PIXELS)]

    def hit(self, config, pixel, code):
        index = bin_of(code, config.offset[pixel], config.window_start, config.bin_shift)
        if index is None:
            return False
        if self.count[pixel][index] < COUNT_MAX:
            self.count[pixel][index] += 1
        return True

    def clear(self):
        for row in self.count:
            row[:] = [0] * BINS

    def cut_readout(self, clear_on_read, words_read):
        """Stop a readout after the quadrant read words_read bank words.

        The words it read are lost, and zero with clear-on-read. Every word
        that it had not read keeps its count for a later READOUT.
        """
        if not clear_on_read:
            return
        for index in range(words_read):
            pixel, first_bin = bank_word_place(index)
            self.count[pixel][first_bin] = 0
            self.count[pixel][first_bin + 1] = 0


def bank_word_place(index):
    """Pixel and first bin of the index-th bank word that a readout reads."""
    bank, word = divmod(index, BANK_WORDS)
    return 4 * (word >> 6) + bank, 2 * (word & 63)


# Stream formats

def header(opcode, all_quadrants=False, quadrant=0, length=0, address=0):
    return ((opcode & 0xF) << 28 | int(all_quadrants) << 27 | (quadrant & 3) << 25
            | (length & 0xFF) << 16 | (address & 0xFF))


def readout_order():
    """Pixels in the order the banks are read."""
    return [4 * word + bank for bank in range(4) for word in range(16)]


def histogram_frames(quadrant, histograms):
    """The 2,112 readout words of one quadrant."""
    words = []
    for pixel in readout_order():
        words.append(0x1 << 60 | quadrant << 58 | pixel << 52)
        counts = histograms.count[pixel]
        for k in range(32):
            word = 0
            for lane in range(4):
                word |= counts[4 * k + lane] << (16 * lane)
            words.append(word)
    return words


def frame_length(header):
    return FRAME_WORDS if header >> 60 == 0x1 else STATUS_WORDS


def first_marks(words):
    """readout_first of each word of whole frames: high with every header."""
    marks = []
    while len(marks) < len(words):
        length = frame_length(words[len(marks)])
        marks += [True] + [False] * (length - 1)
    return marks


def complete_frames(stream):
    """The whole frames of a stream of (readout_first, word) pairs.

    A receiver starts a frame only on readout_first, and drops a frame that
    the next readout_first cuts short, as a reset can.
    """
    frames = []
    current = None
    for first, word in stream:
        if first:
            current = [word]
        elif current is not None:
            current.append(word)
        if current is not None and len(current) == frame_length(current[0]):
            frames.append(current)
            current = None
    return frames


def owed_code_counted(strobe_cycle, release_cycle):
    """Whether a code owed across a clk_core reset counts as dropped.

    release_cycle is the first cycle out of reset, two clk_core edges after
    the reset input rises. The code is never a hit. Its strobe counts in the
    dropped-code count from the release on, and is lost before it.
    """
    return strobe_cycle >= release_cycle


@dataclass
class Status:
    acquiring: list = field(default_factory=lambda: [False] * QUADRANTS)
    drained: list = field(default_factory=lambda: [True] * QUADRANTS)
    refused: list = field(default_factory=lambda: [False] * QUADRANTS)
    unknown_opcode: bool = False
    readout_overlap: bool = False
    readout_cut: bool = False
    bist_refused: bool = False
    bist_running: bool = False
    bist_done: bool = False
    bist_fail_banks: int = 0
    bist_fail_fifo: int = 0
    dropped: list = field(default_factory=lambda: [0] * QUADRANTS)

    def frame(self):
        word0 = 0
        for q in range(QUADRANTS):
            word0 |= (int(self.acquiring[q]) | int(self.drained[q]) << 1
                      | int(self.refused[q]) << 2) << (8 * q)
        flags = [self.unknown_opcode, self.readout_overlap, self.readout_cut,
                 self.bist_refused, self.bist_running, self.bist_done]
        for index, flag in enumerate(flags):
            word0 |= int(flag) << (32 + index)
        word1 = (self.bist_fail_banks & 0xFFFF) | (self.bist_fail_fifo & 3) << 16
        word2 = 0
        for q in range(QUADRANTS):
            word2 |= min(self.dropped[q], COUNT_MAX) << (16 * q)
        return [0x2 << 60, word0, word1, word2]


# Arbiter: two grants per cycle in rotating order, converters scarce

class Arbiter:
    """Stepped model of one quadrant's arbiter and free set.

    With pointer_past_unpaired set, the pointer moves past both requests
    that won arbitration even when only one converter was free, which is
    the fault that starves every other pixel.
    """

    def __init__(self, converters=16, pointer_past_unpaired=False):
        self.pointer = 0
        self.free = [True] * converters
        self.armed = [False] * PIXELS
        self.owner = [None] * converters
        self.pointer_past_unpaired = pointer_past_unpaired

    def step(self, requests):
        """One cycle: requests is a set of pixels; returns [(pixel, converter)]."""
        order = [(self.pointer + k) % PIXELS for k in range(PIXELS)]
        winners = [p for p in order if p in requests and not self.armed[p]][:2]
        free = [c for c, is_free in enumerate(self.free) if is_free][:2]
        grants = list(zip(winners, free))
        for pixel, converter in grants:
            self.free[converter] = False
            self.owner[converter] = pixel
            self.armed[pixel] = True
        if self.pointer_past_unpaired and winners and free:
            self.pointer = (winners[-1] + 1) % PIXELS
        elif grants:
            self.pointer = (grants[-1][0] + 1) % PIXELS
        return grants

    def release(self, converter):
        pixel = self.owner[converter]
        self.free[converter] = True
        self.owner[converter] = None
        if pixel is not None:
            self.armed[pixel] = False


def run_scarce(cycles, release_every=1, converters=16, pointer_past_unpaired=False):
    """All 64 pixels request; one converter is returned every release_every cycles.

    Returns the number of armings of each pixel.
    """
    arbiter = Arbiter(converters, pointer_past_unpaired)
    armings = [0] * PIXELS
    queue = []
    for cycle in range(cycles):
        if queue and cycle % release_every == 0:
            arbiter.release(queue.pop(0))
        requests = {p for p in range(PIXELS) if not arbiter.armed[p]}
        for pixel, converter in arbiter.step(requests):
            armings[pixel] += 1
            queue.append(converter)
    return armings
