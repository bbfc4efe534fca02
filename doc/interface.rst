Sneezewort-PSC interface
=========================

Sneezewort-PSC takes raw Bayer frames of one 128-site strip on an AXI4-Stream and
returns linear RGB on a second AXI4-Stream. Everything runs on one clock, ``clk``,
with a synchronous reset ``rst_n``. This document gives what is seen at the ports,
fully enough to verify the block from. The arithmetic is defined in the plan
(section Function), and the reference model follows both.

Ports
-----

=================  =====  =====  ==========================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================
clk                in     1      clock, 941 ps in function mode
rst_n              in     1      synchronous reset, asserted low
s_axis_tdata       in     128    input beat (pixel samples or configuration)
s_axis_tuser       in     7      frame index and beat markers, see below
s_axis_tvalid      in     1      input beat valid
s_axis_tlast       in     1      last beat of an input row
s_axis_tready      out    1      input beat accepted, driven by a flop
m_axis_tdata       out    128    two output pixels
m_axis_tuser       out    3      output line and strip markers, see below
m_axis_tvalid      out    1      output beat valid
m_axis_tlast       out    1      last beat of an output row group
m_axis_tready      in     1      output beat accepted
scan_en            in     1      scan shift enable, held low in function mode
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs
=================  =====  =====  ==========================================

Both streams follow the AXI4-Stream handshake. A beat is transferred at a rising
edge of ``clk`` at which TVALID and TREADY are both high. Once TVALID is high, the
beat and TVALID must stay unchanged until the transfer, and this holds for the
block's output as for the frame DMA's input. TREADY may change at any time.

Input stream
------------

Rows and strips
~~~~~~~~~~~~~~~

An image is processed as vertical strips 128 sites wide. A strip has two or more
rows, and each row is sent frame-major: all 16 beats of frame 0, then all 16 beats
of frame 1, and so on up to the last frame of the mode. A four-frame row is 64
beats and a sixteen-frame row is 256 beats. TLAST is set on the last beat of every
row and on no other pixel beat. The frame DMA removes whole-site offsets by its
addressing, so sample ``x`` of row ``r`` images the same scene site in every frame.

``s_axis_tuser`` on a pixel beat:

=====  ================  =================================================
Bits   Field             Meaning
=====  ================  =================================================
3:0    frame             frame index of this beat (0 to 3, or 0 to 15)
4      config            0 for a pixel beat
5      strip_first       this row is the first row of a strip
6      strip_last        this row is the last row of a strip
=====  ================  =================================================

``strip_first`` and ``strip_last`` are sampled on the first pixel beat of the row
(frame 0, beat 0) and ignored on the other beats. The output carries them on every
beat that the row gives. The frame index selects the gain
and offset that ingest applies, and it must equal the beat's position in the row
divided by 16.

Pixel beat ``b`` (0 to 15) of a frame carries sites ``8b`` to ``8b+7`` of that row:

============  ==========================
Bits          Content
============  ==========================
14i+13:14i    sample of site ``8b+i``, for i = 0 to 7, unsigned 14 bits
127:112       ignored
============  ==========================

Configuration beats
~~~~~~~~~~~~~~~~~~~

A beat with ``s_axis_tuser[4]`` set is a configuration beat. It writes one
register, chosen by ``s_axis_tdata[3:0]``. Selects 5 to 15 are ignored, as are
TLAST, ``s_axis_tuser[6:5]`` and every bit that the table does not name. The
frame index in ``s_axis_tuser[3:0]`` chooses the frame of select 2 and is ignored
otherwise. Configuration beats produce no output. They may stand between any two pixel beats,
inside a row too, and they do not count toward a row's beat positions or its TLAST.

======  ============  =========  =========================================  =============  ========
Select  Register      Bits       Field                                      Reset value    Applies
======  ============  =========  =========================================  =============  ========
0       mode          16         sixteen (0 four-frame, 1 sixteen-frame)    0              strip
0       mode          18:17      bayer phase (0 RGGB, 1 GRBG, 2 GBRG,       0              strip
                                 3 BGGR)
1       black         29:16      black level of all four channels,          0              stream
                                 unsigned 14 bits
