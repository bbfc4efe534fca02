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

   v = max(s - black[c], 0)
   p = (v * gain[f] + 512) >> 10
   q = min(max(p + offset[f], 0), 16383)

with ``black[c]`` the black level of the sample's channel ``c`` (below),
``gain[f]`` unsigned 2.10 (so 1024 is unity and the rounding is half up) and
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

Ingest needs one more distinction, because a sensor's two greens can sit at
different black levels. The channel ``c`` of a sample is the index that
``cfa(x + k[0], r + k[1])`` looks up in ``[R, G, G, B]``:

.. code-block:: text

   c = 2 * (((r + k[1]) ^ p[1]) & 1) + (((x + k[0]) ^ p[0]) & 1)

so 0 is R, 1 is Gr (green on a row with red), 2 is Gb (green on a row with blue)
and 3 is B. Here ``k = f & 3`` in both modes, ``r`` is the row within the strip and
``p`` is the strip's Bayer phase, which the interface defines for every beat,
including beats that follow a mode write between strips.

The half-site offsets of the groups do not enter. The frame DMA removes only
whole-site offsets by its addressing (interface document, section Rows and
strips), so sample ``x`` of frame ``f`` comes from photosite ``(x + k[0], r + k[1])``
of the sensor whatever the half-site shift of its group, and it sits under that
photosite's filter. A half-site shift moves the scene over the sensor, never the
filter over the samples.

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
ingest        psc_ingest                           west-edge input flops, black level by channel, gain and offset, three stages
config        psc_config                           decodes configuration beats; stream and pending strip registers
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
one. A transfer enters a fixed-latency pipeline that never stalls: the input register,
then the black-level subtraction, then the gain product (which leaves its stage in
carry-save form, with only the low fraction resolved), then the rounding, offset and
saturation. A pixel beat reaches the input FIFO three cycles after it was registered
at the port. A configuration beat updates its register as it
passes the stage that reads that register, so the stream order of the interface
holds with no extra control. The strip registers are copied into a pending set, and
the pending set travels with the first beat of every ``strip_first`` row into the row
store, where it is kept with the row (see Row information below).

``psc_config`` holds the four black levels as ``black_level`` (R), ``black_gr``,
``black_gb`` and ``black_b``, and takes its data from ``input_data[77:16]``. A
select 1 write loads all four from bits 29:16. Since ``x[0] = i[0]``, the even
samples of a beat share one channel and the odd samples another, so ingest picks
two 14-bit levels a beat, one for the even and one for the odd sites. Each is a
4:1 select over the four level registers, placed in the input stage ahead of the
subtraction.

The longest path of the input stage therefore no longer starts at the level
registers. It starts at the flops that the select lines are decoded from
(``row_start``, the registered TUSER ``input_user`` with the frame bits and
``strip_first``, the pending phase ``bayer_phase`` and ``strip_phase``), and runs
through the channel decode, the buffers of the select lines, the 4:1 select, the
15-bit subtraction and the clamp into the level flops. We estimated the input
stage from a mapping of ``psc_ingest`` on its own, with ASAP7 LVT cells at SS,
ideal clocks, no wires and the 28 ps setup uncertainty:

====================================  ============  ==========
Path into the level flops             Arrival (ps)  Slack (ps)
====================================  ============  ==========
release 1.0, from ``black_level``     660           +241
release 1.1, from ``row_start``       790           +111
release 1.1, from ``input_user``      784           +116
release 1.1, from ``bayer_phase``     769           +132
release 1.1, from ``strip_phase``     761           +139
release 1.1, from a level register    616           +284
====================================  ============  ==========

The change thus costs about 130 ps of the 900 ps that the stage has after
uncertainty and setup, and leaves about 110 ps for placement and wires. Each
select line drives the select of four samples of 14 bits, and an unbuffered row
bit (38 loads on one gate) made the same path fail by 64 ps in the estimate, so
the ECO's repair must buffer the select lines. These figures are estimates
without wires, and the routed figures of the same endpoints
(``gen_sample[*].level``) are given in the ECO's run record, by timing class.

The select needs ``r[0]`` and the strip's phase ``p``, which ingest keeps itself:

* ``row_start`` says that the next pixel beat is the first of a row. Reset and a
  pixel beat with TLAST set it, and any other pixel beat clears it. Configuration
  beats leave it alone.
* ``row_parity`` holds ``r[0]`` and ``strip_phase`` holds ``p`` (2 bits). Both are
  loaded by the first beat of a row: a ``strip_first`` row loads 0 and the pending
  phase, and any other row flips the parity and keeps the phase.
* The first beat of a row uses the values that it loads, by bypass, so it needs no
  extra cycle. The first beat of a ``strip_first`` row thus takes ``r = 0`` and the
  pending phase as it stands after every configuration beat ahead of it.

A mode write between strips reaches the pending phase after the last beat of the
previous strip has left the input stage, and the next strip's first beat picks it
up. The lanes may still be working on the previous strip at that time, but its
samples were ingested with the old phase. Reset sets ``row_start`` and clears
``row_parity`` and ``strip_phase``, and the stream must then start with a
``strip_first`` row.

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
* The input goes first on every bank unless it has run ahead into row ``R + 2``, which
  shares the refill's four banks. Then the refill goes first, which only delays an
  input that is ahead. An input that writes row ``R`` (at a row change, when the refill
  has moved on to the row that the input is still finishing) or row ``R + 1`` must
  never lose a cycle, because the lanes wait for it.
