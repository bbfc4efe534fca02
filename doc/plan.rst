Sneezewort-PSC plan
====================

Sneezewort-PSC is the pixel-shift composite engine of the still-camera processor.
The camera takes either four raw frames offset by one sensor site, or sixteen frames
in four groups offset by half a site, and the block merges them into linear RGB: at
native resolution from four frames, at twice the linear resolution from sixteen.
Where a frame disagrees with the reference frame (frame 0), as it does where the
scene moved, the output falls back to an interpolation of the reference frame alone.
The block is one flat ASAP7 hard macro with eight fakeram_256x64 SRAMs, clocked at
941 ps at the slow corner.

This plan is the specification. The ports, the stream formats, reset and the outcome
of contention are in the interface document, and this one gives the function, the
architecture, the throughput budget, the floorplan and the clocking.

Function
--------

All arithmetic is on unsigned integers unless a field is stated as signed. ``>>`` is
a shift toward zero of a non-negative value. ``x`` is the site within the strip
(0 to 127) and ``r`` the row within the strip (0 at the row marked ``strip_first``).

Ingest
~~~~~~

Every sample ``s`` of a pixel beat of frame ``f`` becomes

.. code-block:: text

   v = max(s - black, 0)
   p = (v * gain[f] + 512) >> 10
   q = min(max(p + offset[f], 0), 16383)

with ``gain[f]`` unsigned 2.10 (so 1024 is unity and the rounding is half up) and
``offset[f]`` signed. ``q`` is the 14-bit sample that the row store keeps. The
registers in force are those of the interface's stream order.

Colour of each frame at each site
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sensor's colour filter is a 2x2 Bayer pattern. With Bayer phase ``p``
(``p[0]`` flips columns, ``p[1]`` flips rows), the reference frame's colour at site
``(x, r)`` is

.. code-block:: text

   cfa(x, r) = [R, G, G, B][2 * ((r ^ p[1]) & 1) + ((x ^ p[0]) & 1)]

so phase 0 is RGGB, 1 GRBG, 2 GBRG and 3 BGGR. Within a group of four, frame
``k`` (0 to 3) was shifted by one site right for ``k[0]`` and one site down for
``k[1]``, so it sees colour ``cfa(x + k[0], r + k[1])`` at site ``(x, r)``. Frame
``f`` of the sixteen-frame mode belongs to group ``g = f >> 2`` with ``k = f & 3``.
Each group therefore holds exactly one red, two green and one blue sample at every
site.

Fallback
~~~~~~~~

The fallback ``F`` is a bilinear interpolation of the reference frame (frame 0)
over the 3x3 neighbourhood of the site. Write ``c`` for the centre sample, ``h1``
and ``h2`` for the left and right neighbours, ``v1`` and ``v2`` for the neighbours
above and below, and ``d1`` to ``d4`` for the diagonals.

=================================  ===================  ===================  ===================
Centre colour                      F.R                  F.G                  F.B
=================================  ===================  ===================  ===================
red                                c                    (h1+h2+v1+v2+2)>>2   (d1+d2+d3+d4+2)>>2
blue                               (d1+d2+d3+d4+2)>>2   (h1+h2+v1+v2+2)>>2   c
green, red to left and right       (h1+h2+1)>>1         c                    (v1+v2+1)>>1
green, blue to left and right      (v1+v2+1)>>1         c                    (h1+h2+1)>>1
=================================  ===================  ===================  ===================

Borders are mirrored about the edge site, so the Bayer colour of every neighbour is
kept. Site ``-1`` reads site 1, site 128 reads site 126, row ``-1`` (above the first
row of the strip) reads row 1, and the row below the last row reads the row above
it. A strip has at least two rows, so the mirrored row always exists.

In sixteen-frame mode the same ``F`` of site ``(x, r)`` serves all four output
pixels of the site.

Agreement
~~~~~~~~~

The agreement unit counts the frames that lie within a signal-dependent threshold of
the reference, like the per-pixel count of historical frames within a threshold in
"Multimodal background subtraction exploiting color invariant and grayscale
information" (Section 3), where the threshold is a percentage of the pixel value.
For every frame ``f`` other than frame 0 (frames 1 to 3, or 1 to 15), with ``s_f``
its sample at the site and ``e = F[colour of frame f at the site]``:

.. code-block:: text

   t_f    = threshold_offset + ((e * threshold_gain) >> 8)
   agree  = |s_f - e| <= t_f
   count  = number of frames that agree            (0 to 3, or 0 to 15)
   w      = min(16, max(count - count_floor, 0) * blend_slope)

One weight ``w`` (0 to 16) serves every output pixel of the site.

Composite and blend
~~~~~~~~~~~~~~~~~~~

The composite ``C`` of a group takes the red and blue samples of its four frames as
they are, and the mean of its two green samples, ``(g1 + g2 + 1) >> 1``. In
four-frame mode the one group is frames 0 to 3. In sixteen-frame mode output pixel
``(2x + i, 2r + j)`` of site ``(x, r)`` uses group ``g = 2j + i``.

Each output channel is

.. code-block:: text

   out = (w * C + (16 - w) * F + 8) >> 4

which lies in 0 to 16383 and is sent in a 16-bit field.

Example
~~~~~~~

Phase 0 (RGGB), four-frame mode, site (0, 0) in a flat area with red 8000, green
1000 and blue 3000, all frames equal. Frame 0 sees red, frame 1 green, frame 2
green and frame 3 blue. The mirrored neighbourhood gives ``F = (8000, 1000, 3000)``
and ``C = (8000, 1000, 3000)``. With the reset thresholds every frame agrees
(``|s_f - e| = 0``), so ``count = 3``, ``w = min(16, 3 * 6) = 16`` and the output is
``C``.

Architecture
------------

.. code-block:: text

   west pins -> ingest -> input FIFO -> row store (8 SRAMs) -> bank select -> window file -> lane 0, lane 1 -> output -> east pins
                  |                         ^                                    ^
              configuration           refill scheduler ----------------------------+

============  ===================================  ==========================================================
Unit          Module                               Function
============  ===================================  ==========================================================
reset         psc_reset                            registers ``rst_n`` at the north edge and pipes it to the units
ingest        psc_ingest                           west-edge input flops, black level, gain and offset, three stages
configuration psc_config                           decodes configuration beats; stream and pending strip registers
row write     psc_row_write                        input FIFO, credit count and ``s_axis_tready``, SRAM write port
row store     psc_row_store, psc_sram              eight 256x64 SRAMs and their per-bank access muxes
refill        psc_refill                           issues SRAM reads for the window file, tracks write progress
window file   psc_window                           register file of samples, two write ports, 42 read ports
lanes         psc_lane (two), psc_agree,           one output pixel a cycle each
              psc_composite, psc_fallback,
              psc_blend
output        psc_output                           orders lane results into beats, skid buffer at the east edge
wrappers      psc_sram, psc_clock_gate             the SRAM macro and the ICGx1 clock gate cell
============  ===================================  ==========================================================

Ingest and output are plain pipelines. The row store, the refill scheduler and the
window file carry the design, because they decide both the throughput and the two
one-cycle paths that the architecture cannot pipeline.

Ingest and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Every ``s_axis`` input lands in a flop at the west edge, and ``s_axis_tready`` leaves
one. A transfer enters a fixed-latency pipeline of three stages that never stalls:
the input register, then the black-level subtraction and the gain product, then the
rounding, offset and saturation. A configuration beat updates its register as it
passes the stage that reads that register, so the stream order of the interface
holds with no extra control. The strip registers are copied into a pending set, and
the pending set travels with the first beat of every ``strip_first`` row into the row
store, where it is kept with the row (see Row information below).

Input FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~

A pixel beat leaves ingest into the input FIFO, and the SRAM write port takes one beat
(two SRAM words) a cycle from its head. ``s_axis_tready`` is a flop driven from a credit
count that covers every beat between the port and the FIFO's head, so it falls while
the FIFO still has room for all beats in flight. The FIFO also holds the longest time
that the head beat can wait for a bank, so a refill burst never stops the input by
itself.

Row store
~~~~~~~~~

One SRAM word holds four sites of one frame and one row (56 of its 64 bits). Sixteen
frames by four rows by 32 words fill the 2,048 words of the eight SRAMs exactly. Rows
are counted continuously across strips, and row ``r`` uses slot ``r mod 4``. Word
``k`` (sites ``4k`` to ``4k+3``) of frame ``f`` in row ``r`` lies at