2       frame         27:16      gain of frame ``f``, unsigned 2.10         1024 (1.0)     stream
2       frame         46:32      offset of frame ``f``, signed 15 bits      0              stream
3       agreement     29:16      threshold offset, unsigned 14 bits         256            strip
3       agreement     39:32      threshold gain, unsigned 0.8               32             strip
3       agreement     51:48      count floor, unsigned 4 bits               0              strip
3       agreement     60:56      blend slope, unsigned 5 bits               6              strip
4       black levels  29:16      black level of R, unsigned 14 bits         0              stream
4       black levels  45:32      black level of Gr, unsigned 14 bits        0              stream
4       black levels  61:48      black level of Gb, unsigned 14 bits        0              stream
4       black levels  77:64      black level of B, unsigned 14 bits         0              stream
======  ============  =========  =========================================  =============  ========

Select 1 and select 4 write the same four levels. A select 1 write sets all four to
its one value, so a stream that writes no select 4 beat gives the same output on
both releases. Release 1.0 (commit b1f85e8) has that single level only and ignores
select 4 like the other unused selects. A stream that carries a select 4 beat can
therefore give different output on the two releases, because release 1.0 keeps
its one level where release 1.1 takes the four new ones.

Registers that apply to the stream (black levels, gain and offset) take effect in
stream order: every pixel beat after the configuration beat uses the new value, and
every beat before it the old one. Registers that apply to the strip (mode, Bayer
phase and the agreement fields) are captured when the first beat of a row with
``strip_first`` set is accepted, and govern that whole strip. A configuration packet
can therefore follow the last row of a strip at once, even while the lanes are
still working on that strip. Strip registers written in the middle of a strip take
effect at the next strip.

Black level by channel
~~~~~~~~~~~~~~~~~~~~~~

Ingest subtracts from each sample the black level of the sample's channel: R, Gr
(green on a row with red), Gb (green on a row with blue) or B. The channel is the
colour that the frame sees at the site, as the plan defines it (section Function,
Colour of each frame at each site), with the two greens told apart by their row.
For sample ``i`` of pixel beat ``b`` of frame ``f``, at site ``x = 8b + i`` in row
``r`` of its strip (0 on the ``strip_first`` row), in a strip with Bayer phase
``p``, take ``k = f & 3`` in both modes. Then

.. code-block:: text

   row bit     = r[0] ^ k[1] ^ p[1]
   column bit  = x[0] ^ k[0] ^ p[0]        (x[0] = i[0])
   channel     = 2 * row bit + column bit  (0 R, 1 Gr, 2 Gb, 3 B)

All even samples of a beat therefore share one channel, and all odd samples
another.

The Bayer phase of a beat is the phase of its strip. It is the mode register's phase
as it stands, in stream order, when the first beat of the strip's ``strip_first``
row is accepted, which is where the other strip registers are captured too. A mode
write that falls between strips (after the last beat of one strip and before the
first beat of the next) governs every beat of the next strip and none of the
previous one, even while the lanes are still working on the previous strip. A mode
write inside a strip takes effect at the next ``strip_first`` row. The row ``r``
counts the input rows of the strip, one for each TLAST.

Two examples, with the levels R 600, Gr 900, Gb 1300 and B 2000:

* Four-frame mode, phase 1 (GRBG), frame 2, row 3, beat 5 (sites 40 to 47). With
  ``k = 2`` the row bit is 0 and the column bit is ``~i[0]``, so even samples are
  Gr and odd samples R.
* Sixteen-frame mode, phase 3 (BGGR), frame 13 (``k = 1``), row 0, beat 15 (sites
  120 to 127). The row bit is 1 and the column bit is ``i[0]``, so even samples are
  Gb and odd samples B.

=======  ===============  ============  ===============  ===============
Sample   Four-frame s     Four-frame v  Sixteen-frame s  Sixteen-frame v
=======  ===============  ============  ===============  ===============
0        880 (Gr)         0             1250 (Gb)        0
1        2500 (R)         1900          2100 (B)         100
2        905 (Gr)         5             1301 (Gb)        1
3        590 (R)          0             1999 (B)         0
4        4000 (Gr)        3100          7000 (Gb)        5700
5        601 (R)          1             16383 (B)        14383
6        900 (Gr)         0             1300 (Gb)        0
7        12000 (R)        11400         2600 (B)         600
=======  ===============  ============  ===============  ===============

Gain, rounding, offset and saturation then follow as the plan gives them.

Output stream
-------------

Each beat carries two pixels, each in a 64-bit slot, 16 bits a channel:

========  ====================
Bits      Content
========  ====================
15:0      left pixel, red
31:16     left pixel, green
47:32     left pixel, blue
63:48     zero
79:64     right pixel, red
95:80     right pixel, green
111:96    right pixel, blue
127:112   zero
========  ====================

Channel values lie in 0 to 16383 (the blend result of the plan).

``m_axis_tuser``:

