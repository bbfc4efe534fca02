fast: the 1.2 GHz speed grade
==============================

The grade is release 1.1's RTL hardened anew at 833 ps in release 1.0's outline,
with release 1.0's pins, SRAM placement and grid (``make fast-finish``, stages in
``build/fast``). The runs below are in the order they ran, each at the thread counts
that ``flow/flow.mk`` pins. ``fast/classes.txt`` holds the class tables quoted here,
``fast/router-check.txt`` the router's rule check, and ``fast/signoff-fast-1.txt``
the sign-off log of run fast-1.

Run fast-probe: the releases at 833 ps
--------------------------------------

Before any grade run we timed release 1.0's and release 1.1's final databases (run
release-1.1's build) with the grade's constraints and their own extracted
parasitics, with no repair (``flow/report_paths.tcl``, the flow's slow corner). The
plan's path class table (1.2 GHz speed grade, Path classes) comes from it. Release
1.1's layout misses 833 ps by 87.8 ps on the black level, 57.9 ps on the reset to
the new level registers, 53.3 ps from ``m_axis_tready`` to the skid registers and
44.8 ps in the agreement unit, and the input stream sits at -0.1 ps.

Two findings of the probe went into the plan. The input registers at the west edge
are clocked 40 ps after the reference register at FF, so each input path carries six
hold buffers (171 ps at SS). And the black level path in the ECO's layout has 90 ps
of skew between its launching and capturing registers.

Run fast-1: the first hardening
-------------------------------

Release 1.0's flow as it stands, with the grade's constraints, from synthesis to GDS
(the flow of commit 15d3338, whose ECO keeps port-path hold buffers and registers at their threshold voltage).
Synthesis at 833 ps gave 53,214 cells and 12,726 um2 (53,088 and 12,703 um2 for
release 1.0's RTL at 941 ps), so the mapping barely moved with the period. The
repairs did the rest:

==============================  ==========  ==========  ==========  ==========
Worst setup by class (ps)       placement   tree        global      routed,
                                                        route       extracted
==============================  ==========  ==========  ==========  ==========
black level (``gen_sample``     +1.2        +20.4       +29.8 or    +28.9 or
``level``)                                              more        more
agreement (``u_agree``)         +2.0        +20.0       +25.9       +31.9
composite select                +2.0        +20.6       +30.0       +42.8
gain product                    --          +20.1       +29.8       +28.9
input stream                    +163.3      +19.8       +28.8       +31.1
``m_axis_tready`` to the skid   +66.6       +29.1       +30.5       +38.4
registers
row store address               +67.4       +43.2       +35.7       +14.4
SRAM to window file             +175.0      +154.4      --          --
window read to lane             +278.4      +235.0      --          --
==============================  ==========  ==========  ==========  ==========

Placement is with ideal clocks and stops at 0, the tree's repair at its 20 ps margin
and global route's at 30 ps, so every class sits at the margin of the stage that
last repaired it. Global route used 18.9% of the resources with no overflow
(``fast/congestion-fast-1.png``). The tree put 2,682 hold buffers in, global route
103 more and 156 setup buffers, and the ECO made 191 threshold-voltage swaps, which
took the flow's slack from +26.1 to +14.4 ps at SS and hold from +2.6 to +8.1 ps at
FF. The final database has 56,537 cells (L 44.3%, R 54.3%, SL 1.40%) and 8,290 um2
of cells, 48% utilisation.

The first tree's class report read 158 ps of false skew (``product_sum`` clocked at
579 ps), because ``flow/report_paths.tcl`` estimated the clock wires at the
platform's resistance. It now estimates them on M5, as the flow does, and the table
above is from the corrected script.

Sign-off (``signoff run signoff/psc_fast.toml -j 6``, with the views of the run
copied to ``views/fast``) passed every check but the record, which had no row for
the grade yet::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    ERROR record       0 of 1 items passed
    figures: ... power_mw=76.249 period_ns=0.833 setup_slack_ns=0.014403 hold_slack_ns=0.00849 ...
    SIGNOFF FAIL psc_fast (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Setup +14.4 ps and hold +8.5 ps meet the guard band, the hold with 0.5 ps to spare.
The own clock report failed: the SRAMs led the flops by 40.3 ps at SS and 28.3 ps at
FF against its 25 ps (22.1 and 17.1 ps in release 1.0). The port registers sat within
17.2 ps of the mean at both corners on the tree, inside the plan's 25 ps bound.

Black level decision
--------------------

The plan decides on the first tree, after its repair, at +28 ps. The class had +20.4
ps there, so the rule called for the RTL patch. We built the patched RTL
(``fast/black_level.patch``, run fast-2, below) to global route beside fast-1's
detailed route, and routed fast-1 without it. At the tree every class sat at the
repair's 20 ps margin (+20.0 to +20.9 ps), so the rule did not single the black
level out. Routed and extracted it has +28.9 ps or more, and sign-off's worst path
is elsewhere, so the grade is built without the patch. The patch stays in the
repository, proven equivalent to release 1.1's ingest and not applied.

Run fast-2: the black level patch
---------------------------------

fast-1's flow with ``fast/black_level.patch`` after the ECO's patch, in a separate
checkout and build folder, to global route. ``make fast-equiv`` proved the patched
ingest equal to release 1.1's (34,032 equivalence cells, all proven by induction),
and a copy with the four levels taken in reverse order failed it (112 unproven,
``EQUIV FAIL``). At global route every class had +16.0 ps or more (the input stream
the worst, the black level class +29.7 ps or more), which gave no reason to take it
over fast-1. Its bench, mutants and coverage were not run, since it was not taken.

Run fast-3: SRAM clocks one level lower
---------------------------------------

The SRAMs' own clock buffers driven from the net one level above the nearest leaf
buffer, not two. On the tree the SRAMs then sat at the flops' mean (+4.8 ps at SS,
-1.8 ps at FF), but hold repair put 4,039 buffers in, against fast-1's 2,682, most
of them on the SRAM inputs in the channel, and global route stopped with one
overflow on M2 (GRT-0116). The run stopped there.

Run fast-4: two buffers in series to each SRAM
----------------------------------------------

Back to two levels above the leaf, with a second BUFx12 in series ahead of each
SRAM's own buffer (``PSC_SRAM_CLOCK_STAGES = 2``). On the tree the SRAMs led by
13.1 ps at SS and 12.4 ps at FF, and hold repair put 3,468 buffers in. Global route
used 18.98% with no overflow, at +28.2 ps (flow). Detailed routing took 6 passes to
no violation, and the ECO made 206 swaps, from +16.5 to +13.8 ps at SS and from
+0.8 to +7.7 ps of hold at FF (flow).

Sign-off (``signoff run signoff/psc_fast.toml -j 8 --record``,
``fast/signoff-fast-4.txt``)::

    FAIL  goals        5 of 6 items passed, 0 s
            fail hold_slack_ns: 0.007667 (at least 0.008)
    figures: ... power_mw=76.415 period_ns=0.833 setup_slack_ns=0.013829 hold_slack_ns=0.007667 ...
    SIGNOFF FAIL psc_fast (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

Every other check passed, slack, clocks, drc, lvs, bench, gatesim, mutants and
frozen among them. The recorded figures were not kept, since the database is not
signed off. ``make fast-own-checks`` gave OWN CHECKS PASS and ABSTRACT PASS: the
SRAMs lead by 17.3 ps at SS and 14.7 ps at FF, and the 299 port registers lie within
22.1 ps of the flops' mean at both corners. The final database has 57,379 cells (L
43.6%, R 54.8%, SL 1.59%) and 8,352 um2 of cells (``fast/layout-fast-4.png``).

==========================  ==========  ==========
Figure                      fast-1      fast-4
==========================  ==========  ==========
setup (sign-off, SS)        +14.4 ps    +13.8 ps
hold (sign-off, FF)         +8.5 ps     +7.667 ps
SRAM lead at SS / FF        40.3 /      17.3 /
                            28.3 ps     14.7 ps
hold buffers at the tree    2,682       3,468
ECO swaps                   191         206
cells                       56,537      57,379
power at TT                 76.2 mW     76.4 mW
==========================  ==========  ==========

The later SRAM clock cost 786 hold buffers at the tree, and the ECO's hold swaps
stopped 0.3 ps short of the guard band: its last hold repair left +7.7 ps at FF in
the flow, which sign-off read as +7.667 ps. The miss stands in ``tb/pending``. The
next step is a hold ECO on the routed database, which was not run in this session.

Run fast-5: SRAM checks derated, hold repaired after routing
------------------------------------------------------------

fast-4's flow with two changes, built from synthesis at commits 4e690e2 to 960d753
in an empty build folder. The SRAM's setup and hold checks carry 10% in both of the
grade's modes (55 ps for the view's 50 ps, run sram-check, runs/sram-check.rst), so
the repairs and sign-off see the same requirement. And hold is mended after the
threshold-voltage ECO by a stage of its own (``flow/hold.tcl``, ``make fast-hold``).

The tree's hold repair put 3,542 buffers in (fast-4: 3,468), and global route used
18.74% with no overflow at +27.9 ps (flow). Detailed routing took 1 h 22 min to no
violation. The ECO as it stood then made 155 swaps, 135 of them launching registers
from L to R, and took setup at SS from +20.5 to +3.6 ps while hold at FF rose from
+0.2 to +7.3 ps (flow). A register's swap moves its own setup time at D, which the
ECO's guard at the register's outputs does not see, and its figures drift as it
swaps without reading the parasitics again. The grade's ECO now makes setup swaps
only (``PSC_ECO_HOLD_SWAPS = 0``), and ran again with none to make.

The hold stage reads the parasitics again at every pass and keeps a swap only if the
endpoint's hold rises and every pin of the cell keeps 20 ps of setup. It tries the
capturing register first, since the SDFHx1 in L asks 5.3 ps of hold at D at FF and
R and SL 3.3 ps, and SL also the shortest setup: on ``input_data[88]`` at global
route, L to SL gave +2.0 ps of hold and +4.3 ps of setup. It made 261 swaps (203
registers L to R, 47 L to SL, 6 SL to L, 5 buffers and gates L to R), which took hold
at FF from +0.2 to +8.2 ps with setup at SS still +20.5 ps (flow). Seven endpoints
under 12 ps with room for a BUFx2 took one (12 nets routed in place in 24.6 min, no
violation, 283 of the 295 rule nets' wires put back as they were). One was left::

    [INFO FLW-0940] 7 endpoints get a hold buffer, 1 are left.
    [WARNING FLW-0941] Hold endpoint left: u_ingest/input_data[88]$_DFF_P_/D: hold 11.1 ps, setup 46.4 ps
    [INFO FLW-0943] 7 hold buffers placed, wires of 5 nets taken off.

After the buffers' route the flow reads +20.5 ps of setup at SS and +11.1 ps of hold
at FF.

Worst SRAM input hold at FF on the final database, one corner, sign-off libraries,
extracted parasitics and ``constraints/fast/func.sdc``::

    Startpoint: u_row_buffer/u_row_store/gen_bank[7].address[1]$_DFF_P_
    Endpoint: u_row_buffer/u_row_store/gen_bank[7].u_sram/u_macro
      22.32  289.36 v u_row_buffer/u_row_store/gen_bank[7].u_sram/hold9406/Y (BUFx2_ASAP7_75t_R)
       2.67  292.03 v u_row_buffer/u_row_store/gen_bank[7].u_sram/u_macro/addr_in[1] (fakeram_256x64)
       3.33  236.85 ^ u_row_buffer/u_row_store/gen_bank[7].u_sram/u_macro/clk (fakeram_256x64)
       8.00  244.85   clock uncertainty
     -19.98  224.88   clock reconvergence pessimism
      55.00  279.88   library hold time
              12.15   slack (MET)

The record run (``signoff run signoff/psc_fast.toml -j 8 --record``,
``fast/signoff-fast-5-record.txt``) wrote the grade's 16 figures to
``runs/signoff.csv`` and passed every check, but failed goals and record on the two
``tb/pending`` rows of fast-4, which nothing failed under any more::

    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/hold_slack_ns: nothing fails under the pending row psc_fast:goals:hold_slack_ns: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row psc_fast:record: remove the row

With the rows taken out, the next run on the same database (``fast/signoff-fast-5.txt``)
compared the record and passed::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=8359.5 ... power_mw=76.388 period_ns=0.833 setup_slack_ns=0.020508 hold_slack_ns=0.010862 ...
    SIGNOFF PASS psc_fast: 32 passed; not applicable: antenna, levels

``make fast-own-checks`` passed every check but the clock report, and the abstract
equals release 1.0's (``ABSTRACT PASS``). The SRAMs lead the flops' mean by 18.4 ps
at SS and 14.9 ps at FF, but 5 of the 299 stream port registers sit 25.1 ps ahead of
the mean at SS, 0.1 ps beyond the own bound of 25 ps (20.3 ps at FF)::

    CLOCK FAIL port registers 299, 5 beyond 25 ps of the flop mean at SS, worst -25.1 ps (u_ingest/input_data[57]$_DFF_P_/CLK)
    CLOCK PASS port registers 299, 0 beyond 25 ps of the flop mean at FF, worst -20.3 ps (u_ingest/input_data[57]$_DFF_P_/CLK)

The clock report on the ECO's database, before the hold stage, gives the same
figures, so the miss comes from this build's tree and placement, not from the swaps.
It stands in ``tb/pending``. SLVT is 1.49% of 57,472 cells (``fast/layout-fast-5.png``).

==========================  ==========  ==========
Figure                      fast-4      fast-5
==========================  ==========  ==========
SRAM checks                 50 ps       55 ps
setup (sign-off, SS)        +13.8 ps    +20.5 ps
hold (sign-off, FF)         +7.667 ps   +10.9 ps
worst SRAM input hold, FF   not read    +12.15 ps
hold buffers at the tree    3,468       3,542
swaps after routing         206         261 (hold stage)
buffers after routing       0           7
port registers from mean    22.1 ps     25.1 ps (SS)
cells                       57,379      57,472
power at TT                 76.4 mW     76.4 mW
==========================  ==========  ==========

Router rule check
-----------------

Release 1.0's final database has 492 violations in the router's own rule check
(``flow/router_check.tcl``, ``drt::check_drc`` on the whole database). The same
check on the detailed route's own output (``5_2_route.odb``, before fill, the ECO
and the final report) gives the same 492 markers, line for line, so detailed routing
makes them and no later step adds or removes any. The router's last iteration
reported no violation and its own report file is empty, so they arise in its post
processing or lie outside what its iterations check. 435 of them involve one net
only, and most of those lie within 0.1 um of one of that net's own cell pins
(end-of-line keep-out and spacing between a pin's access via and the same net's
wire): 228 are end-of-line keep-out on M2. The ECO's in-place route (run black-eco)
ran the router over the whole block again and left 521, so a second router pass does
not clear them.

The grade's route (fast-1) shows the same kind: 527 after detailed routing, 499 of
them on one net (307 of those at one of its pins), 28 between two nets, 5 on clock
nets. We did not find a router setting that keeps them out, so the grade does not
meet the zero of the router check. Sign-off's deck passes the same layouts on the
windows it judges.

Run fast-5's databases, checked after the run with the files of 1abf4f1
(``fast/router-check-fast-5.txt``): 685 markers on the routed database
(``build/fast/route.odb``) and the same 685, line for line, on the final database,
so the grade's detailed route makes all of them and the threshold ECO, the hold
stage's in-place route of 12 nets, fill and the final report add or remove none.
By rule: end-of-line keep-out 476 (281 on M2, 131 on M3, 64 on M4), metal spacing
115, end-of-line spacing 46, corner spacing 34, minimum width 14. 642 lie on one
net and 43 between two nets; 7 touch clock nets. Markers come in twos and threes at
one place (zero-width boxes on the edges of one shape), so the 685 stand at 256
places. The count is higher than fast-1's 527 on a route of the same kind; the
cause of the difference was not looked for.

DRC draws on fast-5
-------------------

Sign-off's DRC judges 65 of the die's 322 windows a run. Four more draws ran on
fast-5's GDS after the run (``signoff run signoff/psc_fast.toml -j 6 --only drc
--seed N --out build/signoff/fast-drc-N``, N = 1 to 4, ``fast/drc-draws-fast-5.txt``):