.. code-block:: text

   bank    = { r[0], (f + k + r[1]) mod 4 }
   address = { r[1], f[3:0], k[4:2] }

The two words of an input beat, the same word of two consecutive frames, and the same
word of the reference frame in rows ``r-1`` and ``r+1`` each fall in two different
banks. While the lanes work on row ``r`` in banks ``{r[0], *}``, the input writes row
``r+1`` in the other four banks. The rules:

* The input may write row ``g`` only while ``g <= R + 2``, where ``R`` is the row that
  the refill reads. Row ``g`` reuses the slot of row ``g - 4``, which is then no longer
  needed.
* On the four banks of row ``R`` the refill has priority, which only delays an input
  that has run ahead into row ``R + 2``.
* On the other four banks the input has priority. A beat's bank pair moves by two
  every cycle, so a neighbour-row read waits at most one cycle.
* A beat that may not be written yet (the first rule) claims no bank, so it can never
  hold up the read that would free its slot.
* A read of any word of any frame waits until the input has written that word.
  The refill compares the row and beat position of the word with the input's own
  write position.

Row information
~~~~~~~~~~~~~~~

With the first beat of every row, the row store keeps for that slot the row's
``strip_first`` and ``strip_last`` flags and, for a ``strip_first`` row, the pending
strip registers. The refill reads them to mirror the neighbour rows, and the lanes
take the mode, Bayer phase and agreement fields with the first step of the strip's
first row. Because each slot keeps its own copy, a configuration packet for the next
strip can arrive while up to two rows of the current strip are still ahead of the
lanes.

Window file and refill
~~~~~~~~~~~~~~~~~~~~~~

The lanes work on two adjacent sites, lane 0 on an even site ``x`` and lane 1 on
``x+1``, one lane step at a time. The window file holds 18 slots, each a circular
buffer indexed by a site counter that runs on across rows and is taken modulo the
slot's depth, since 128 is not a multiple of most depths:

=====  ===============================  ========  ================
Slots  Content                          Depth     Read at
=====  ===============================  ========  ================
15     frames 1 to 15, row ``r``        W         x, x+1
3      frame 0, rows r-1, r and r+1     W + 3     x-1 to x+2
=====  ===============================  ========  ================

At W = 8 that is 153 entries of 14 bits (2,142 bits) and 30 + 12 = 42 read ports. The
read pointer of the next step is registered and decoded one-hot a cycle ahead, so a
read is one AND-OR level per port, and the mirrored border sites (``x-1`` at site 0,
``x+2`` at site 126) are chosen in the same decode.

Each of the two write ports takes two SRAM words from two different banks in a cycle,
so the file takes up to four words a cycle. The refill issues reads in a fixed order
for each word column ``k`` of row ``R``: the neighbour words (rows ``R-1`` and ``R+1``,
mirrored at the strip's first and last rows), then the frame words in pairs of
consecutive frames ``(0,1), (2,3), ...``. It issues the first two operations of that
order in each cycle when their banks, write progress and window entries allow. A word
read in one cycle is written into the file at the end of the next, through the bank
select, and this is one of the two one-cycle paths of the design.

A word may land in a slot only after the lanes have read the oldest sites that it
replaces, and must land before the lanes need it. W sets the width of that write
window. At W = 6 a word has about one lane step, and larger W gives more freedom.
The window for each W is derived under Throughput.

Lanes
~~~~~

Each lane takes its operands for one step (the 15 frame samples of its site and the
3x3 reference neighbourhood) into operand flops, then computes the fallback, the
agreement count and weight, the composite and the blend over a few pipeline stages.
In four-frame mode a lane step is one cycle. In sixteen-frame mode a lane keeps its
operands for four cycles and produces the four output pixels of its site, one a cycle,
choosing group ``g`` for each. The lanes advance together, and their clock gate closes
when the output has no room.

Output
~~~~~~

The output unit orders the lanes' pixels into beats (in sixteen-frame mode two lane
cycles give the four beats of a group), puts them in a small FIFO, and sends them
through a two-entry skid buffer at the east edge. Only the skid buffer samples
``m_axis_tready``, and the lanes see a registered ready with enough FIFO room for
everything in flight.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The RTL is Verilog-2005, one module per file, with active-high synchronous resets
named ``reset`` and every flop on ``clk`` or on a gated copy of it from
``psc_clock_gate``. Samples are 14 bits. The top ``psc`` instantiates ``psc_reset``,
``psc_ingest``, ``psc_row_buffer`` (which holds ``psc_row_write``, ``psc_row_store``
with eight ``psc_sram`` in ``gen_bank[0..7]``, ``psc_refill`` and ``psc_window``),
the lanes and ``psc_output``, and passes ``WINDOW_DEPTH`` (default 8, legal 6 to 12)
to ``psc_row_buffer``. ``scan_out`` is tied low in the RTL, and the flow stitches the
chains to it.