=====  ============  ================================================
Bits   Field         Meaning
=====  ============  ================================================
0      odd_line      beat belongs to output line ``2r+1`` (sixteen-frame mode)
1      strip_first   beat comes from the first input row of a strip
2      strip_last    beat comes from the last input row of a strip
=====  ============  ================================================

Output order
~~~~~~~~~~~~

Output follows input rows in order. Four-frame mode gives one output pixel for each
site, so input row ``r`` gives 64 beats, beat ``j`` holding pixels ``2j`` (left) and
``2j+1`` (right) of output row ``r``. ``odd_line`` is 0, and TLAST is set on beat 63.

Sixteen-frame mode gives four output pixels for each site: site ``x`` of row ``r``
gives output pixels ``(2x, 2r)``, ``(2x+1, 2r)``, ``(2x, 2r+1)`` and
``(2x+1, 2r+1)``. The block has no line buffer, so output lines ``2r`` and ``2r+1``
are interleaved in groups of four output pixels. Input row ``r`` gives 256 beats,
in 64 groups of four. Group ``s`` (0 to 63) covers sites ``2s`` and ``2s+1``:

====  ==============  ==============  ========
Beat  Left pixel      Right pixel     odd_line
====  ==============  ==============  ========
4s    (4s, 2r)        (4s+1, 2r)      0
4s+1  (4s+2, 2r)      (4s+3, 2r)      0
4s+2  (4s, 2r+1)      (4s+1, 2r+1)    1
4s+3  (4s+2, 2r+1)    (4s+3, 2r+1)    1
====  ==============  ==============  ========

TLAST is set on beat 255. Output coordinates count within the strip, so an output
line holds 256 pixels.

Throughput
----------

With TVALID and ``m_axis_tready`` held high, sixteen-frame mode sustains at least
1.9 output pixels a cycle over a run of several strip rows, measured from the first
to the last output beat. Input and output are balanced at one beat a cycle each in
this mode, so a cycle that the input loses is lost at the output. Four-frame mode
sustains a lower rate, which the plan states. With ``m_axis_tready`` held high,
``s_axis_tready`` is never low for more than 300 cycles at a time.

Reset
-----

``rst_n`` is sampled at every rising edge. Take edge E0 as the first at which it is
low and edge D0 as the first at which it is high again:

* ``s_axis_tready`` and ``m_axis_tvalid`` are low after edge E0+1 and stay low until
  edge D0+1.
* ``s_axis_tready`` is high after edge D0+1. The first input transfer can therefore
  happen at edge D0+2.
* ``m_axis_tvalid`` stays low until a full output beat has been computed from input
  transferred after the reset.

A reset discards every input beat transferred at or before edge E0+1 and every
output beat not yet transferred. Configuration registers return to their reset
values. After a reset the frame DMA starts again with a configuration packet, if
any, and the first row of a strip, which must carry ``strip_first``.

Where requests meet
-------------------

The block resolves every contention internally. None of the cases below changes an
output value, and only the timing of TREADY and TVALID shows them.

=========================================  ============================================
Case                                       Outcome
=========================================  ============================================
Input write and window refill on one       The input beat goes first, and the refill
SRAM bank in one cycle                     read waits. Only an input that has run two
                                           rows ahead of the refill waits for the refill.
                                           A beat that may not be written yet holds no
                                           bank.
Input row that would overwrite a row the   The beat waits in the input FIFO, and TREADY
lanes still read (``r-1`` to ``r+1``)      falls when the FIFO has no room for the beats
                                           in flight.
Window read of a word not yet written      The read waits until the input has written
(any frame of rows ``r`` and ``r+1``)      that word, and the lanes wait for it.
Configuration packet while a strip is in   Stream registers change between the beats
flight                                     around the packet, strip registers at the
                                           next ``strip_first`` row. The Bayer phase
                                           that picks each sample's black level
                                           follows the strip.
Output back-pressure                       The lanes stop, then the input stops. No beat
                                           is lost or repeated.
Reset during traffic                       As in the Reset section.
=========================================  ============================================

Protocol errors
---------------

The DMA must send each row complete and in frame order, with a strip of at least
two rows that starts with ``strip_first`` and ends with ``strip_last``. If it does
not, the pixel values of the affected rows are undefined, but the block keeps the
handshake rules and returns to defined output after a reset.

Scan
----

``scan_en`` high selects the shift mode (10 ns clock). Eight chains run from
``scan_in[i]`` to ``scan_out[i]``. The SRAMs are disabled while ``scan_en`` is
high. In function mode ``scan_en`` must be low, and ``scan_out`` then carries no
defined value.