=======  ==============  ===========================================
Draw     Windows judged  Result
=======  ==============  ===========================================
default  65 of 322       pass, 3 of 3 items; 29,922 markers in 18 rules
                         that stock blocks break too, not judged
seed 1   65 of 322       pass; 30,421 markers in 17 such rules
seed 2   65 of 322       pass; 29,928 markers in 18 such rules
seed 3   65 of 322       pass; 31,649 markers in 17 such rules
seed 4   65 of 322       pass; 27,807 markers in 17 such rules
=======  ==============  ===========================================

The 325 window files of the five draws hold 169 distinct windows (52% of 322),
counted by ``scripts/drc_windows.py``, which compares the files with the dates of
their headers blanked (70 windows in one draw, 57 in two, 29 in three, 11 in four,
2 in all five). The deck found nothing in them. The other 153 windows were not
drawn.

Integration figures of fast-5
-----------------------------

``make integration-figures`` on fast-5's final database, with its views and the
reports of its passing sign-off run (``fast/integration-fast-5.txt``), and the same
on release 1.1's final database of run rebuild-628d1c6 for comparison. Leakage in
mW, the SRAMs' 1.031 mW included at every corner (the view is typical only):

======  ==============================  ==============================  ==============================
Corner  Release 1.0 (closure)           Release 1.1 (rebuild-628d1c6)   Release 1.2 (fast-5)
======  ==============================  ==============================  ==============================
SS      1.489 (cells 0.458)             1.511 (cells 0.480)             1.548 (cells 0.516)
TT      1.078 (cells 0.047)             1.082 (cells 0.051)             1.087 (cells 0.056)
FF      1.058 (cells 0.027)             1.060 (cells 0.029)             1.063 (cells 0.032)
======  ==============================  ==============================  ==============================

