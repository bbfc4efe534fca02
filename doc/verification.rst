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
gaps            16, 4      4, 5       1365/1344     Idle of 1 to 40 cycles on six frame-0 beats of
                                                    rows 1 to 3, and idle 255 before frame 8 of rows
                                                    1 and 3. A window read of a word that is not yet
                                                    written gives wrong pixels. A four-frame strip
                                                    follows, with idle 255 inside the last frame of
                                                    its first row, so the refill leaves the
                                                    sixteen-frame strip while that row is still
                                                    being written. Two more pauses of 255 in its
                                                    last row (row 8 since reset) leave the refill
                                                    waiting there for the last frame, whose beats
                                                    then want the banks of the refill's pair reads.
motion_edges    16, 4, 4,  3, 3, 2,   3920/3904     Phases 0 to 3, flat red 8000, green 1000 and
                16, 16,    2, then 2                blue 1000 at reset gains. Frames other than
                16, 16,    each                     frame 0 read 14000 at sites 0, 1, 126 and 127 and
                16, 4, 4                            in the first and last rows, so the fallback is
                                                    used along every border, and every output pixel
                                                    of these strips is (8000, 1000, 1000). Six
                                                    threshold strips follow, in every phase, with
                                                    threshold gains 255, 170, 85, 64, 128 and 201
                                                    and offsets from 0 to 1000. The reference frame
                                                    is random, and every other sample lies exactly t
                                                    or t + 1 from the fallback of its colour. With
                                                    count floor 0 and blend slope 1 or 5, a
                                                    threshold that is off by one changes the weight
                                                    and so the output.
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

Every case reaches weights of 0, 16 and values in between. Across the cases the
fallback is used at both side edges and in the first and last rows of a strip.

Cases of release 1.1
~~~~~~~~~~~~~~~~~~~~

The black level by channel adds five cases, which run only on the patched RTL. They
use a scene with a band of sites that runs from below zero to above it, so that the
raw samples of the band straddle the level of every channel whatever the frame's
gain and offset. The ``.info`` file counts the black clamp per channel
(``black_clamp_r`` to ``black_clamp_b``), and each channel is clamped in 180 to 910
samples of each case. The levels are mostly (600, 900, 1300, 2000) and
(1700, 450, 1100, 250) for R, Gr, Gb and B, so a sample that takes the level of
another channel moves by at least 200 before gain. ``black_midframe`` also uses
levels that lie within 24 of each other.

================  ==========  =========  ============  ================================================
Case              Mode        Rows       Beats in/out  What it exercises
================  ==========  =========  ============  ================================================
black_phases      16, 4, 16,  2, 2, 2,   2653/2624     Both modes in all four phases. Mode writes
                  4, 4, 16,   3, 2, 2,                 follow a strip at once, sit inside the last row
                  16, 4       2, 2                     of a strip, and sit inside the first row of
                                                       strip 4. The three-row strip would start the
                                                       next strip on an odd row if the row count ran
                                                       on. Every pixel beat but the first of a row
                                                       carries random strip bits, and strip 4 holds
                                                       ``strip_first`` over its whole first row.
black_midframe    16, 4       3, 2       928/896       Select 4 writes between two beats of one frame,
                                                       select 1 and select 4 back to back, and the
                                                       ignored selects 5, 6 and 7 with levels in the
                                                       four fields, all between pixel beats. Every
                                                       ignored field is filled, as in ``switch``.
black_select1     4, 16, 4    2, 2, 2    775/768       Select 1 after select 4 sets the four levels
                                                       equal again, and select 4 then select 1 back to
                                                       back leave select 1's level.
black_post_reset  4, 16       3, 2       707/704       Sent after a reset in mid-traffic, with select 4
                                                       as its first beat. A mode write of phase 1
                                                       follows, so the first strip runs at a phase
                                                       that reset does not give. Gains and offsets
                                                       keep their reset values.
black_workload    16          5, 5       2598/2560     The sustained workload of ``workload`` with four
                                                       distinct levels in each strip, phases 0 and 3.
