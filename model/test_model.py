#!/usr/bin/env python3
"""Self-checks of the reference model against values worked by hand."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from psc_model import (  # noqa: E402
    BLUE, GREEN, RED, SITES, StreamRegisters, StripRegisters, agreement_beat,
    agrees, black_beat, frame_beat, frame_colour, ingest, mode_beat, pixel_beats,
    run, weight, write_register)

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


def main():
    test_example()
    test_border_fallback()
    test_ingest()
    test_weight()
    test_sixteen_order()
    test_config_timing()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
