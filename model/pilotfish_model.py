# ============================================================================
# pilotfish_model.py   reference model of the splitter at its ports
# ============================================================================

from dataclasses import dataclass
from fractions import Fraction
from math import floor, ceil, log2

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

N = (1 << 24) - 1
M32 = 0xFFFFFFFF
ID_VALUE = 0x50534C31
LANES = 4
SLOT_PIXELS = 2048
LINE_PIXELS = 16384
FRAME_LINES = 4095

# Largest read lead of a panel (pixel FIFO of 48 entries, the top of its range)
FIFO_PIXELS_MAX = 48

# Smallest phase, in core cycles
PHASE_MIN = 16

# Range of the trim, a 24-bit signed number
TRIM_MIN = -(1 << 23)
TRIM_MAX = (1 << 23) - 1

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

FLAG_MAPPED = 1
FLAG_RW = 2
FLAG_CORE = 4
FLAG_APPLY = 8

GLOBAL_REGS = {
    0x000: ("ID", 0, ID_VALUE, FLAG_MAPPED),
    0x004: ("APPLY", 0x1, 0, FLAG_MAPPED | FLAG_RW | FLAG_APPLY),
    0x008: ("STATUS", 0, 0x1, FLAG_MAPPED | FLAG_CORE),
    0x00C: ("BIST", 0, 0, FLAG_MAPPED | FLAG_CORE),
}

PANEL_REGS = {
    0x00: ("CONTROL", 0x00000001),
    0x04: ("CROP_X", 0x00003FFF),
    0x08: ("CROP_Y", 0x00000FFF),
    0x0C: ("CROP_SIZE", 0x0FFF0FFF),
    0x10: ("H_TIMING", 0x3FFF3FFF),
    0x14: ("H_SYNC", 0x3FFF3FFF),
    0x18: ("V_TIMING", 0x0FFF0FFF),
    0x1C: ("V_SYNC", 0x0FFF0FFF),
    0x20: ("LOCK", 0xFFFF0001),
    0x24: ("RATE", 0x00FFFFFF),
    0x28: ("TRIM", 0x00FF0F0F),
}

PANEL_STATUS_REGS = {
    0x30: "FREQ_WORD",
    0x34: "PHASE_ERROR",
    0x38: "ERRORS",
    0x3C: "LOCK_STATUS",
}


def panel_base(p):
    return 0x100 + 0x40 * p


@dataclass
class Register:
    address: int
    name: str
    flags: int
    reset: int
    write_mask: int


def register_map():
    """One entry for every word address of the 4 KB window."""
    table = []
    for index in range(1024):
        address = index * 4
        entry = Register(address, "", 0, 0, 0)
        if address in GLOBAL_REGS:
            name, mask, reset, flags = GLOBAL_REGS[address]
            entry = Register(address, name, flags, reset, mask)
        for p in range(3):
            offset = address - panel_base(p)
            if offset in PANEL_REGS:
                name, mask = PANEL_REGS[offset]
                entry = Register(address, f"P{p}_{name}", FLAG_MAPPED | FLAG_RW, 0, mask)
            if offset in PANEL_STATUS_REGS:
                name = PANEL_STATUS_REGS[offset]
                entry = Register(address, f"P{p}_{name}", FLAG_MAPPED | FLAG_CORE, 0, 0)
        table.append(entry)
    return table


def ahb_response(address, size, trans, select, write):
    """Response of one transfer as (kind, cycles, acts), cycles counting its data phase."""
    if not select or trans in (0, 1):
        return ("OKAY", 1, False)
    entry = register_map()[(address >> 2) & 0x3FF]
    if size != 2 or address & 3 or not entry.flags & FLAG_MAPPED:
        return ("ERROR", 2, False)
    return ("OKAY", 1 if write else 2, True)


