#!/usr/bin/env python3
"""Self-checks of the reference model against values worked by hand."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from psc_model import (  # noqa: E402
    BAYER, BLUE, CHANNEL_B, CHANNEL_GB, CHANNEL_GR, CHANNEL_R, GREEN, RED, SITES,
    Model, StreamRegisters, StripRegisters, agreement_beat, agrees, black_beat,
    black_levels_beat, channel, frame_beat, frame_colour, ingest, mode_beat,
    pixel_beats, run, weight, write_register)

results = {'passed': 0, 'failed': 0}


def check(name, got, expected):
    if got == expected:
        results['passed'] += 1
    else:
        results['failed'] += 1
        print(f'FAIL {name}: got {got}, expected {expected}')


def unpack(beat):
    """Left and right RGB of an output beat."""
    tdata = beat[0]
    pixels = []
    for slot in (0, 64):
        pixels.append(tuple((tdata >> (slot + 16 * channel)) & 0xFFFF for channel in range(3)))
    return pixels


def flat_row(frames, r, phase, colours):
    return [[colours[frame_colour(f, x, r, phase)] for x in range(SITES)]
            for f in range(frames)]


def strip_beats(rows):
    beats = []
    for r, samples in enumerate(rows):
        beats += pixel_beats(samples, r == 0, r == len(rows) - 1)
    return beats


# Example of the plan: flat area, phase 0, four frames, reset registers

def test_example():
    colours = {RED: 8000, GREEN: 1000, BLUE: 3000}
    out = run(strip_beats([flat_row(4, r, 0, colours) for r in range(2)]))
    check('example beats', len(out), 128)
    check('example site (0, 0)', unpack(out[0])[0], (8000, 1000, 3000))
    check('example colours', [frame_colour(f, 0, 0, 0) for f in range(4)],
          [RED, GREEN, GREEN, BLUE])
    check('example tuser', [out[0][1:], out[63][1:], out[64][1:], out[127][1:]],
          [(2, 0), (2, 1), (4, 0), (4, 1)])


# Mirrored borders, with blend slope 0 so that the output is the fallback.
# The reference frame holds 700 * r * r + (x + 3) ** 2 // 2 over four rows.

BORDER_SITES = {
    'left': (0, 1),
    'right': (127, 2),
    'top': (64, 0),
    'bottom': (63, 3),
}

BORDER_FALLBACK = {
    'left': [(1404, 704, 708), (1408, 1056, 704), (704, 1056, 1408), (708, 704, 1404)],
    'right': [(11120, 11250, 11950), (11250, 11535, 11820), (11820, 11535, 11250),
              (11950, 11250, 11120)],
    'top': [(2244, 2595, 2945), (2245, 2244, 2944), (2944, 2244, 2245), (2945, 2595, 2244)],
    'bottom': [(4978, 6728, 8478), (4978, 8478, 8478), (8478, 8478, 4978),
               (8478, 6728, 4978)],
}


def test_border_fallback():
    rows = [[[700 * r * r + (x + 3) ** 2 // 2 for x in range(SITES)]] * 4 for r in range(4)]
    for phase in range(4):
        beats = [mode_beat(0, phase), agreement_beat(256, 32, 0, 0)] + strip_beats(rows)
        out = run(beats)
        for edge, (x, r) in BORDER_SITES.items():
            pixel = unpack(out[64 * r + x // 2])[x % 2]
            check(f'fallback {edge} phase {phase}', pixel, BORDER_FALLBACK[edge][phase])


# Ingest

def test_ingest():
    check('ingest unity', ingest(5, 0, 1024, 0), 5)
    check('ingest half rounds up', ingest(1, 0, 512, 0), 1)
    check('ingest one and a half', ingest(3, 0, 512, 0), 2)
    check('ingest below half', ingest(1, 0, 511, 0), 0)
    check('ingest gain and offset', ingest(1000, 200, 1536, -100), 1100)
    check('ingest black clamp', ingest(100, 200, 1024, 50), 50)
    check('ingest low clamp', ingest(300, 0, 1024, -400), 0)
    check('ingest high clamp gain', ingest(16383, 0, 4095, 0), 16383)
    check('ingest high clamp offset', ingest(16000, 0, 1024, 500), 16383)
    check('ingest full scale', ingest(16383, 0, 1024, 0), 16383)

    stream, strip = StreamRegisters(), StripRegisters()
    for offset in (-16384, -1, 16383):
        data, tuser, _ = frame_beat(5, 4095, offset)
        write_register(stream, strip, data, tuser & 15)
        check(f'offset field {offset}', (stream.gain[5], stream.offset[5]), (4095, offset))


# Agreement and weight

def test_weight():
    check('agree at threshold', agrees(1381, 1000, 256, 32), True)
    check('disagree past threshold', agrees(1382, 1000, 256, 32), False)
    check('agree below', agrees(619, 1000, 256, 32), True)
    check('disagree below', agrees(618, 1000, 256, 32), False)
    check('full threshold gain', agrees(2252, 1000, 256, 255), True)
    check('weight all agree', weight(15, 0, 31), 16)
    check('weight none agree', weight(0, 0, 31), 0)
    check('weight under floor', weight(3, 5, 6), 0)
    check('weight at floor', weight(15, 15, 31), 0)
    check('weight between', weight(3, 1, 6), 12)
    check('weight one step', weight(15, 14, 1), 1)
    check('weight zero slope', weight(15, 0, 0), 0)


# Sixteen-frame order. Every frame agrees, so each pixel is its group's composite,
# and sample 100 * x + 10 * group + r names the pixel.

def test_sixteen_order():
    rows = [[[100 * x + 10 * (f >> 2) + r for x in range(SITES)] for f in range(16)]
            for r in range(2)]
    beats = [mode_beat(1, 0), agreement_beat(16383, 0, 0, 6)] + strip_beats(rows)
    out = run(beats)
    check('sixteen beats', len(out), 512)

    def expected(X, Y):
        group = 2 * (Y % 2) + X % 2
        value = 100 * (X // 2) + 10 * group + Y // 2
        return (value, value, value)

    wrong = 0
    for r in range(2):
        for beat in range(256):
            s, step = divmod(beat, 4)
            X = 4 * s + 2 * (step & 1)
            Y = 2 * r + (step >> 1)
            tuser = (step >> 1) | (2 if r == 0 else 4)
            want = ([expected(X, Y), expected(X + 1, Y)], tuser, int(beat == 255))
            got = out[256 * r + beat]
            wrong += (unpack(got), got[1], got[2]) != want
    check('sixteen order mismatches', wrong, 0)


# Configuration timing

def test_config_timing():
    # Black level written between beats 7 and 8 of frame 0 splits row 0
    rows = [[[5000] * SITES] * 4 for _ in range(2)]
    beats = [agreement_beat(256, 32, 0, 0)] + strip_beats(rows)
    beats.insert(1 + 8, black_beat(1000))
    out = run(beats)
    check('stream write before change', unpack(out[5])[0], (5000, 4500, 4000))
    check('stream write after change', unpack(out[50])[0], (4000, 4000, 4000))

    # Mode written inside a four-frame strip takes effect at the next strip
    rows = [[[3000] * SITES] * 4 for _ in range(2)]
    first = strip_beats(rows)
    first.insert(20, mode_beat(1, 0))
    rows = [[[3000] * SITES] * 16 for _ in range(2)]
    out = run(first + strip_beats(rows))
    check('strip write takes effect at next strip', len(out), 128 + 512)
    check('strip write row ends', [out[63][2], out[127][2], out[639][2]], [1, 1, 1])


# Black level by channel

PATTERNS = ('RGGB', 'GRBG', 'GBRG', 'BGGR')
LEVELS = (600, 900, 1300, 2000)


def expected_channel(frame, x, r, phase):
    """Channel read off the named 2x2 pattern, greens told apart by their row."""
    k = frame & 3
    row = PATTERNS[phase][2 * ((r + (k >> 1)) % 2):][:2]
    colour = row[(x + (k & 1)) % 2]
    if colour == 'G':
        return CHANNEL_GR if 'R' in row else CHANNEL_GB
    return CHANNEL_R if colour == 'R' else CHANNEL_B


class RecordingModel(Model):
    """Keeps every ingested row with the phase of its strip."""

    def __init__(self):
        self.ingested = []
        super().__init__()

    def finish_row(self):
        self.ingested.append((self.strip.settings.phase, self.row.samples))
        return super().finish_row()


def ingested_rows(beats):
    recorder = RecordingModel()
    for beat in beats:
        recorder.push(*beat)
    return recorder.ingested


def flat_strip(frames, rows, value):
    return strip_beats([[[value] * SITES for _ in range(frames)] for _ in range(rows)])


def channel_misses(samples, r, phase, raw, levels, frames=None):
    """Samples of one ingested row that did not get their channel's level."""
    frames = range(len(samples)) if frames is None else frames
    return sum(samples[f][x] != max(raw - levels[expected_channel(f, x, r, phase)], 0)
               for f in frames for x in range(SITES))