* A beat's bank pair moves by two every cycle, so a neighbour-row read waits at most
  one cycle.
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

At W = 6 that is 117 entries of 14 bits (1,638 bits), 153 at W = 8, and 30 + 12 = 42
read ports. The read pointer of the next step is registered and decoded one-hot a
cycle ahead, so a read is one AND-OR level per port, and the mirrored border sites
(``x-1`` at site 0, ``x+2`` at site 126) are chosen in the same decode.

Each of the two write ports takes two SRAM words from two different banks in a cycle,
so the file takes up to four words a cycle, on four word lanes. The refill issues reads
in a fixed order for each word column ``k`` of row ``R``: the neighbour words (rows
``R-1`` and ``R+1``, mirrored at the strip's first and last rows), then the frame words
in pairs of consecutive frames ``(0,1), (2,3), ...``. It issues the first two operations
of that order in each cycle when their banks, write progress and window entries allow.
A word read by the SRAM at one edge is written into the file at the next, through the
bank select, and this is one of the two one-cycle paths of the design. The Refill
schedule section gives the details.

A word may land in a slot only after the lanes have read the oldest sites that it
replaces, and must land before the lanes need it. W sets the width of that write
window. At W = 6 a word has about one lane step, and larger W gives more freedom.
The window for each W is derived under Throughput.

Lanes
~~~~~

Each lane takes its operands for one step (the 15 frame samples of its site, the
3x3 reference neighbourhood and the site's centre colour) into operand flops, then computes the fallback, the
agreement count and weight, the composite and the blend over seven pipeline stages:
fallback and composite, threshold, bounds, compare and count, weight, blend products
and blend sum. Products cross stage boundaries in carry-save form, because a 26-bit
carry-propagate add alone takes about 420 ps at the slow corner. The lane control
decodes the centre colour from the row parity and the strip's colour bits as the
step is taken, and each lane keeps its own copy, so the colour select of the
composite starts at a flop beside the lane.
In four-frame mode a lane step is one cycle. In sixteen-frame mode a lane keeps its
operands for four cycles and produces the four output pixels of its site, one a cycle,
choosing group ``g`` for each. The lanes advance together, and their clock gate closes
when the output has no room.

Output
~~~~~~

The output unit orders the lanes' pixels into beats (in sixteen-frame mode two lane
cycles give the four beats of a group) in its assembly registers and sends them
through a two-entry skid buffer at the east edge. Only the skid buffer samples
``m_axis_tready``. The whole lane pipeline stalls together and writes at most one beat
for each cycle that it advances, so the lanes advance on a registered ready that says
the skid buffer has a spare entry, and no FIFO is needed between them.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The RTL is Verilog-2005, one module per file, with active-high synchronous resets
named ``reset`` and every flop on ``clk`` or on a gated copy of it from
``psc_clock_gate``. Samples are 14 bits. The top ``psc`` instantiates ``psc_reset``,
``psc_ingest``, ``psc_row_buffer`` (which holds ``psc_row_write``, ``psc_row_store``
with eight ``psc_sram`` in ``gen_bank[0..7]``, ``psc_refill`` and ``psc_window``),
the lanes and ``psc_output``, and passes ``WINDOW_DEPTH`` (6 in this design, legal 6 to 12)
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
its flops out of reset. Clock gates (ICGx1 with SE on ``scan_en``) sit on every entry
of the window file, on the operand flops and the pipeline of each lane and of the lane
control, and on the output assembly registers. The SRAMs are disabled while ``scan_en`` is high. Full
scan is inserted by the flow, in eight chains balanced by length.

Refill schedule
---------------

The refill reads the window file's words one word column at a time. For column ``k``
of row ``R`` it issues a fixed list of operations, in this order:

==================  ========================================  =====  ===================================
Operation           SRAM words, word ``k``                    Lanes  Slots written
==================  ========================================  =====  ===================================
upper neighbour     frame 0 of row ``R-1``                    0      reference ``r-1``
lower neighbour     frame 0 of row ``R+1``                    2      reference ``r+1``
pair ``i``, even    frames ``2i`` and ``2i+1`` of row ``R``   0, 1   frames ``2i`` and ``2i+1``, with
                                                                     frame 0 in reference ``r``
pair ``i``, odd     frames ``2i`` and ``2i+1`` of row ``R``   2, 3   frames ``2i`` and ``2i+1``
==================  ========================================  =====  ===================================

There are eight pairs in sixteen-frame mode and two in four-frame mode. On the first
row of a strip the two neighbour operations become one read of row ``R+1``, and on the
last row one read of row ``R-1``. That word goes to both neighbour slots through lanes 0
and 2, which select the same bank. If a strip has one row, which the interface forbids,
the last-row rule wins.

Each cycle the refill issues the head of the list and, if it may, the operation after
it. The second one can belong to column ``k+1`` only when it is that column's upper
neighbour in the same row. Two operations issued together never share a lane or a
bank, so each slot has exactly one source. Frame ``f`` is written from lane ``f mod 4``,
the upper neighbour and frame 0 from lane 0, and the lower neighbour from lane 2.

An issued read lands two cycles later. The issue cycle loads the SRAM pin registers,
the SRAM reads at the next edge, and at the end of the following cycle the word passes
the registered bank select (one 8:1 AND-OR per lane) and the word-position select (one
4:1 AND-OR per lane and slot depth) into four consecutive entries of its slot. Each
entry has its own clock gate.

Conditions
~~~~~~~~~~

An operation of column ``k`` issues only when all of these hold:

* The input has written every frame of column ``k`` of row ``R`` and, unless ``R`` is
  the last row of its strip, frame 0 of column ``k`` of row ``R+1``. The refill compares
  the column with the input's row and beat position from the cycle before.
* The lanes have taken the last step that reads the entries the word replaces (the
  write window below).
* No input beat holds its bank (below).

A whole column waits for its last word, which costs nothing because the lanes need
the whole column before the first step that uses it.

The input and the refill share banks as follows. The input beat is the head of the
input FIFO, in row ``g``.

=================  ==============================================================
Input row ``g``    Outcome
=================  ==============================================================
``R+1``            Input first. A neighbour read avoids the beat's two banks. The
                   beat's bank pair moves by two each beat and the two neighbour
                   words lie two banks apart, so each waits at most one cycle.
``R``              Input first, and a pair read avoids the beat's banks. This
                   happens at a row change, when the refill has moved on to the row
                   that the input is still finishing.
``R+2``            Refill first. The input holds in every cycle in which a pair
                   read may issue.
``R+3``            The beat may not be written. It holds no bank.
=================  ==============================================================

The input and the refill decide from registered state, and the input only holds. An
input that writes row ``R`` must go first. The lanes are waiting for that input, so
every cycle it lost would be lost at the output.

Write window
~~~~~~~~~~~~

We number a lane step by the site ``x`` of lane 0. The step reads the frame entries of
sites ``x`` and ``x+1`` and the reference entries of ``x-1`` to ``x+2``. Slot entries
follow a site counter that runs on across rows, so the next row's column 0 behaves like
column 32.

Word ``k`` of a frame slot (depth ``W``) replaces sites ``4k-W`` to ``4k+3-W``. The
last of these is read by step ``4k-2D``, with ``D = floor((W-2)/2)``, and the word is
first read by step ``4k``. A reference word (depth ``W+3``) replaces sites up to
``4k-W``, last read by step ``4k-2D-2``. It is first read by step ``4k-2``, or by step
0 for column 0 because site 128 is mirrored to 126. Frame 0 of row ``r`` arrives with
frame 1 in pair 0, so it must respect both windows. A word may be written in the cycle
in which the last step that reads the old entry is taken, and must be written before
the cycle in which its first reading step is taken.

The table gives the step that must have been taken before a word may land. Frame
words must land before step ``4k`` is taken, and reference words and pair 0 before
step ``4k-2``.

======  ===  ==========  ==============  ==========
W       D    Frame word  Reference word  Pair 0
======  ===  ==========  ==============  ==========
6, 7    2    4k-4        4k-6            4k-4
8, 9    3    4k-6        4k-8            4k-6
10, 11  4    4k-8        4k-10           4k-8
12      5    4k-10       4k-12           4k-10
======  ===  ==========  ==============  ==========

Each word has ``D`` lane steps in which to land, and pair 0 has ``D-1``. An odd ``W``
gives no more room than ``W-1``, because the lanes move two sites a step.

The refill keeps the distance between the lanes and its own column as a count of steps
taken less twice the column being issued. Neighbour reads go once that count reaches
``-D``, pairs once it reaches ``1-D``, and the next column's upper neighbour once it
reaches ``2-D``. On the other side, ``step_valid`` rises once the frame words of column
``x/4`` and the reference words up to column ``(x+2)/4`` have landed. The last step of
a row needs no reference word of the next row.

A take reaches the issue logic one cycle late. From a take to the next step that needs
the words it released there are then four cycles, one each for the take register, the
SRAM pin registers, the SRAM read and ``step_valid``. That is exactly one sixteen-frame
lane step. At W = 6 pair 0 has a single issue cycle, the first one after the take of
step ``4k-4`` is registered.

Example
~~~~~~~

W = 6, sixteen-frame mode, input one row ahead, lanes taking a step every four cycles.
Step ``4k-4`` is taken in cycle 0.

=====  ==========================================  ==================================
Cycle  Refill issues                               Lanes
=====  ==========================================  ==================================
0                                                  take step ``4k-4``
1      pairs 0 and 1 of column ``k``
2      pairs 2 and 3
3      pairs 4 and 5 (pairs 0 and 1 land)
4      pairs 6 and 7                               take step ``4k-2`` (frame 0 of
                                                   column ``k`` is in)
5      upper neighbour of column ``k+1``
6      lower neighbour of column ``k+1``, or in
       cycle 7 if the input beat holds its bank
8                                                  take step ``4k``
9      pairs 0 and 1 of column ``k+1``
=====  ==========================================  ==================================

The refill is busy for six or seven cycles of every eight.

Throughput
----------

In sixteen-frame mode a lane step covers two sites and gives eight pixels in four
cycles, so a row of 64 steps takes 256 cycles, the same as the 256 input beats of the
row. The output rate is then two pixels a cycle less the cycles that the lanes lose.

The lanes start row ``r`` once column 0 of row ``r`` and frame 0 of column 0 of row
``r+1`` are in the store, so in the steady state the input runs about one row ahead.
It writes row ``r+1`` in the other half of the store, where it goes first, and it
loses no cycle. The refill keeps up with a step every four cycles at every W from 6
(the example above). The budget for a row in the steady state:

==========================================================  ===================
Cause                                                       Cycles lost a row
==========================================================  ===================
refill in the middle of a row (four-cycle loop, one step)   0
row change: two cycles to load the new row's flags,         0
absorbed by the extra step of column 0's reference words
input against neighbour reads (input goes first)            0
input still writing row ``R`` at a row change (input        0
goes first)
mirrored rows at the first and last row of a strip (one     0
read for both neighbours)
configuration beats in the stream                           one per beat
==========================================================  ===================

The target of 1.9 pixels a cycle allows 13.5 cycles a row. Configuration beats take an
input cycle each, and with the input one row ahead that cycle is lost at the output
too. The bench's sustained workload has ten rows and a 19-beat configuration packet
between its two strips. It measures 1.985 pixels a cycle at every W from 6 to 12,
which is 19 cycles below 2 over the run.

In four-frame mode a lane step gives two pixels, and the lanes could take a step every
cycle. The four-cycle loop between a take and the step that needs the released words
then sets the rate, and at W = 12 the refill itself does (four operations a column,
with the two neighbour reads in separate cycles while the input writes).

=======  ============================  =================
W        Steps a cycle                 Pixels a cycle
=======  ============================  =================
6, 7     2 in 5 cycles                 0.8
8, 9     2 in 4 cycles                 1.0
10, 11   3 in 4 cycles                 1.5
12       refill bound, about 0.82      about 1.63
=======  ============================  =================

Each figure is the least rate over a run of several strip rows with TVALID and
``m_axis_tready`` held high, measured from the first to the last output beat. At
W = 12 it is at least 1.6.

The input is faster than the lanes in this mode and waits at the overwrite rule, so
these rates hold with the input always valid. At the planned W = 8 the bench's
four-frame run measures 1.016 pixels a cycle.

Size and window depth
---------------------

The window depth W moves the size of the design the most, and any W from 6 to 12
keeps the sixteen-frame rate (Throughput). We set it from synthesis of the full RTL
with the flow's settings (flow/config.mk) and the slow-corner libraries, before scan
and placement. The first counts carried about 5,900 cells of full adders and tie
cells that served no function, because constants stopped at module ports (run
w6-ties). With constants propagated across the ports:

=====  ==================  ===========================
W      Synthesised cells   Cell and SRAM area (um2)
=====  ==================  ===========================
6      53,083              12,702
7      54,195              12,882
8      55,055              13,054
=====  ==================  ===========================

The plan aimed at about 50,000 placed cells. W = 6 is the nearest and is the
design's depth. The floorplan step removes the 3,929 buffers of synthesis, and the
placed design at W = 6 holds 50,799 standard cells, taps aside (run w6-place). The
clock tree and hold repair add a few thousand more. The excess over the first estimate is in the
datapath: the eight 14 by 12 bit gain products of ingest (about 1,100 cells each)
and the lanes, whose products and sums cross stage boundaries in carry-save form to
meet 941 ps. Nothing was added or removed to move the count. At W = 6 the four-frame
rate is 0.80 pixels a cycle (Throughput).

Timing budgets
--------------

The clock is 941 ps at the slow corner (SS, 0.63 V, 100 C), with 28 ps of setup and
8 ps of hold uncertainty and 5% on-chip variation on cells and nets, early and late.
The SRAM has a typical view only, so its clock-to-output delay carries 10% instead
(218 ps in the view, 196 to 240 ps derated). In releases 1.0 and 1.1 its setup and
hold checks are the view's flat 50 ps at every input, with no derate. Release 1.2
derates those checks by 10% as well, to 55 ps. All port budgets count from the mean
clock arrival at the registers, as the constraints state them.

==================================  ===========  ==========================================
Interface or path                   Outside      Left inside the block
==================================  ===========  ==========================================
s_axis inputs and s_axis_tready     612 ps       329 ps less 28 ps of uncertainty, so
                                                 every input lands in a flop at the west
                                                 edge and TREADY leaves one
m_axis outputs and m_axis_tready    400 ps       513 ps, for one flop and the pin buffer
                                                 on each side of the east edge
rst_n (function mode)               470 ps       half the period, to the flop at the
                                                 north edge
scan_en, scan_in, scan_out          282 ps       the scan enable tree in function mode
(function mode)
every port in shift mode            2.0 ns       of the 10 ns shift period
==================================  ===========  ==========================================

``rst_n`` and the scan ports have no budget in the specification, so we give them
one that the chip can meet: half a period for a reset that is registered at once, and
30% for the scan enable, which spreads to every scan flop.

Two paths are fixed at one cycle by the architecture and carry no timing exception:

* SRAM read data through the bank select into a window file entry. The SRAM's clock
  to output is 218 ps, 240 ps with the 10% derate, which leaves about 600 ps for an
  8:1 AND-OR bank select, a 4:1 word-position select and the wire from the macro's
  pin to the channel between the SRAM columns.
* A registered, one-hot read pointer through the read AND-OR of a slot (at most 9
  entries at W = 6) into the lane operand flops. The pointer drives about 420 loads
  a bit, so the flow must build a buffer tree for it rather than a chain.

A short script (``scripts/onecycle_paths.tcl``) reports the worst slack of both
classes from the routed database at each corner, and fails on an exception that
touches either.

Guard band
~~~~~~~~~~

The block is signed off alone, with ideal drivers and loads at its ports, and the
chip times it again flat, with the chip's wires and tree around it. The slack that
the block keeps at its own sign-off must cover what changes between the two, and
the spread between the flow's own final timing and sign-off's:

================================================  =======  =======
Source of the difference                          Hold     Setup
================================================  =======  =======
flat chip timing against the block alone: hold    6 ps     --
inside a block read 4 to 6 ps worse at a flat
top on this kit (the sign-off command's notes on
closing)
spread between the flow's final timing and        2 ps     2 ps
sign-off's on one database, once the flow reads
the constraints against the routed tree (0.5 ps
at FF hold on the first-pass database between a
two-corner and a one-corner session; 6.1 ps with
the constraints that the flow wrote after the
tree, run closure-probe)
the chip's clock at the block's clock pin and     --       8 ps
the chip's wires at the ports, not measured
here: the rest of the 10 ps of setup that chip
integration asks the block to keep
guard band                                        8 ps     10 ps
================================================  =======  =======

The guard band holds in both modes and at every corner, ports included. It stands
as goals on ``hold_slack_ns`` (at least 8 ps) and ``setup_slack_ns`` (at least
10 ps) in the sign-off configuration, so that a run below it fails. The flow
repairs to more than this before routing (``HOLD_SLACK_MARGIN`` of 12 ps at the
clock tree and at global route; ``SETUP_SLACK_MARGIN`` of 20 ps at the clock tree
and 30 ps at global route), since in the first pass routing took about 18 ps of
setup off the global-route estimate at SS.

Floorplan
---------

The outline is 1.6 tall to 1 wide and was sized at 46% utilisation, counting the
standard cells and the SRAMs over the core, from the first synthesis at W = 6:

==========================================  ===========
Item                                        Area (um2)
==========================================  ===========
synthesised standard cells                  7,198
growth from plain to scan flops             577
tap and tie cells                           170
eight SRAMs (16.72 x 42 um each)            5,618
total                                       13,563
==========================================  ===========

13,563 um2 at 46% asks for a core of 29,485 um2. On the ASAP7 grids (0.27 um rows,
0.054 um sites) with a 2.16 um ring between die and core that gives the frozen
outline:

=====  =======================================  ====================
Item   Corners (um)                             Size (um)
=====  =======================================  ====================
die    (0, 0) to (139.05, 222.48)               139.05 x 222.48
core   (2.16, 2.16) to (136.89, 220.32)         134.73 x 218.16
=====  =======================================  ====================

The core area is 29,393 um2, so the sizing point is 46.1%. Placement, timing repair
and the clock tree add buffers on top of that.

The floorplan follows the data flow from west to east. The SRAMs stand in two columns
of four, banks 0 to 3 (even rows) in the west column and banks 4 to 7 (odd rows) in
the east column. The west column is mirrored (MY), so that the pins of both columns,
which all sit on one edge of the macro on M4, face the 33.7 um channel between them.
The bank select and the window file are placed in that channel. Ingest and the input
FIFO fill the strip between the west edge and the west column (about a fifth of the
core width), and the lanes and the output fill the 42 um between the east column and
the east edge.

==================  ==============  ======================  =============
Item                Orientation     x (um)                  y (um)
==================  ==============  ======================  =============
banks 0 to 3        MY              27.76 to 44.48          12.19, 64.22,
                                                            116.26, 168.29
banks 4 to 7        R0              78.16 to 94.88          the same
==================  ==============  ======================  =============

Every SRAM has a placement keep-out of 2.16 um left and right and 1.08 um above and
below, which also cuts the rows so that taps stand at the row ends. The stream pins
are centred on their edges on M4, ``s_axis`` on the west and ``m_axis`` on the east,
and the clock, reset and scan pins sit on the north edge on M5. The lane operand bus
crosses the east column on M6, the only free horizontal layer over the macros.

Signals route on M2 to M7. The supply is a grid of rails on M1 and M2 with straps on
M5 (0.12 um at a 5.4 um pitch), M6 and M7 (0.288 and 0.544 um at 10.8 um) and M8 and
M9 (1.6 um at 21.6 um), fed over VDD and VSS block pins on the M9 straps. Over the
SRAMs, whose supply pins are M4 bars, M5 straps at a 2.16 um pitch join the bars to
M6. The IR-drop analysis takes each SRAM's power from its Liberty view at the
sixteen-frame workload, 3.0 mW each (sign-off's power check on run w6-route-eco), and
must stay within 3% of the supply on each rail. The first grid, with M5 at 10.8 um and M6 and M7 at 21.6 um,
dropped 7.49% at the SRAM of bank 5 (run w6-route-eco); halving both pitches cut the
flow's estimate of the drop by a factor of 4.2 (run pdn-probe).

Clocking
--------

There is one clock, which enters at the north edge. The tree is built with BUFx12 and
BUFx8 cells, with the clock wires estimated on M5. The SRAM clock pins are taken off
the clock net before the tree is built and hung on the register tree afterwards, so
that the macros and the window file flops, which exchange data in one cycle both ways,
see the same insertion delay. The clock gates of the window file entries and of the
lanes are sinks of the same tree. The constraints are read again once the tree is
built, so that the port budgets count from the propagated mean arrival, and timing
and hold are then repaired.

Scan shifts at 100 MHz through eight chains balanced by length (989 and 990 flops at
W = 6). The chains are stitched by location after global placement, and the SRAMs are
disabled while ``scan_en`` is high.

Freeze
------

The RTL is frozen. The frozen RTL is the content of ``rtl/`` at commit 4bc3d37
(``WINDOW_DEPTH`` = 6), which run closure built. It differs from the first freeze at
caa75f9, which the runs from w6-place to first-pass built, only in the lanes' colour
registers (Lanes): the composite select was the setup limit of first-pass. Any later
change needs a reason from a report, a review finding or a failing test, named in
its commit.

The outline is frozen with it. At 46% utilisation and 1.6 tall to 1 wide (Floorplan):

=====  =======================================  ====================
Item   Corners (um)                             Size (um)
=====  =======================================  ====================
die    (0, 0) to (139.05, 222.48)               139.05 x 222.48
core   (2.16, 2.16) to (136.89, 220.32)         134.73 x 218.16
=====  =======================================  ====================

Release 1.1 changes ingest and its configuration registers (``psc_ingest`` and
``psc_config``), to a black level by channel (Ingest). Since the
macro is with chip integration, the change is made as an ECO on the release 1.0
layout. ``rtl/`` stays as frozen, and the change is a patch that the build applies
to a copy of it.

1.2 GHz speed grade
-------------------

Release 1.2 is a faster speed grade of release 1.1: the same function, black level by
channel included, closed at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C, in the same outline
with the same pins, so that it drops into the same place on the chip. It is a new
hardening of release 1.1's RTL (``rtl/`` with the ECO's patch), synthesised at 833 ps
and built in ``build/fast`` by the targets of ``fast/fast.mk``. The grade's settings
(``fast/config.mk``) take release 1.0's settings and hook scripts and change only what
the grade needs, so the outline, the SRAM placement, the pins and the supply grid come
from the same floorplan and grid scripts. Releases 1.0 and 1.1 are built as before.
Only the specification's clock and input stream budget change, and every other limit
holds, the guard band of 10 ps of setup and 8 ps of hold included.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

==================================  ===========  ==========================================
Interface or path                   Outside      Left inside the block
==================================  ===========  ==========================================
s_axis inputs and s_axis_tready     542 ps       291 ps less 28 ps of uncertainty (38 ps
                                                 less than at 941 ps)
m_axis outputs and m_axis_tready    400 ps       433 ps less 28 ps of uncertainty, so
                                                 405 ps (108 ps less than at 941 ps)
rst_n (function mode)               416 ps       half the period
scan_en, scan_in, scan_out          250 ps       30% of the period, as before
(function mode)
every port in shift mode            2.0 ns       of the 10 ns shift period, unchanged
register to register                --           805 ps less setup time and skew
==================================  ===========  ==========================================

The grade's constraints are ``constraints/fast/func.sdc``, which differs from release
1.0's in these figures and in the SRAM's setup and hold checks, which carry 10%
(Timing budgets). Shift mode has ``constraints/fast/shift.sdc``, release 1.0's shift
constraints with the same SRAM check derate.

Path classes
~~~~~~~~~~~~

We timed release 1.0's and release 1.1's final databases with the grade's constraints
and their own extracted parasitics, with no repair (run fast-probe, the flow's slow
corner with the clock propagated). Each class below gives its worst slack at sign-off
in run closure, at 833 ps on release 1.1's layout, and how the grade closes it.

==============================  ==========  ==========  ===========================================
Class (worst path)              941 ps      833 ps      How the grade closes it
==============================  ==========  ==========  ===========================================
input port to register          +40.2 ps    -0.1 ps     register clocked near the mean at FF as
(``s_axis_tdata`` to                                    well as at SS, so that hold needs fewer
``input_data``)                                         buffers on the port path (below)
register to register            +63.2 ps    -44.8 ps    synthesis at 833 ps and SLVT by the
(``reference`` to                                       repairs
``u_agree/fallback_1``)
composite select (``group_0``   +84.2 ps    -24.5 ps    as above
to ``composite_1``)
gain product (``level_gain``    +72.4 ps    -35.6 ps    as above
to ``product_round``)           (1)         (2)
black level (``input_user``,    +20.2 ps    -87.8 ps    a new placement of the select beside the
``row_start`` and the phases    (3)                     subtractor, synthesis at 833 ps, SLVT; an
to ``gen_sample[*].level``)                             RTL change if the first placement misses
reset to the level registers    --          -57.9 ps    the reset's buffer tree, built anew
(``u_config/black_level``)
``m_axis_tready`` to the        +55.2 ps    -53.3 ps    a buffer tree for the 40 enables, hold
output skid registers           (1)                     buffers kept off the path, register
                                                        clocked near the mean
row store access                +102.6 ps   -5.4 ps     synthesis at 833 ps
``s_axis_tready`` out           +100.0 ps   +63.1 ps    nothing needed
output data to ``m_axis``       --          +212.4 ps   nothing needed
SRAM to window file             +241.6 ps   +133.6 ps   nothing needed (one cycle, no exception)
window read to lane             +220.9 ps   +112.9 ps   nothing needed (one cycle, no exception)
==============================  ==========  ==========  ===========================================

(1) The flow's slow corner at 941 ps, run fast-probe, since sign-off lists only the worst
path of each check. (2) Release 1.0's layout, on which the class is not hidden behind the
black level. (3) Run black-eco-5, at the ECO's frozen placement.

Two classes need more than synthesis and threshold voltage, and both are port classes.
On release 1.1's layout the input register ``input_data[70]`` is clocked 40 ps after
the reference register at FF (252.6 against 212.5 ps), because its leaf buffer sits at
the end of a long wire at the west edge, and wire delay is the same at every corner
while cell delay halves from SS to FF. With the input budget's minimum of 0 ps counted
from the mean arrival, hold at FF then needs six BUFx2 on the path. The input budget
adds up as below (SS, late derate 1.05):

====================================================  ==========
Part of the input path                                Time (ps)
====================================================  ==========
left after 542 ps outside and 28 ps of uncertainty    263
SDFHx1 setup time (LVT, 20 ps slews)                  -24.1
driving cell BUFx2_ASAP7_75t_R                        -27.7
input buffer (LVT BUFx2)                              -26.8
six hold buffers                                      -179.6
left for the wire and the capture clock's derate      +4.8
====================================================  ==========

Run fast-probe measured -0.1 ps there. A hold BUFx2 gives about 15 ps at FF and costs about
29 ps at SS, so every picosecond by which an input register lags the mean at FF costs
about 2 ps of setup at SS. Sign-off's rule for port registers (5% of the period or
30 ps of the mean on this kit) allows 41.7 ps at 833 ps, and ``input_data[70]`` lags
by 40.1 ps, so that rule is no bound for the grade. Every register on an ``s_axis``
input and on ``m_axis_tready`` must sit within 25 ps of the mean at both SS and FF.
That keeps at least one hold buffer fewer than now and gives about +30 ps. The bound
is checked on the grade's first tree, before any timing repair, and the port
registers get leaf buffers of their own beside them where it is not met.