class RegisterFile:
    """HCLK-side register file as the port sees it."""

    def __init__(self):
        self.map = register_map()
        self.values = {r.address: r.reset for r in self.map if r.flags & FLAG_MAPPED}

    def reset(self):
        for r in self.map:
            if r.flags & FLAG_RW:
                self.values[r.address] = 0

    def write(self, address, data, size=2, trans=2, select=True):
        kind, _, acts = ahb_response(address, size, trans, select, write=True)
        if acts:
            entry = self.map[address >> 2]
            if entry.flags & FLAG_RW and not entry.flags & FLAG_APPLY:
                self.values[address] = data & entry.write_mask
        return kind

    def read(self, address, size=2, trans=2, select=True):
        kind, _, acts = ahb_response(address, size, trans, select, write=False)
        if not acts:
            return kind, 0
        return kind, self.values[address]


# ----------------------------------------------------------------------------
# Panel configuration
# ----------------------------------------------------------------------------

@dataclass
class PanelConfig:
    enable: int = 0
    crop_x: int = 0
    crop_y: int = 0
    crop_width: int = 1
    crop_height: int = 1
    h_total: int = 1
    h_active_start: int = 0
    h_sync_start: int = 0
    h_sync_end: int = 0
    v_total: int = 1
    v_active_start: int = 0
    v_sync_start: int = 0
    v_sync_end: int = 0
    line_offset: int = 0
    phase: int = 0
    rate_m: int = N
    kp_shift: int = 10
    ki_shift: int = 6
    catch_up: int = 4

    def words(self):
        """CONTROL to TRIM, in address order."""
        return [
            self.enable & 1,
            self.crop_x & 0x3FFF,
            self.crop_y & 0xFFF,
            (self.crop_width & 0xFFF) | (self.crop_height & 0xFFF) << 16,
            (self.h_total & 0x3FFF) | (self.h_active_start & 0x3FFF) << 16,
            (self.h_sync_start & 0x3FFF) | (self.h_sync_end & 0x3FFF) << 16,
            (self.v_total & 0xFFF) | (self.v_active_start & 0xFFF) << 16,
            (self.v_sync_start & 0xFFF) | (self.v_sync_end & 0xFFF) << 16,
            (self.line_offset & 1) | (self.phase & 0xFFFF) << 16,
            self.rate_m & 0xFFFFFF,
            (self.kp_shift & 0xF) | (self.ki_shift & 0xF) << 8 | (self.catch_up & 0xFF) << 16,
        ]

    def pixel_period(self):
        return Fraction(N, self.rate_m)

    def line_cycles(self):
        return self.h_total * self.pixel_period()

    def quarter_line(self):
        return floor(self.line_cycles() / 4)


# ----------------------------------------------------------------------------
# Pixels
# ----------------------------------------------------------------------------

def pixel(frame, line, x):
    """Test image: a hashed pixel, never zero, so that underflows stand out."""
    v = (frame * 0x9E3779B1 + line * 0x85EBCA77 + x * 0xC2B2AE3D) & M32
    v ^= v >> 15
    v = (v * 0x2C1B3C6D) & M32
    v ^= v >> 12
    v = (v * 0x297A2D39) & M32
    v ^= v >> 15
    value = v & 0xFFFFFF
    return value if value else 0x5A5A5A


VIRUS_SEQUENCE = (0, 1, 0, 1, 1, 0, 1, 0)


def virus_shift(bit):
    return (5 * bit + (bit >> 3)) & 7


def virus_pixel(x):
    """Bit b of pixel x follows the sequence 0,1,0,1,1,0,1,0 from its own start."""
    value = 0
    for bit in range(24):
        value |= VIRUS_SEQUENCE[(x + virus_shift(bit)) & 7] << bit
    return value


def input_word(frame, line, word, virus=False):
    """Four lanes of one input word, lane k in bits 24k+23 to 24k."""
    value = 0
    for k in range(LANES):
        x = 4 * word + k
        value |= (virus_pixel(x) if virus else pixel(frame, line, x)) << (24 * k)
    return value