The grade's cells leak 7.5% more than release 1.1's at SS. At 1.49% SLVT, their
0.516 mW lies between the plan's 0.458 mW at 0.35% and 0.58 mW at 5% (plan,
Threshold voltage), with more cells than release 1.1 as well.

Static IR drop (sign-off's ir check, static, with ideal supplies on the M9 pins):
1.56% on VSS (10.9 mV) and 1.45% on VDD (10.2 mV), both at ``gen_bank[5]``'s SRAM,
against the 3% limit; release 1.0 gave 1.46% (run closure).

Clock insertion at the flops (mean, min to max): 402.4 ps (372.2 to 438.7) at SS,
291.1 ps at TT, 230.1 ps (209.2 to 254.3) at FF; SRAMs 384.0, 275.0 and 215.2 ps.
The input stream's 121 registers spread 31.8 ps at SS and lie at most 25.1 ps off
the mean (the own clock report's miss), 20.3 ps at FF.

Not done or not checked
-----------------------

* The own clock report's bound on the stream port registers in fast-5 (25.1 ps
  against 25 ps at SS).
* The router check on fast-4's database; on fast-5's, the cause of its 685
  markers against fast-1's 527.
* fast-2's bench, mutants and coverage, since the patch was not taken.
* The router check's violations in the grade are counted, not removed.
* TT is not timed by the flow. Every figure through the SRAM rests on its
  typical-only view.
* The hold stage has run on fast-5's database only; its swaps and buffers were
  judged by sign-off, not by a second build.
* No release run of the grade.