def strip_misses(rows, raw, levels):
    """The same over the ingested rows of one strip."""
    return sum(channel_misses(samples, r, phase, raw, levels)
               for r, (phase, samples) in enumerate(rows))


def test_channel_rule():
    wrong = 0
    for phase in range(4):
        for frame in range(16):
            for r in range(4):
                for x in range(4):
                    got = channel(frame, x, r, phase)
                    wrong += got != expected_channel(frame, x, r, phase)
                    wrong += BAYER[got] != frame_colour(frame, x, r, phase)
    check('channel rule mismatches', wrong, 0)

    check('channels RGGB frame 0', [channel(0, x, r, 0) for r in (0, 1) for x in (0, 1)],
          [CHANNEL_R, CHANNEL_GR, CHANNEL_GB, CHANNEL_B])
    check('channels GRBG frame 2 row 3', [channel(2, x, 3, 1) for x in (40, 41)],
          [CHANNEL_GR, CHANNEL_R])
    check('channels BGGR frame 13 row 0', [channel(13, x, 0, 3) for x in (120, 121)],
          [CHANNEL_GB, CHANNEL_B])
    check('channels GBRG frame 7 row 1', [channel(7, x, 1, 2) for x in (0, 1)],
          [CHANNEL_B, CHANNEL_GB])

    # Every phase in both modes, through the model's own ingest, over two rows
    for sixteen in (0, 1):
        frames = 16 if sixteen else 4
        for phase in range(4):
            beats = [mode_beat(sixteen, phase), black_levels_beat(*LEVELS)]
            rows = ingested_rows(beats + flat_strip(frames, 2, 2500))
            check(f'ingest channels frames {frames} phase {phase}',
                  strip_misses(rows, 2500, LEVELS), 0)