def crop_line(config, frame, n, virus=False):
    """Expected pixels of active line n: input pixels crop_x.. of line crop_y + n."""
    y = config.crop_y + n
    return [virus_pixel(config.crop_x + i) if virus else pixel(frame, y, config.crop_x + i)
            for i in range(config.crop_width)]


def line_sum(pixels):
    return sum(p * (i + 1) for i, p in enumerate(pixels)) & M32


# ----------------------------------------------------------------------------
# Raster geometry
# ----------------------------------------------------------------------------

def raster_code(config, h, v):
    """Bit 0 de, bit 1 hsync, bit 2 vsync at raster position (h, v)."""
    de = (config.h_active_start <= h < config.h_active_start + config.crop_width and
          config.v_active_start <= v < config.v_active_start + config.crop_height)
    hsync = config.h_sync_start <= h < config.h_sync_end
    vsync = config.v_sync_start <= v < config.v_sync_end
    return int(de) | int(hsync) << 1 | int(vsync) << 2


def raster_summary(config):
    """Counts of de, hsync and vsync periods in one raster frame, and a signature."""
    de = hsync = vsync = signature = 0
    for v in range(config.v_total):
        for h in range(config.h_total):
            code = raster_code(config, h, v)
            de += code & 1
            hsync += code >> 1 & 1
            vsync += code >> 2 & 1
            signature = (signature + code * ((h * 31 + v * 17) % 65521 + 1)) & M32
    return de, hsync, vsync, signature


def raster_fits(config):
    return (config.h_active_start + config.crop_width <= config.h_total and
            config.v_active_start + config.crop_height <= config.v_total and
            config.h_sync_end <= config.h_total and config.v_sync_end <= config.v_total)


# ----------------------------------------------------------------------------
# Pacer
# ----------------------------------------------------------------------------

def pacer_count(m, cycles, residue=0):
    """Valids issued in a number of cycles: a wrap of (residue + k M) modulo N."""
    return (residue + cycles * m) // N


def pacer_bounds(m_sum):
    """Valids over a window whose words add up to m_sum, from any residue."""
    return m_sum // N, (m_sum + N - 1) // N


# ----------------------------------------------------------------------------
# Legal window of line_offset and phase
# ----------------------------------------------------------------------------

@dataclass
class Stream:
    """Input line timing: line period, lines per frame, words of slack a line may lag."""
    period: Fraction
    frame_lines: int
    data_lines: int
    width: int
    slack: int = 0
    pitch: int = 1


def crop_words(config):
    return config.crop_x // 4, (config.crop_x + config.crop_width - 1) // 4


def window_words(config):
    """Input words j_first and j_last of the window, and 1 when the crop has a tail word."""
    lane = config.crop_x % 4
    j_first = (config.crop_x + min(config.crop_width, 4) - 1) // 4
    j_last = (config.crop_x + config.crop_width - 1) // 4
    tail = int(lane != 0 and (config.crop_x + config.crop_width - 1) % 4 >= lane)
    return j_first, j_last, tail