The output skid register ``spare_beat[2]`` has a hold buffer of 41 ps (43.1 ps
derated) on its ``m_axis_tready`` path for the same reason. Taking it off leaves
-10.2 ps, so the ready path also needs a buffer tree for its 40 enables at least one
level (about 28 ps) shorter than now, with the skid registers inside the same 25 ps
bound.

Threshold-voltage swaps cannot close the port classes. Swapping the six hold buffers
of an input path to SLVT saves about 30 ps at SS but loses 12 ps of hold at FF, and
the hold repair then adds a buffer back, for a net gain of -1 to +3 ps. The grade
closes these classes by the clock placement above and by taking hold buffers off, and
its own ECO leaves cells on port paths at their threshold voltage.

Black level
~~~~~~~~~~~

The black level path is the likeliest class to need a change of the RTL. The plan's
mapping of ``psc_ingest`` alone (Ingest and configuration) gives 790 ps of arrival
without wires, which left +3 ps at 833 ps with the 12 ps setup time of a plain
register. The flow puts in SDFHx1 scan registers, which need 24 to 30 ps, and the
mapping had no derate, so the same estimate reads -9 ps with a derated mapping and
about -48 ps without one, before any wire. On release 1.1's layout
the path misses by 87.8 ps, but 90 ps of that is skew between the launching register
(clocked at 449 ps) and the capturing one (360 ps) in the ECO's layout, and it runs
through release 1.0's subtractor, a ripple chain of six MAJx2 stages at 30 ps each, and
cells that are all SLVT already. A new hardening maps the select and the subtractor
together for 833 ps and places them with their registers.

