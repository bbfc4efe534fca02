"""Bit-exact stream model of Sneezewort-PSC."""

from collections import Counter
from dataclasses import dataclass, field, replace

SITES = 128
BEATS_PER_FRAME = 16
SAMPLES_PER_BEAT = 8
MAX_SAMPLE = 16383

RED, GREEN, BLUE = 0, 1, 2
BAYER = (RED, GREEN, GREEN, BLUE)

# Black level channels, in the order of the Bayer table
CHANNEL_R, CHANNEL_GR, CHANNEL_GB, CHANNEL_B = 0, 1, 2, 3
CHANNEL_NAMES = ('R', 'Gr', 'Gb', 'B')

TUSER_CONFIG = 1 << 4
TUSER_STRIP_FIRST = 1 << 5
TUSER_STRIP_LAST = 1 << 6

SELECT_MODE, SELECT_BLACK, SELECT_FRAME, SELECT_AGREEMENT = 0, 1, 2, 3
SELECT_BLACK_LEVELS = 4


class ProtocolError(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# Configuration registers

@dataclass
class StreamRegisters:
    black: list = field(default_factory=lambda: [0] * 4)
    gain: list = field(default_factory=lambda: [1024] * 16)
    offset: list = field(default_factory=lambda: [0] * 16)


@dataclass
class StripRegisters:
    sixteen: int = 0
    phase: int = 0
    threshold_offset: int = 256
    threshold_gain: int = 32
    count_floor: int = 0
    blend_slope: int = 6

    @property
    def frames(self):
        return 16 if self.sixteen else 4


def write_register(stream, strip, data, frame):
    select = bits(data, 3, 0)
    if select == SELECT_MODE:
        strip.sixteen = bits(data, 16, 16)
        strip.phase = bits(data, 18, 17)
    elif select == SELECT_BLACK:
        stream.black = [bits(data, 29, 16)] * 4
    elif select == SELECT_FRAME:
        stream.gain[frame] = bits(data, 27, 16)
        offset = bits(data, 46, 32)
        stream.offset[frame] = offset - (1 << 15) if offset >> 14 else offset
    elif select == SELECT_AGREEMENT:
        strip.threshold_offset = bits(data, 29, 16)
        strip.threshold_gain = bits(data, 39, 32)
        strip.count_floor = bits(data, 51, 48)
        strip.blend_slope = bits(data, 60, 56)
    elif select == SELECT_BLACK_LEVELS:
        stream.black = [bits(data, 16 * n + 29, 16 * n + 16) for n in range(4)]


# Ingest

def ingest(sample, black, gain, offset, coverage=None):
    v = max(sample - black, 0)
    p = (v * gain + 512) >> 10
    q = min(max(p + offset, 0), MAX_SAMPLE)
    if coverage is not None:
        coverage['black clamp'] += sample < black
        coverage['low clamp'] += p + offset < 0
        coverage['high clamp'] += p + offset > MAX_SAMPLE
    return q


# Colours

def cfa(x, r, phase):
    return BAYER[2 * ((r ^ (phase >> 1)) & 1) + ((x ^ phase) & 1)]


def frame_colour(frame, x, r, phase):
    k = frame & 3
    return cfa(x + (k & 1), r + (k >> 1), phase)


def channel(frame, x, r, phase):
    """Black level channel of frame's sample at site (x, r): R, Gr, Gb or B."""
    k = frame & 3
    return 2 * (((r + (k >> 1)) ^ (phase >> 1)) & 1) + (((x + (k & 1)) ^ phase) & 1)


# Fallback

def mirror(index, count):
    if index < 0:
        return -index
    if index >= count:
        return 2 * (count - 1) - index
    return index


def neighbourhood(above, centre, below, x):
    """3x3 reference samples around site x, rows top to bottom."""
    columns = [mirror(x + dx, SITES) for dx in (-1, 0, 1)]
    return [[row[column] for column in columns] for row in (above, centre, below)]


def fallback(window, x, r, phase):
    c = window[1][1]
    h1, h2 = window[1][0], window[1][2]
    v1, v2 = window[0][1], window[2][1]
    d1, d2, d3, d4 = window[0][0], window[0][2], window[2][0], window[2][2]
    cross = (h1 + h2 + v1 + v2 + 2) >> 2
    diagonal = (d1 + d2 + d3 + d4 + 2) >> 2
    horizontal = (h1 + h2 + 1) >> 1
    vertical = (v1 + v2 + 1) >> 1

    centre = cfa(x, r, phase)
    if centre == RED:
        return (c, cross, diagonal)
    if centre == BLUE:
        return (diagonal, cross, c)
    if cfa(x + 1, r, phase) == RED:
        return (horizontal, c, vertical)
    return (vertical, c, horizontal)


# Agreement

def agrees(sample, expected, threshold_offset, threshold_gain):
    threshold = threshold_offset + ((expected * threshold_gain) >> 8)
    return abs(sample - expected) <= threshold


def weight(count, count_floor, blend_slope):
    return min(16, max(count - count_floor, 0) * blend_slope)


# Composite and blend

def composite(samples, colours):
    """RGB of one group from its four samples and their colours."""
    red = samples[colours.index(RED)]
    blue = samples[colours.index(BLUE)]
    g1, g2 = [s for s, colour in zip(samples, colours) if colour == GREEN]
    return (red, (g1 + g2 + 1) >> 1, blue)


def blend(w, c, f):
    return tuple((w * c_channel + (16 - w) * f_channel + 8) >> 4
                 for c_channel, f_channel in zip(c, f))


# One site

def site_pixels(settings, above, row, below, x, r):
    """Weight and output pixels of site (x, r), one pixel for each group.

    row holds the ingested samples of every frame as [frame][site]. above and
    below hold only the reference frame, already mirrored at the strip ends.
    """
    phase = settings.phase
    window = neighbourhood(above, row[0], below, x)
    f = fallback(window, x, r, phase)

    samples = [row[frame][x] for frame in range(settings.frames)]
    colours = [frame_colour(frame, x, r, phase) for frame in range(settings.frames)]
    count = sum(agrees(samples[frame], f[colours[frame]],
                       settings.threshold_offset, settings.threshold_gain)
                for frame in range(1, settings.frames))
    w = weight(count, settings.count_floor, settings.blend_slope)

    pixels = []
    for group in range(settings.frames // 4):
        members = slice(4 * group, 4 * group + 4)
        c = composite(samples[members], colours[members])
        pixels.append(blend(w, c, f))
    return w, pixels


# Output beats

def pack_pixel(rgb):
    red, green, blue = rgb
    return red | green << 16 | blue << 32


def pack_beat(left, right):
    return pack_pixel(left) | pack_pixel(right) << 64


def row_beats(settings, pixels, strip_first, strip_last):
    """Output beats of one input row from its per-site pixels."""
    flags = strip_first << 1 | strip_last << 2
    beats = []
    if not settings.sixteen:
        line = [site[0] for site in pixels]
        for j in range(SITES // 2):
            beats.append((pack_beat(line[2 * j], line[2 * j + 1]), flags, 0))
    else:
        # Output pixel (2x + i, 2r + j) is group 2j + i of site x.
        lines = [[pixels[X // 2][2 * j + X % 2] for X in range(2 * SITES)]
                 for j in (0, 1)]
        for s in range(SITES // 2):
            for step in range(4):
                odd_line = step >> 1
                X = 4 * s + 2 * (step & 1)
                line = lines[odd_line]
                beats.append((pack_beat(line[X], line[X + 1]), flags | odd_line, 0))

    tdata, tuser, _ = beats[-1]
    beats[-1] = (tdata, tuser, 1)
    return beats


# Stream

@dataclass
class Row:
    strip_first: int
    strip_last: int
    samples: list


@dataclass
class Strip:
    settings: StripRegisters
    rows: list = field(default_factory=list)


class Model:
    """Takes input beats one at a time and returns the output beats they complete."""

    def __init__(self):
        self.coverage = Counter()
        self.reset()

    def reset(self):
        self.stream = StreamRegisters()
        self.pending = StripRegisters()
        self.strip = None
        self.row = None
        self.position = 0

    def push(self, tdata, tuser, tlast):
        if tuser & TUSER_CONFIG:
            write_register(self.stream, self.pending, tdata, bits(tuser, 3, 0))
            return []

        if self.row is None:
            self.start_row(tuser)
        settings = self.strip.settings
        frame = bits(tuser, 3, 0)
        if frame != self.position // BEATS_PER_FRAME:
            raise ProtocolError(f'frame {frame} at row beat {self.position}')

        beat = self.position % BEATS_PER_FRAME
        r = len(self.strip.rows)
        gain = self.stream.gain[frame]
        offset = self.stream.offset[frame]
        for i in range(SAMPLES_PER_BEAT):
            x = 8 * beat + i
            sample = bits(tdata, 14 * i + 13, 14 * i)
            level_channel = channel(frame, x, r, settings.phase)
            black = self.stream.black[level_channel]
            self.row.samples[frame][x] = ingest(sample, black, gain, offset, self.coverage)
            self.coverage[f'black clamp {CHANNEL_NAMES[level_channel]}'] += sample < black

        self.position += 1
        last_beat = self.position == settings.frames * BEATS_PER_FRAME
        if bool(tlast) != last_beat:
            raise ProtocolError(f'tlast {tlast} at row beat {self.position - 1}')
        return self.finish_row() if last_beat else []

    def start_row(self, tuser):
        strip_first = bits(tuser, 5, 5)
        strip_last = bits(tuser, 6, 6)
        if strip_first != (self.strip is None):
            raise ProtocolError('strip_first does not match the strip boundary')
        if strip_first:
            self.strip = Strip(replace(self.pending))
        frames = self.strip.settings.frames
        self.row = Row(strip_first, strip_last, [[0] * SITES for _ in range(frames)])
        self.position = 0

    def finish_row(self):
        strip = self.strip
        strip.rows.append(self.row)
        self.row = None

        # Row r is complete once row r + 1 has arrived, or at the end of the strip.
        out = []
        if len(strip.rows) >= 2:
            out += self.emit_row(len(strip.rows) - 2)
        if strip.rows[-1].strip_last:
            if len(strip.rows) < 2:
                raise ProtocolError('strip of one row')
            out += self.emit_row(len(strip.rows) - 1)
            self.strip = None
        return out

    def emit_row(self, r):
        strip = self.strip
        rows = strip.rows
        last = rows[r].strip_last
        above = rows[r - 1 if r > 0 else 1].samples[0]
        below = rows[r - 1 if last else r + 1].samples[0]
        pixels = []
        for x in range(SITES):
            w, site = site_pixels(strip.settings, above, rows[r].samples, below, x, r)
            pixels.append(site)
            self.coverage[f'w {w}'] += 1
            if w < 16 and (x in (0, SITES - 1) or r == 0 or last):
                self.coverage['border fallback'] += 1
        return row_beats(strip.settings, pixels, rows[r].strip_first, last)


def run(beats, coverage=None):
    """Output beats (tdata, tuser, tlast) for a list of input beats."""
    model = Model()
    out = []
    for tdata, tuser, tlast in beats:
        out += model.push(tdata, tuser, tlast)
    if coverage is not None:
        coverage.update(model.coverage)
    return out


# Beat encoding for generators and tests

def mode_beat(sixteen, phase):
    return (SELECT_MODE | sixteen << 16 | phase << 17, TUSER_CONFIG, 0)


def black_beat(level):
    return (SELECT_BLACK | level << 16, TUSER_CONFIG, 0)


def black_levels_beat(red, green_red, green_blue, blue):
    data = (SELECT_BLACK_LEVELS | red << 16 | green_red << 32 | green_blue << 48
            | blue << 64)
    return (data, TUSER_CONFIG, 0)


def frame_beat(frame, gain, offset):
    data = SELECT_FRAME | gain << 16 | (offset & 0x7FFF) << 32
    return (data, TUSER_CONFIG | frame, 0)


def agreement_beat(threshold_offset, threshold_gain, count_floor, blend_slope):
    data = (SELECT_AGREEMENT | threshold_offset << 16 | threshold_gain << 32
            | count_floor << 48 | blend_slope << 56)
    return (data, TUSER_CONFIG, 0)


def pixel_beats(samples, strip_first, strip_last):
    """Input beats of one row from raw samples as [frame][site]."""
    beats = []
    for frame, frame_samples in enumerate(samples):
        for beat in range(BEATS_PER_FRAME):
            data = 0
            for i in range(SAMPLES_PER_BEAT):
                data |= frame_samples[8 * beat + i] << 14 * i
            tuser = frame
            if frame == 0 and beat == 0:
                tuser |= strip_first * TUSER_STRIP_FIRST | strip_last * TUSER_STRIP_LAST
            beats.append((data, tuser, 0))
    data, tuser, _ = beats[-1]
    beats[-1] = (data, tuser, 1)
    return beats