``psc_reset`` registers ``~rst_n`` once at the north edge into ``reset_early`` and
again into ``reset``. The units reset on ``reset``. ``s_axis_tready`` and the skid
buffer's valid flops reset on ``reset_early``. ``psc_clock_gate`` (ports ``clk``,
``enable``, ``scan_en``, ``gated_clk``) wraps ICGx1_ASAP7_75t_R, and every enable
includes ``reset``.

The strip registers travel as one 34-bit bundle, named ``*_strip_config``:

=======  ==================
Bits     Field
=======  ==================
0        sixteen
2:1      bayer phase
16:3     threshold offset
24:17    threshold gain
28:25    count floor
33:29    blend slope
=======  ==================

Ingest to row buffer:

===================  =====  ================================================================
Signal               Width  Meaning
===================  =====  ================================================================
ingest_accept        1      a beat (pixel or configuration) was transferred at the last edge
                            (ingest stage-1 valid), and takes a credit
ingest_config_done   1      a configuration beat leaves ingest and returns its credit
pixel_valid          1      a processed pixel beat enters the input FIFO, always taken,
                            three cycles after its ``ingest_accept``
pixel_samples        112    sample ``i`` (site ``8b+i``) in bits ``14i+13:14i``
pixel_frame          4      frame index from TUSER
pixel_tlast          1      last beat of the row
pixel_strip_first    1      TUSER bit 5 (read on the row's first beat)
pixel_strip_last     1      TUSER bit 6 (read on the row's first beat)
pixel_strip_config   34     pending strip registers at this beat, in stream order
===================  =====  ================================================================

``s_axis_tready`` is a flop in ``psc_row_write``, and ingest registers
``s_axis_tvalid & s_axis_tready`` as its stage-1 valid.

Row buffer to lanes:

===================  =====  ================================================================
Signal               Width  Meaning
===================  =====  ================================================================
step_valid           1      the operands of the next lane step are in the window file
step_take            1      (from the lanes) the operands are loaded at the end of this
                            cycle, only with ``step_valid``
step_reference       168    frame 0, bits ``14*(4j+i)`` up, row ``j`` (0 is ``r-1``, 1 is
                            ``r``, 2 is ``r+1``) and site ``i`` (0 is ``x-1`` to 3 is
                            ``x+2``), mirrored at the borders
step_frames          420    frames 1 to 15, bits ``14*(2(f-1)+lane)`` up, lane 0 at site
                            ``x`` and lane 1 at ``x+1``
step_x               7      site of lane 0 (even)
step_row_parity      1      bit 0 of the row within the strip
step_strip_first     1      flags of the step's row
step_strip_last      1
step_strip_config    34     strip registers of the step's strip
===================  =====  ================================================================

``step_reference`` and ``step_frames`` come straight from the read multiplexers, and
the rest of the step information from flops. The lanes' operand flops capture them
all on ``step_take``.

Reset, clock gates and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is registered at the north edge and piped to the units, which reset their
control state only. ``s_axis_tready`` and the skid buffer's valid flops take the reset
one stage earlier than the units, so the input stops accepting before any unit enters
reset and the output stops presenting beats at the same time. The scan flops have no
reset pin, so the piped reset also opens every clock gate, or a closed gate would keep
its flops out of reset. Clock gates (ICGx1 with SE on ``scan_en``) sit on each lane
and on the file's write groups. The SRAMs are disabled while ``scan_en`` is high. Full
scan is inserted by the flow, in eight chains balanced by length.