def test_black_examples():
    # Four-frame example of the interface: phase 1, frame 2, row 3, beat 5
    raw = [880, 2500, 905, 590, 4000, 601, 900, 12000]
    rows = [[[3000] * SITES for _ in range(4)] for _ in range(4)]
    rows[3][2][40:48] = raw
    beats = [mode_beat(0, 1), black_levels_beat(*LEVELS)] + strip_beats(rows)
    check('four-frame example', ingested_rows(beats)[3][1][2][40:48],
          [0, 1900, 5, 0, 3100, 1, 0, 11400])

    # Sixteen-frame example: phase 3, frame 13, row 0, beat 15
    raw = [1250, 2100, 1301, 1999, 7000, 16383, 1300, 2600]
    rows = [[[3000] * SITES for _ in range(16)] for _ in range(2)]
    rows[0][13][120:128] = raw
    beats = [mode_beat(1, 3), black_levels_beat(*LEVELS)] + strip_beats(rows)
    check('sixteen-frame example', ingested_rows(beats)[0][1][13][120:128],
          [0, 100, 1, 0, 5700, 14383, 0, 600])


def test_black_registers():
    stream, strip = StreamRegisters(), StripRegisters()
    data, tuser, _ = black_levels_beat(*LEVELS)
    write_register(stream, strip, data, tuser & 15)
    check('select 4 fields', stream.black, list(LEVELS))

    # Bits outside the four fields are ignored
    named = sum(0x3FFF << (16 * n + 16) for n in range(4)) | 15
    junk = ((1 << 128) - 1) & ~named
    write_register(stream, strip, data | junk, 9)
    check('select 4 ignores other bits', stream.black, list(LEVELS))
    check('select 4 leaves the strip set', strip, StripRegisters())

    data, tuser, _ = black_beat(1234)
    write_register(stream, strip, data, tuser & 15)
    check('select 1 after select 4', stream.black, [1234] * 4)

    # Select 1 after select 4 in the stream: every channel has the one level again
    beats = [mode_beat(0, 2), black_levels_beat(*LEVELS), black_beat(1234)]
    rows = ingested_rows(beats + flat_strip(4, 2, 2500))
    check('select 1 after select 4 rows',
          sum(value != 1266 for _, samples in rows for frame in samples for value in frame), 0)

    # And select 4 after select 1 splits them again
    beats = [mode_beat(0, 2), black_beat(1234), black_levels_beat(*LEVELS)]
    rows = ingested_rows(beats + flat_strip(4, 2, 2500))
    check('select 4 after select 1 rows', strip_misses(rows, 2500, LEVELS), 0)