================  ==========  =========  ============  ================================================

Bench runs
----------

The top-level testbench ``tb/psc_tb.sv`` (top module ``psc_tb``) is written from the
interface document and the plan alone. Verilator builds it with the RTL, the
project's SRAM model and the clock gate model in ``tb/models/``, and each run
drives one case into ``psc`` and compares every output beat in order with the
case's expected list. A run prints short ``FAIL:`` lines and ends with
``BENCH PASS`` or ``BENCH FAIL``.

Every run starts with ``rst_n`` low for eight cycles. The driver offers the first
input beat while reset is still asserted and then sends the case with its idle
gaps, holding each beat and TVALID until the block takes it. The receiver drives
``m_axis_tready`` high, at random with a seed, or in long stretches low. A run
fails on any of these:

* an output beat whose TUSER, TLAST or any of the six channels differs from the
  model (the first eight are listed field by field, with a note when a beat
  repeats the one before or skips one),
* an output beat beyond the expected count, or fewer beats than expected once the
  input has been sent, so that a lost or repeated beat cannot pass,
* an output beat that changes, or whose TVALID falls, before it is taken,
* ``s_axis_tready`` or ``m_axis_tvalid`` high from the edge after E0 up to the
  edge after D0 (the edges of the interface's Reset section), ``s_axis_tready``
  low just after that, or ``m_axis_tvalid`` high before any input has been taken
  after the reset,
* a case file that is missing, empty or has a line longer than its format (the
  lines are read 48 digits wide because ``$readmemh`` truncates long lines
  silently),
* no transfer on either port for 2,000 cycles in which ``m_axis_tready`` is high,
  or a run longer than its cycle limit,
* with ``+steady_input``, any cycle after reset in which TVALID is high and
  ``s_axis_tready`` low. In sixteen-frame mode with the output always ready the
  input goes first on its banks and never waits, so a wait here means lost
  output cycles (R1),
* a first beat after a reset, offered with no idle and no extra gap, that is not
  taken at edge D0+2,
* an SRAM enable that the row store does not owe (SRAM use, below).

After the last expected beat the receiver stays ready for another 200 cycles to
catch extra beats. A run around a reset in mid-traffic sends a first case, asserts
``rst_n``, and then sends a second case from the first cycle after the reset.
Output taken up to the edge after E0 must match the start of the first case's
expected list, and the second case is checked in full.

A run can also chain up to four cases. The ``+test`` case runs to its end and
drains, ``rst_n`` is asserted, and the ``+then`` case follows from the first cycle
after that reset. A ``+then_pre`` case can stand between the two, cut by a reset
in mid-traffic as ``+pre`` is. Each case is checked as it would be in a run of its
own, and the first beat of every case after a reset must be taken at D0+2. The
cases of one run share the bench's store of 16,384 input lines and as many output
lines. The largest run, ``black_phases`` then ``motion_edges``, needs 6,573 and
6,528.

The options are plusargs, with ``+period_ns`` (default 0.941) added last.

=========================  ======================================================
Plusarg                    Meaning
=========================  ======================================================
``+test=NAME``             case in ``tests/cases``, or the case after a reset
``+pre=NAME``              case sent before a reset in mid-traffic
``+reset_after=N``         assert ``rst_n`` once N beats of the first case are in
``+stall_after=N``         hold ``m_axis_tready`` low after N output beats of the
                           first case, then assert ``rst_n`` while it is low
``+stall_cycles=N``        length of that stall before the reset (default 600)
``+reset_cycles=N``        edges with ``rst_n`` low in mid-traffic (default 4)
``+ready=MODE``            ``always`` (default), ``random`` or ``stretch``
                           (low for 300 to 899 cycles, high for 64 to 511)
``+ready_pct=N``           share of cycles with ``m_axis_tready`` high in
                           ``random`` (default 50)
``+gap_pct=N``             share of input beats given 1 to 8 extra idle cycles
``+seed=N``                seed of the ready pattern and the extra gaps
``+figure=NAME``           print ``FIGURE NAME`` with the output pixels per cycle
                           from the first to the last output beat
``+timeout=N``             cycle limit (default 20,000 plus 8 per beat)
``+steady_input``          fail when the input is held off after reset
``+then=NAME``             case sent after ``+test`` has run to its end and a
                           reset
``+then_pre=NAME``         case sent between ``+test`` and ``+then``, cut by a
                           reset in mid-traffic
``+then_reset_after=N``    assert ``rst_n`` once N beats of ``+then_pre`` are in
``+then_reset_cycles=N``   edges with ``rst_n`` low in each reset after ``+test``
                           (default 4)
``+then_figure=NAME``      the pixels-per-cycle figure of the ``+then`` case
=========================  ======================================================

Every run also prints ``FIGURE cycles``. The runs below are those of the sign-off
configuration. They take well under a second together on the RTL.

===================  ==============================================  ==================================  =======
Run                  Plusargs                                        Checks                              Finding
===================  ==============================================  ==================================  =======
workload             ``+test=workload +figure=pixels_per_cycle``     sustained sixteen-frame rate with   R1
                     ``+steady_input``                               TVALID and ready always high, the
                                                                     input never held off, and the
                                                                     activity for power
four_frame           ``+test=four_frame``                            four-frame mode and its rate
                     ``+figure=pixels_per_cycle_four``
switch               ``+test=switch``                                back-to-back strips that change     R2
                                                                     mode, phase and thresholds, and
                                                                     configuration inside rows
long_stall           ``+test=long_stall +ready=stretch +seed=3``     stalls of hundreds of cycles with   R3
                                                                     TVALID high, in which the input
                                                                     runs two rows ahead and blocks
                                                                     before the output resumes (the run
                                                                     fails if the input is never held
                                                                     off)
random ready         ``+test=workload +ready=random +seed=7``        ready toggling every few cycles,    R4
                                                                     checked beat for beat
gaps                 ``+test=gaps``                                  idle gaps inside frame-0 segments   R5
                                                                     and a long pause after frame 7,
                                                                     the refill changing strips while
                                                                     the input still writes the row,
                                                                     and input beats on the banks of a
                                                                     waiting refill
mid-traffic reset    ``+test=post_reset +pre=pre_reset``             reset while pixels are in flight,   R3, R7
                     ``+reset_after=400 +reset_cycles=4``            then a new strip from the first
                                                                     cycle after it
reset in a stall     ``+test=post_reset +pre=long_stall``            reset while the output has been     R7
                     ``+stall_after=300 +stall_cycles=800``          stopped for 800 cycles and the
                     ``+reset_cycles=6``                             input is blocked, after which no
                                                                     stale pixel may come out
motion_edges         ``+test=motion_edges``                          fallback along every border, in
                                                                     both modes and all four phases,
                                                                     and samples at the agreement
                                                                     threshold and one past it
random both sides    ``+test=switch +ready=random +ready_pct=70``    strip changes with random ready     R2, R4
                     ``+gap_pct=10 +seed=11``                        and random input gaps
one-cycle reset      ``+test=post_reset +pre=pre_reset``             the shortest reset in mid-traffic   R7
                     ``+reset_after=400 +reset_cycles=1``
one-cycle reset in   ``+test=post_reset +pre=long_stall``            the shortest reset with the input   R3, R7
a stall              ``+stall_after=300 +stall_cycles=800``          blocked and the output stopped
                     ``+reset_cycles=1``
===================  ==============================================  ==================================  =======

``make bench`` builds the testbench in ``build/bench/``, runs the list, and prints
each run's verdict and figures, the time the runs took, and a closing
``N passed, M failed`` line.

``make pixel-rate`` (``scripts/pixel_rate.sh``) copies the RTL to ``build/rate/``,
sets ``WINDOW_DEPTH`` to 6 and to 12 in the copy, and runs the workload at each
depth (R1, R6). It fails when a run fails or its figure is below 1.9 pixels a
cycle. Other depths can be given as arguments.

``make four-state`` (``scripts/four_state.sh``) simulates the RTL in Icarus from an
all-X start, with the same SRAM and clock gate models, for 1,500 cycles of the
``four_frame`` case with ``m_axis_tready`` low one cycle in four. It fails when
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` or ``m_axis_tuser`` is unknown
at any edge from the second edge of reset on, or when no beat moves. Given a
netlist instead, it adds the kit's cell models. We checked that it fails on a bad
input: a copy of the input write unit with its resets removed leaves
``s_axis_tready`` unknown from the tenth edge on.

SRAM use
~~~~~~~~

The output alone cannot show an SRAM access that changes no pixel, such as a bank
enabled in a cycle in which it has nothing to do. The testbench therefore checks
every SRAM enable against the row store layout and the refill order of the plan.
The macro model (``tb/models/fakeram_256x64.v``) logs the instance, the write
enable and the address of every cycle with ``ce_in`` high into the package
``fakeram_256x64_pins``, and the bench reads the log after each edge. It tells the
banks apart by the ``gen_bank`` index in the instance name, which a netlist keeps
in its escaped names.

* A write must be the two words of the next input pixel beat, at the banks and
  addresses that the plan's Row store section gives for its row slot, frame and
  beat, and in the same cycle.
* A write gives each of its words reads due. A frame 0 word is owed one read for
  its own row and one for each neighbouring row inside its strip, and every other
  word one read.
* A read must hit a word that is still owed a read, and a write must not land on
  a word that is still owed one.
* At the end of a case every input beat must have been written and no read may
  be owed. The run prints ``SRAM use: N words written, M read``.

Accesses of the traffic before a reset can reach the macros until the units' own
reset has acted, so the count starts again after edge D0+2 of every reset, and
nothing is judged before the first reset ends.

Mutants
~~~~~~~

The sign-off command draws mutants of the release 1.0 RTL and runs the bench on
each. Release 1.0 left one alive, bank 3's chip enable held at 1, whose extra
enables only read in idle cycles and change no output. The SRAM use check catches
it at its first idle enable of bank 3 (``SRAM read ... which has no read due``),
and the sign-off run names ``four_frame`` as the run that caught it. ``signoff run signoff/psc.toml -j 3
--only bench,mutants,coverage`` then gave:

==========  ====================================================  =====
Item        Result                                                Time
==========  ====================================================  =====
bench       15 of 15 items passed, pixel rate 1.985 and 0.802     48 s
coverage    3 of 3 items passed                                   50 s
mutants     30 of 30 caught (one more proved equivalent, one set  183 s
            aside), and 20 of 20 in control logic
==========  ====================================================  =====

The command set aside and redrew 11 mutants by its own rule, each of which changes
only a RAM's idle pins, unused reads, the order of words or scan mode. The bank 3
mutant was drawn again and caught.

Runs of release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.1 is an ECO. ``make black-rtl`` copies ``rtl/`` and ``tb/`` to
``build/black`` and applies the patches under ``eco/`` to the copy, of which there
is one, ``eco/rtl.patch``. ``eco/design.json`` describes the patched copy and lists
the twelve runs below, and ``make black-bench`` builds the bench on it and runs
them. The five cases of release 1.1 are chained in front of release 1.0's cases
with ``+then``, so that every release 1.0 run is still made on the patched RTL
within twelve runs. A release 1.0 case that follows ``+then`` starts after a reset
in place of power-on.

===  ===================================================  ============================================
Run  Plusargs                                             What it covers
===  ===================================================  ============================================
1    ``+test=black_workload``                             sixteen-frame rate with four distinct levels
     ``+figure=pixels_per_cycle_black +steady_input``     (1.985 pixels a cycle), then release 1.0's
     ``+then=workload +then_figure=pixels_per_cycle``     workload run (1.985), input never held off
2    ``+test=four_frame +figure=pixels_per_cycle_four``   release 1.0's four_frame run (0.802)
3    ``+test=black_select1 +then=switch``                 select 1 after select 4 and the reverse, then
                                                          release 1.0's switch run
4    ``+test=long_stall +ready=stretch +seed=3``          as in release 1.0
5    ``+test=workload +ready=random +seed=7``             as in release 1.0
6    ``+test=black_midframe +then=gaps``                  select 4 between two beats of one frame, the
                                                          ignored selects 5 to 7 (B3), then release
                                                          1.0's gaps run
7    ``+test=post_reset +pre=pre_reset``                  as in release 1.0
     ``+reset_after=400 +reset_cycles=4``
8    ``+test=post_reset +pre=long_stall``                 as in release 1.0
     ``+stall_after=300 +stall_cycles=800``
     ``+reset_cycles=6``
9    ``+test=black_phases +then=motion_edges``            both modes in all four phases, mode writes
                                                          between and inside strips, strip bits on
                                                          later beats (B2), then release 1.0's
                                                          motion_edges run
10   ``+test=switch +ready=random +ready_pct=70``         as in release 1.0
     ``+gap_pct=10 +seed=11``
11   ``+test=black_post_reset +pre=black_workload``       a one-cycle reset in mid-traffic with four
     ``+reset_after=700 +reset_cycles=1``                 levels in force, select 4 taken at D0+2 and a
     ``+then_pre=pre_reset +then_reset_after=400``        first strip at phase 1 (B1), then release
     ``+then_reset_cycles=1 +then=post_reset``            1.0's one-cycle reset run
12   ``+test=post_reset +pre=long_stall``                 as in release 1.0
     ``+stall_after=300 +stall_cycles=800``
     ``+reset_cycles=1``
===  ===================================================  ============================================

All twelve pass on the patched RTL, and the runs take 1.3 s together. Two faults
break the channel logic of the patch: ``black_frame0_offset`` takes the
channel from frame 0's offset for every frame, and ``black_gr_gb_swapped`` swaps
the Gr and Gb levels. Each is a patch of ``eco/rtl.patch`` under ``tests/faults/``
and fails runs 1, 3, 6, 9 and 11, while the other seven runs pass. Three mutants of
the patched RTL, one for each of B1 to B3 in the design review, each fail at least
one run:

=======================================  ==================  ========================
Mutant                                   Runs that fail      First failure
=======================================  ==================  ========================
``row_start`` not reset                  3, 6 and 11         output beat 0
``strip_start = input_user[5]``          9                   output beat 576
select 5 decoded as select 4             6                   output beat 0
=======================================  ==================  ========================

Runs 3 and 6 catch the first mutant only through the power-on reset, in which
Verilator starts ``row_start`` at 0. Run 11 catches it after a reset in
mid-traffic, which does not depend on the simulator's start values.

Checks on the layout
--------------------

``make signoff`` rebuilds the layout to GDS, runs ``signoff run signoff/psc.toml``
on the whole design, and runs the project's own checks on the final database with
``scripts/own_checks.sh``, which prints a line a check and holds each failure
against ``tb/pending``, the project's one list of open items (rows without a colon). Each own check was seen to fail
on the bad input named in its script's header.

==================  ================================  =============================================
Check               Script                            What fails it
==================  ================================  =============================================
onecycle-paths      ``scripts/onecycle_paths.tcl``    negative setup or hold slack at SS, TT or FF
                                                      on the SRAM-to-window-file or the window-read
                                                      paths, an endpoint of either class without a
                                                      single-cycle check, or an exception on either
slvt-share          ``scripts/slvt_share.tcl``        SLVT cells above 28% of the standard cells
scan-shift          ``scripts/scan_shift.sh``         a scan flop off the chains, chain lengths that
                                                      differ by more than one, a mismatch when a
                                                      random pattern is shifted through all eight
                                                      chains of the routed netlist in Icarus, or an
                                                      SRAM enabled during shift
clock-report        ``scripts/clock_report.tcl``      no built tree, or SRAM clock pins whose mean
                                                      insertion delay is more than 25 ps from the
                                                      flops', at SS or FF
check-floorplan     ``scripts/check_floorplan.tcl``   utilisation, outline, keep-outs, pin sides,
                                                      SRAM orientation, signal wires above M7,
                                                      supply pins off M9, or unbalanced chains
compare-views       ``scripts/compare_views.tcl``     a hand-off abstract off the frozen outline,
                                                      the pin plan or the database's pins, a
                                                      hand-off SDC that reads another file or leaves
                                                      an endpoint unconstrained, or a Liberty arc at
                                                      a port more than 1 ps or 0.5% from the block's
                                                      own nominal timing at its corner
four-state          ``scripts/four_state.sh``         a control output unknown after reset (R7, R8)
pixel-rate          ``scripts/pixel_rate.sh``         the workload under 1.9 pixels a cycle, or
                                                      its input held off, at W = 6 or W = 12
                                                      (R1, R6)
==================  ================================  =============================================

Faults
------

The sign-off configuration plants a deliberate bug in a copy of the project for
every high review finding and for five of the own layout checks, and each bug must
turn a passing check into a failing one. A finding's fault is a patch under
``tests/faults/`` that takes the finding's fix out of the RTL again, and the bench
run that covers the finding must fail.

==============================  ==================================  ==================  ==================================
Fault                           Fix taken out                       Run                 First failure
==============================  ==================================  ==================  ==================================
``r1_neighbour_pair_first``     both neighbour words read in one    workload            the input waits 159 cycles from
                                cycle, with the refill first (R1)                       edge 401, and the rate falls to
                                                                                        1.869 pixels a cycle
``r2_shared_strip_registers``   every row slot reads the newest     switch              output beat 512 differs
                                strip's registers (R2)
``r3_tready_from_fifo``         ``s_axis_tready`` follows the FIFO  long_stall          output beat 512 differs
                                fill alone (R3)
``r3_tready_late_reset``        ``s_axis_tready`` cleared by the    mid-traffic reset   ``s_axis_tready`` high inside the
                                units' reset (R3)                                       first reset
``r4_registered_ready``         the output register loaded from a   random ready        an output beat changes before it
                                registered ``m_axis_tready`` (R4)                       is taken
``r5_lower_row_unchecked``      the lower neighbour read as soon    gaps                output beat 256 differs
                                as row ``r+1`` has started (R5)
``s1_held_beat_claims``         a beat that may not be written      long_stall          no transfer for 2,000 cycles
                                claims its banks (S1)
``s2_replicated_edge``          the edge site repeated at the left  motion_edges        output beat 0 differs
                                and right borders (S2)
``s3_frame_zero_only``          reads check only frame 0 of row     gaps                output beat 768 differs
                                ``r+1`` (S3)
==============================  ==================================  ==================  ==================================

With R1's fix taken out, every bench run passed at first, because the design stays
correct and only gets slower. The ``+steady_input`` check of the workload run was
added for it (Bench runs). ``signoff run signoff/psc.toml -j 3 --only faults`` runs
these nine faults, which took 4 min 13 s at commit 02b7279 (252 s in the check, on a
busy machine), and caught all nine.

A layout fault damages the copy's final database or netlist, or the constraints or
flow settings that a check reads, and the check must then fail and print the text
given in the configuration.

=========================  ===============  ==================================  ================================================
Fault                      Check            Damage                              Text that must be printed
=========================  ===============  ==================================  ================================================
``onecycle_multicycle``    onecycle-paths   a two-cycle exception from the      ``window_read: exceptions constraints/func.sdc``
                                            reference centre pointer to the
                                            lanes' reference operands
``scan_chain_broken``      scan-shift       the first scan flop's SI moved      ``SCAN FAIL: chain trace``
                                            onto its D net
``floorplan_signal_m8``    check-floorplan  ``MAX_ROUTING_LAYER`` set to M8     ``FAIL signal_layers: M2 to M8``
``floorplan_core_shrunk``  check-floorplan  the core 10.8 um shorter at the     ``FAIL frozen_outline``
                                            top
``slvt_swapped``           slvt-share       every third RVT or LVT cell         ``SLVT FAIL``
                                            swapped to SLVT, 33.50% in all
``sram_clock_late``        clock-report     an HB4xp67 delay cell in place of   ``CLOCK FAIL SRAM mean minus flop mean``
                                            each SRAM's clock buffer, so the
                                            SRAM clock arrives 263.0 ps after
                                            the flops at SS and 101.0 ps after
                                            at FF
=========================  ===============  ==================================  ================================================

These need the final database, netlist or parasitics, so they carry
``release = true`` and are planted only in a release run, which runs every check.
``--only faults`` leaves them out with a note. We tested them on a copy of the
first-pass database (run first-pass) in the build folder: every check passed on the
clean copy and failed on the damaged one with its text, first by hand and then in
one sign-off run from a working copy in which ``release = true`` was removed and the
checks used two OpenROAD threads. That run caught all fifteen faults in 29 min at
``-j 1``. The first-pass netlist predates the lane control change that gives each
lane's colour its own registers, so it serves these layout faults only.

The four-state and pixel-rate checks have faults of their own too, each an RTL patch
that only that check must catch:

=================================  ===========  ==========================================  =====================================
Fault                              Check        Damage                                      Text that must be printed
=================================  ===========  ==========================================  =====================================
``pixel_rate_output_bubble``       pixel-rate   the output unit holds the lanes for a       ``W=6 is below 1.9 pixels a cycle``
                                                cycle after every beat it takes (1.000
                                                pixels a cycle at W = 6)
``four_state_marks_no_reset``      four-state   the output markers lose their reset, so     ``FAIL: unknown control output``
                                                ``m_axis_tlast`` and ``m_axis_tuser`` stay
                                                unknown after reset
=================================  ===========  ==========================================  =====================================

Both failed by hand in a patched copy, and a sign-off run of the faults group with
``release = true`` taken off these two in a working copy caught both (11 of 11).
They carry ``release = true`` like the layout faults.

1.2 GHz speed grade
-------------------

The grade's RTL is release 1.1's (``rtl/`` with the ECO's patch, copied to
``build/fast/rtl`` by ``make fast-rtl``), so its bench is release 1.1's, run from
the grade's design file ``fast/design.json`` at 833 ps. Sign-off of run fast-1 ran
it on the grade's RTL and netlists: bench 15 of 15, gatesim 24 of 24, coverage,
mutants and equivalence pass (runs/fast.rst), and sign-off of run fast-5, whose
database gives SIGNOFF PASS psc_fast, ran them again with the same result.

The own checks run on the grade's final database with the grade's constraints and
period (``make fast-own-checks``: ``OWN_SDC``, ``OWN_PERIOD_NS`` and
``OWN_PORT_LIMIT_PS`` of ``scripts/own_checks.sh``). The clock report then also
bounds every register that the input stream and ``m_axis_tready`` reach to 25 ps of
the flops' mean clock arrival at SS and FF (plan, 1.2 GHz speed grade), and
compare-views checks the clock period of the hand-off constraints. The grade's
abstract must equal release 1.0's below its header (``make fast-abstract``).

``make fast-equiv`` proves the ingest of the grade's RTL equal to release 1.1's by
induction over matched registers. It serves the black level patch
(``fast/black_level.patch``), which is written but not applied: with it, 34,032
equivalence cells were proven, and with the four levels taken in reverse order 112
stayed unproven and the check failed.

The grade's own faults in ``signoff/psc_fast.toml``:

==============================  ===================================  ===============================================
Fault                           Damage                               Caught by
==============================  ===================================  ===============================================
``fast_without_eco_patch``      the grade built from release 1.0's   bench run ``black_phases`` (sign-off of run
                                RTL, without the ECO's patch         fast-1, faults 1 of 1)
``fast_abstract_moved_pin``     a pin moved in the grade's abstract  ``make fast-abstract`` (``ABSTRACT FAIL``),
                                                                     planted only in a release run
==============================  ===================================  ===============================================