def longest_periods(config, k):
    """P(k): the longest time of k pixel periods in core cycles."""
    return -(-k * N // config.rate_m)


def window(config, stream, offset):
    """Legal phases of an offset: (lowest, highest), or None.

    D is line_offset * T + phase, the distance from the start of input line
    crop_y + n to the lock point of crop line n, and the inequalities are
      (A)  D >= j_last + 3 + tail
      (B)  D + P(h_active_start + crop_width - 1) <= 2T + j_first + 1
    Input word j is transferred pitch * j cycles after its line start, and
    the last crop word up to the slack later.  Line starts lie on whole
    cycles, so k line periods last at least floor(k T).
    """
    j_first, j_last, tail = window_words(config)
    lead = floor(offset * stream.period)
    span = floor((2 - offset) * stream.period)
    low = stream.pitch * j_last + stream.slack + 3 + tail - lead
    high = (span + stream.pitch * j_first + 1 -
            longest_periods(config, config.h_active_start + config.crop_width - 1))
    lowest = max(PHASE_MIN, low)
    highest = min(0xFFFF, high)
    if lowest > highest:
        return None
    return lowest, highest


def underflow_phase(config, stream, offset):
    """Highest phase at which pixel 0 of the crop is due before its word arrives.

    Pixel 0 underflows when D + floor(h_active_start * N / M) < j_first + 10,
    taken here with the longest D of the offset.
    """
    j_first, _, _ = window_words(config)
    lead = ceil(offset * stream.period)
    return (stream.pitch * j_first + 9 - floor(config.h_active_start * config.pixel_period()) -
            lead)


def overrun_phase(config, stream, offset):
    """Lowest phase at which word 0 of crop line n + 2 meets the write-behind
    check before the reader has issued its first read of line n.

    The overrun is certain when D > 2T + j_first, taken here with the
    longest distance of the line starts and the latest word j_first.
    """
    j_first, _, _ = window_words(config)
    span = ceil((2 - offset) * stream.period)
    return span + stream.pitch * j_first + stream.slack + 1


# ----------------------------------------------------------------------------
# Writes that chase the reads of line n - 2
# ----------------------------------------------------------------------------

# Cycles from the input transfer that completes a slot word to its write
WRITE_SLACK = 2


def slot_words(config):
    return (config.crop_width + 3) // 4


def write_times(config, stream, start, k):
    """Earliest and latest write of slot word k of a crop line whose input line starts at start.

    Input word j is transferred at start + pitch * j with no stall.  Slot word
    k is complete with the input word holding crop pixel 4k + 3, and a tail
    word follows the last input word one cycle later.
    """
    first, last = crop_words(config)
    j = (config.crop_x + 4 * k + 3) // 4
    edge = start + stream.pitch * min(j, last) + (1 if j > last else 0)
    return edge, edge + WRITE_SLACK


def read_times(config, line_start, k):
    """Earliest and latest read of slot word k of an active line at full rate.

    The raster line starts at line_start (h = 0 at the port) and pixel i is
    sent h_active_start + i cycles later.  The word is read from the line
    start on, at most FIFO_PIXELS_MAX pixels ahead of the pixel being sent,
    and before its first pixel is sent.
    """
    shown = line_start + config.h_active_start
    earliest = max(line_start - 1, shown + 4 * k + 4 - FIFO_PIXELS_MAX - 2)
    latest = shown + 4 * k - 1
    return earliest, latest


def chase_lines(config, stream):
    """Outcome of each crop line of a frame: (kept_words, dropped_words).

    Pixels of slot words below kept_words are shown, and those of words from
    dropped_words on are sent as 0.  A line that is kept whole has both at the
    slot word count, and a line refused at its first word has both at 0.  In
    between, the line is shown up to the word at which its writes caught the
    reads of the line before it in its slot, and 0 from there on.

    In the first frame after a jam, lines 0 and 1 follow no line and are kept
    whole.  The list gives the frames after it, which must all agree, and the
    lines from 2 on of the first frame must agree with them too.  Returns
    None when some line cannot be decided from the port times alone.
    """
    assert config.rate_m == N and stream.period.denominator == 1
    period = int(stream.period)
    words = slot_words(config)
    height = config.crop_height

    def input_start(f, n):
        return (f * stream.frame_lines + config.crop_y + n) * period

    def raster_start(f, n):
        return input_start(f, config.line_offset + n) + config.phase

    def earlier(f, n):
        """The line before line n in its slot, possibly of the frame before."""
        if n >= 2:
            return f, n - 2
        previous = height - 2 + (height + n) % 2
        return (f - 1, previous) if previous >= 0 else None

    def left(f, n):
        """Raster line start at which the reader leaves line n."""
        return raster_start(f, n + 1) if n + 1 < height else raster_start(f + 1, 0)

    def frame_outcome(f, before):
        # The first write of line 0 drops every record that the reader is
        # not on, so a line of the frame before that it may not have begun
        # must have no record
        if before is not None:
            for m in range(height):
                if (raster_start(f - 1, m) + WRITE_SLACK > input_start(f, 0) and
                        before[m] != (0, 0)):
                    return None

        outcome = []
        for n in range(height):
            # Every word must be written before its read, or line n underflows
            for k in range(words):
                if read_times(config, raster_start(f, n), k)[0] <= write_times(
                        config, stream, input_start(f, n), k)[1]:
                    return None

            older = earlier(f, n)
            if older is None or (older[0] < f and before is None):
                outcome.append((words, words))
                continue
            older_outcome = outcome[older[1]] if older[0] == f else before[older[1]]

            # A line refused at its first word takes no record, so line n is
            # checked against the line before it, which the reader must have left
            if older_outcome[0] == 0:
                oldest = earlier(*older)
                if (oldest is not None and oldest[0] >= 0 and
                        left(*oldest) + WRITE_SLACK > input_start(f, n)):
                    return None
                if older_outcome[1] == 0:
                    outcome.append((words, words))
                    continue

            older_start = raster_start(*older)
            safe = [write_times(config, stream, input_start(f, n), k)[0] >=
                    read_times(config, older_start, k)[1] for k in range(words)]
            certain = [write_times(config, stream, input_start(f, n), k)[1] <
                       read_times(config, older_start, k)[0] for k in range(words)]
            kept = safe.index(False) if False in safe else words
            dropped = certain.index(True) if True in certain else words
            if kept < words and (dropped == words or older_outcome[0] < words):
                return None
            outcome.append((kept, dropped))
        return outcome

    first = frame_outcome(0, None)
    second = frame_outcome(1, first) if first else None
    third = frame_outcome(2, second) if second else None
    if not third or third != second or first[2:] != second[2:]:
        return None
    return second


def lock_point_line(config, n):
    """Input line whose start, plus phase, is the lock point of crop line n."""
    return config.crop_y + config.line_offset + n


def measured_lines(config, stream):
    """Crop lines whose lock point lies in the same input frame."""
    return [n for n in range(config.crop_height)
            if lock_point_line(config, n) < stream.data_lines]


def crop_fits_frame(config, stream):
    """The crop ends at least one input line before the frame does."""
    end = config.crop_y + config.crop_height
    return end < stream.data_lines or stream.data_lines < stream.frame_lines


# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

def loop_gain(config):
    """Change of the phase error in one line for a trim of 1: -(T / M)."""
    return config.line_cycles() / config.rate_m


def loop_shifts(config, proportional=Fraction(15, 100), integral=Fraction(1, 100)):
    """Shifts that put the loop's proportional and integral gains near the targets.

    With g = T / M, the error follows e' = e - g (Kp e + Ki I) plus the drift,
    so z^2 + (a + b - 2) z + (1 - a) = 0 with a = g Kp and b = g Ki.  A near
    0.15 and b near 0.01 give poles close to 0.92, about 12 lines to settle,
    and a one-cycle error moves M by only 0.15 / T of itself.
    """
    g = loop_gain(config)
    return tuple(min(range(16), key=lambda k: abs(log2(g * (1 << k) / target)))
                 for target in (proportional, integral))


class TrimLoop:
    """Proportional-integral step of one panel, from a jam on."""

    def __init__(self, config):
        self.config = config
        self.integral = 0
        self.trim = 0

    def word(self):
        return min(N, max(0, self.config.rate_m + self.trim))

    def step(self, error):
        """One measured error; returns the new word, or None when a clamp was met."""
        c = self.config
        summed = self.integral + error
        trim = saturate((error << c.kp_shift) + (summed << c.ki_shift))
        unclamped = c.rate_m + trim
        if unclamped > N or unclamped < 0:
            return None
        self.integral = summed
        self.trim = trim
        return self.word()


def saturate(value):
    return max(TRIM_MIN, min(TRIM_MAX, value))


def trim_signature(config, errors):
    """Sum of the words after each error, up to the first clamp."""
    loop = TrimLoop(config)
    total = 0
    for error in errors:
        word = loop.step(error)
        if word is None:
            break
        total += word
    return total & M32