We decide on the grade's first clock tree database, after the repair that follows the
tree and with the clock propagated, since the derates on the launch and capture
clocks' own branches cost 20 to 40 ps that placement with ideal clocks does not show.
Routing took about 18 ps off the global-route estimate at SS in run first-pass, and
the guard band asks 10 ps more, so the class must have at least +28 ps there. If it
has less, the grade gets an RTL patch of its own (``fast/rtl.patch``), applied after
the ECO's patch to the grade's copy only. Since the estimate above is negative, the
patch is written before the first run, so that taking it costs no extra hardening.
The preferred change subtracts each of the four levels from every sample in parallel
and lets the channel select the result, so that the select lines reach only the last
4:1 select and the latency is unchanged. The other choice selects the levels of a
beat's slots in a stage of their own ahead of the subtraction, which adds a cycle to
ingest and must be checked against the input FIFO's credit count. Either change is
reviewed as release 1.1's was, and the bench, the mutants, coverage and equivalence
run on the patched RTL.

In run fast-1 the class had +20.4 ps on the tree, but so had every other class
(+20.0 to +20.9 ps), since the tree's repair stops at its 20 ps margin, so the rule
did not single the black level out. The patch (``fast/black_level.patch``) was
built to global route beside fast-1's route and proven equivalent to release 1.1's
ingest (``make fast-equiv``), and routed fast-1 without it gave the class +28.9 ps
or more with sign-off's worst path elsewhere. The grade is therefore built without
the patch, which stays ready (runs/fast.rst).

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT only, as in release 1.0, and the repairs swap SLVT in
where timing needs it (0.35% of the cells in run closure). An SLVT cell is about 15%
faster than LVT at SS (NAND2xp5 7.6 against 9.0 ps at the smallest load, SDFHx1 clock
to output 43.5 against 53.1 ps), so a path of 750 ps of cells gains up to about 110 ps
when all of it is SLVT. At 833 ps about 260 endpoints fail on release 1.1's layout by up
to 88 ps, and release 1.1's ECO swapped 129 cells for 59 ps on its worst path. We
therefore expect a few thousand SLVT cells, 2 to 8% of the cells, and plan for at most
10%, well inside the specification's 28%.

