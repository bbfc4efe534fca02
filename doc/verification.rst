Sneezewort-PSC verification
===========================

The block is checked beat for beat against a reference model written in Python
(``model/psc_model.py``). The model takes the input beats of a case in order and
returns the output beats that the interface and the plan's Function section define.
It is bit-exact but has no notion of cycles, so the testbench compares the sequence
of output beats and leaves their timing to its own checks. ``make model-test``
checks the model against values worked by hand from the plan, among them the plan's
example, the mirrored fallback at every edge for each centre colour and the
sixteen-frame output order.

Test cases
----------

The cases are written by ``model/gen_cases.py`` into ``tests/cases/`` with fixed
seeds. ``make cases`` writes them again after a change to the model or the
generator, and ``make cases-check`` fails when the committed files differ from what
the generator writes. Each case ``NAME`` has three files, and the first line of each
is a ``//`` comment, which ``$readmemh`` skips.

===============  ===========================================================
File             Content
===============  ===========================================================
NAME.in.hex      one input beat a line, 37 hex digits: ``idle[7:0]``,
                 ``tuser[7:0]``, ``tlast[3:0]``, ``tdata[127:0]``
NAME.out.hex     one expected output beat a line, 34 hex digits:
                 ``tuser[3:0]``, ``tlast[3:0]``, ``tdata[127:0]``
NAME.info        ``key value`` lines: beat counts, idle cycles, strips and
                 rows, and how many sites reach each kind of weight and clamp
===============  ===========================================================

``idle`` is the number of cycles for which the frame DMA holds TVALID low before it
offers the beat, so 0 means back to back. ``tuser`` of an input line is the 7-bit
``s_axis_tuser`` with bit 7 zero, and ``tuser`` of an output line is the 3-bit
``m_axis_tuser`` with bit 3 zero.

The images are synthetic. A scene has colour gradients, a vertical edge, a flat red
patch, a dark patch near the black level, a patch above full scale, Gaussian noise,
a few dead and hot sites, and rectangles that move from frame to frame. The
generator turns the scene into raw samples through the inverse of the registers in
force, so static areas agree with the reference frame after ingest and moving ones
do not. Frame gains are drawn from 700 to 2600 (0.68 to 2.54) and offsets from -300
to 300, so that both ends of the ingest clamp and the black-level clamp are
reached. The ``.info`` file gives the counts.

The ``switch`` and ``gaps`` cases also fill the fields that the block must ignore:
bits 127:112 of pixel beats and the strip flags on every beat but the first of a
row. In ``switch`` this extends to configuration beats, with random TLAST,
``tuser[6:5]``, frame index (except for select 2) and unnamed data bits.

==============  =========  =========  ============  ================================================
Case            Mode       Rows       Beats in/out  What it exercises
==============  =========  =========  ============  ================================================
workload        16         5, 5       2598/2560     Sustained run with no idle cycle, for the pixel
                                                    rate and the power activity. Phases 0 and 3, with
                                                    a configuration packet at the start and one
                                                    between the strips.
four_frame      4          6          391/384       Four-frame mode, phase 1, black level 1000,
                                                    count floor 1 and blend slope 8.
switch          16, 4, 16  3, 2, 3    1699/1664     Back-to-back strips with no idle cycle, phases
                                                    2, 1 and 3. Strip B has exactly two rows. The
                                                    packet after strip B follows its last beat at
                                                    once and changes mode, phase and thresholds.
                                                    Strip registers written inside strip A (mode in
                                                    row 0, agreement between rows 1 and 2) govern
                                                    strip B. A mode write just after the first beat
                                                    of strip B must not change strip B. Stream
                                                    registers change inside rows (black level and
                                                    the frame 9 gain in frame 6 of row A1, the
                                                    frame 2 gain inside frame 2 of row B1, offset
                                                    16383 inside frame 8 of row C1). Selects 9 and
                                                    12 are sent and must be ignored. Strip C has a
                                                    constant weight of 15.
gaps            16         4          1043/1024     Idle of 1 to 40 cycles on six frame-0 beats of
                                                    rows 1 to 3, and idle 300 before frame 8 of rows
                                                    1 and 3. A window read of a word that is not yet
                                                    written gives wrong pixels.
motion_edges    16, 4,     3, 3,      1604/1600     Phases 0 to 3, flat red 8000, green 1000 and
                4, 16      2, 2                     blue 1000 at reset gains. Frames other than
                                                    frame 0 read 14000 at sites 0, 1, 126 and 127 and
                                                    in the first and last rows, so the fallback is
                                                    used along every border. Every output pixel is
                                                    (8000, 1000, 1000).
pre_reset       16         4          1043/1024     Phase 2, black level 400, frame gains and
                                                    thresholds away from their reset values. Reset
                                                    cuts the traffic, and the output sent before it
                                                    must match the start of the expected beats.
post_reset      16         3          769/768       Sent from the first cycle after reset. Only the
                                                    mode (phase 1) is written, so every other
                                                    register must hold its reset value.
long_stall      16         8          2067/2048     Phase 3. Eight rows use every row slot twice,
                                                    for the long back-pressure and stall runs.
==============  =========  =========  ============  ================================================

Every case reaches weights of 0 and 16 and, except ``motion_edges``, values in
between. Across the cases the fallback is used at both side edges and in the first
and last rows of a strip.