def test_black_timing():
    # Select 4 between beats 7 and 8 of frame 2 of row 0
    other = (1700, 450, 1100, 250)
    beats = [mode_beat(0, 0), black_levels_beat(*LEVELS)] + flat_strip(4, 2, 2500)
    beats.insert(2 + 2 * 16 + 8, black_levels_beat(*other))
    rows = ingested_rows(beats)
    first, second = rows[0][1], rows[1][1]
    before = [2500 - LEVELS[expected_channel(2, x, 0, 0)] for x in range(64)]
    after = [2500 - other[expected_channel(2, x, 0, 0)] for x in range(64, SITES)]
    check('select 4 mid-frame, frame 2', first[2], before + after)
    check('select 4 mid-frame, frames 0 and 1',
          channel_misses(first, 0, 0, 2500, LEVELS, frames=(0, 1)), 0)
    check('select 4 mid-frame, frame 3',
          channel_misses(first, 0, 0, 2500, other, frames=(3,)), 0)
    check('select 4 mid-frame, next row', channel_misses(second, 1, 0, 2500, other), 0)

    # Mode written inside the last row of a three-row strip and again between strips.
    # The first strip keeps phase 0 to its end and the second starts at row 0 with
    # phase 3.
    beats = [mode_beat(0, 0), black_levels_beat(*LEVELS)] + flat_strip(4, 3, 2500)
    beats.insert(2 + 2 * 64 + 30, mode_beat(0, 1))
    beats += [mode_beat(1, 3)] + flat_strip(16, 2, 2500)
    rows = ingested_rows(beats)
    check('mode write phases by row', [phase for phase, _ in rows], [0, 0, 0, 3, 3])
    strip_rows = [0, 1, 2, 0, 1]
    misses = [channel_misses(samples, r, phase, 2500, LEVELS)
              for r, (phase, samples) in zip(strip_rows, rows)]
    check('mode write between strips, channels by row', misses, [0] * 5)


def main():
    test_example()
    test_border_fallback()
    test_ingest()
    test_weight()
    test_sixteen_order()
    test_config_timing()
    test_channel_rule()
    test_black_examples()
    test_black_registers()
    test_black_timing()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