SLVT leaks 6.3 times as much as LVT at SS, 10.4 times at TT and 12.8 times at FF
(NAND2xp5). The standard cells leaked 0.458, 0.047 and 0.027 mW at SS, TT and FF in run
closure, and the SRAMs 1.031 mW at every corner, so the cells' leakage grows as below
with the SLVT share:

==========  ==========  ==========  ==========
SLVT share  SS (mW)     TT (mW)     FF (mW)
==========  ==========  ==========  ==========
0.35%       0.458       0.047       0.027
5%          0.58        0.069       0.043
10%         0.70        0.091       0.059
28%         1.14        0.17        0.12
==========  ==========  ==========  ==========

Even at the limit the block's leakage stays below 2.2 mW at SS with the SRAMs. Dynamic
power scales with the clock, 13% more than at 941 ps on the same workload.

Hold at FF
~~~~~~~~~~

An SLVT register launches 4 to 7 ps sooner at FF than an LVT one (SDFHx1 at 20 ps of
clock slew and 1.4 to 5.8 fF), an SLVT capture register needs up to 2.7 ps more hold,
and an SLVT BUFx2 is about 2 ps faster. The 12 ps repair margin leaves 4 ps over the
guard band, so a path left at 12 ps whose launch register is swapped afterwards would
fall to about 6 ps. Hold repair is therefore the last repair of every stage that can
swap cells: after the tree, at global route and after the ECO's setup swaps, and no
swap follows the last hold repair. Sign-off times hold at FF alone, so a swap that
breaks hold cannot pass unseen. The flow keeps its registers LVT unless a repair
swaps one, and the run records give the registers' threshold voltage mix with hold
at FF at each stage.

After routing, the grade mends hold in a stage of its own (``flow/hold.tcl``). Each
swap on a path under the 12 ps margin is timed alone and kept only if the endpoint's
hold rises and every pin of the cell keeps 20 ps of setup, since a register swapped
for its outputs also moves its own setup time at D. The capturing register is tried
too: on ``input_data[88]`` at global route the SDFHx1 asked 5.3 ps of hold at D at FF
in L and 3.3 ps in R or SL (run fast-5). Where swaps leave an endpoint under the
margin and its setup covers a BUFx2, one goes in front of it and is routed in place.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins hang on the register tree as in release 1.0, so the SRAMs lead the
flops by about the same amount (22.1 ps at SS and 17.1 ps at FF in run closure). A
lead helps the read path into the window file and hold at the SRAM inputs, and costs
setup into the SRAM inputs. The SRAM's view asks a flat 50 ps of setup and of hold at
every input and gives 218 ps from clock to output, and the grade derates all three by
10%, so each input check asks 55 ps (Timing budgets). On release 1.1's layout at
833 ps, timed with the view's 50 ps checks, the read path has +133.6 ps, the worst
SRAM input (``gen_bank[3]`` ``ce_in``) +62.7 ps of setup, and the worst SRAM input
hold at FF is +8.4 ps (``gen_bank[2]`` ``wd_in[45]``). The derated checks take 5 ps
off both input figures. Hold at the SRAM inputs does not depend on the period and
rests on the lead. The lead is therefore bounded on both sides: at least its present
17 ps at FF, below which the hold repair must buffer the SRAM inputs in the channel
(run fast-3), and at most about 50 ps at SS, where the SRAM input setup keeps about
+25 ps against the derated check. The hold repair then takes every SRAM input to its
12 ps margin against the 55 ps check. The tree keeps release 1.0's structure, and the
launch registers of the SRAM address and write data stay LVT. Every figure through
the SRAM rests on its typical-only view and is an estimate.

Power grid and shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.0's. The static drop was 1.46% of 0.7 V (10.2 mV) at 70.4 mW in
run closure. At 833 ps the cells' dynamic power grows by 13%, while the specification
counts the SRAMs at 3 mW each whatever the clock. With the cells at about 52.4 mW, the
SRAMs at 24 mW and SLVT leakage at the 28% limit at SS, we expect about 77.5 mW and a
drop of about 1.6% of 0.7 V (1.8% of the 0.63 V SS supply), against the 3% limit. The
SRAM's own view gives 3.36 mW at 1.2 GHz, which would make 80.4 mW and 1.85% of
0.63 V. Shift mode stays at
100 MHz with its own constraints, and its hold at FF is the function mode's, since
hold does not depend on the period. The flow times the shift paths at the function
period with ``scan_en`` free, as release 1.0 does.
