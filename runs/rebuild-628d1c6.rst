rebuild-628d1c6: releases 1.0 and 1.1 rebuilt with the files of commit 628d1c6
===============================================================================

Commits after 87cfe2c changed files that the builds of releases 1.0 and 1.1 run:
flow/eco.tcl (the ``PSC_ECO_HOLD_SWAPS`` switch, procedures moved to
flow/cells.tcl, last in 2383f50), flow/cells.tcl, eco/eco.mk (the ECO's eco stage
also depends on flow/cells.tcl), the comments in constraints/func.sdc and
constraints/shift.sdc, the Makefile and flow/flow.mk. This run rebuilt both
releases with the files of commit 628d1c6, to see whether any of it changes what
their stages make.

What ran
--------

In the repository's own checkout at 628d1c6 (tree clean), at the pinned thread
counts, one command from 04:48:16 to 05:51:43 UTC (63 min 27 s)::

    make finish && make -j 5 views && make black-finish black-views

The build folder held release 1.0 as run sram-check had built it at 7bd7355,
through its final database, and no ECO folder. Release 1.0's eco stage key covers
flow/eco.tcl and flow/cells.tcl, whose content had changed, so make reran release
1.0's extraction and threshold ECO on its routed database, its final report and
GDS, and its views. The ECO was then built whole: synthesis of the patched RTL,
patch, repair, route in place, fill, extraction and threshold ECO, final report,
GDS and views.

Then, one after the other on the same databases::

    signoff run signoff/psc_black.toml -j 8 --release --out build/signoff/rebuild-black
    make black-own-checks
    make sram-hold DB=build/psc/final.odb SPEF=build/psc/final.spef
    make sram-hold DB=build/black/final.odb SPEF=build/black/final.spef

The sign-off run and the own checks ran side by side; ``make sram-hold`` ran
after both.

Release 1.0
-----------

- The threshold ECO made 161 swaps, as in runs closure and sram-check.
- build/psc/eco.odb and build/psc/final.odb are byte for byte those of the
  7bd7355 build (MD5 8aa3f80eb765f8b6a5f4fb42ccb592eb and
  2c0ec096bed271d44607961bbe856eb4).
- The six Liberty views and the abstract are byte for byte those under views/.

Release 1.1
-----------

- The patch report (build/black/patch.json) is byte for byte
  runs/black-eco/patch.json, run black-eco-5's.
- The route in place ended with 0 violations, and the threshold ECO made 39
  swaps, as in run black-eco-5.
- The six Liberty views and the abstract are byte for byte those under
  views/black.
- ``signoff run signoff/psc_black.toml -j 8 --release`` ended
  ``SIGNOFF PASS psc_black: 32 passed; not applicable: antenna, levels`` in 20 min
  3 s, with the lock, rebuilt (8 of 8), faults (3 of 3), frozen and record (18 of
  18) judged. Its figures line is the same, figure for figure, as that of runs
  black-eco-5 and release-1.1 (setup_slack_ns 0.020233, hold_slack_ns 0.012011,
  power_mw 70.244, cell_area_um2 8243.9). Every line is in
  ``rebuild-628d1c6/signoff-psc_black.txt``.
- ``make black-own-checks``: all eight own checks pass, and the ECO's abstract
  equals views/psc.lef below its header (``rebuild-628d1c6/black-own-checks.txt``).

Stage times of the ECO, from the files' times: synthesis 2 min 5 s, patch and
repair 9 min 56 s, route in place 23 min 58 s, fill 55 s, extraction and
threshold ECO 4 min 13 s, final report and GDS 6 min 40 s; 47 min 47 s from
synthesis to the ECO's GDS, against 24 min 3 s in run black-eco-5 with the same
inputs and outputs. Each step took about twice as long. The machine's load from
outside this checkout was not measured, so the cause is not known; the ECO stage
goal of under one hour still holds.

SRAM input hold with the checks derated
---------------------------------------

Run sram-check timed release 1.0 only. ``make sram-hold`` (scripts/sram_hold.tcl,
committed with this run) times the SRAM inputs at FF in one session, with
constraints/func.sdc and the final SPEF, once with the view's 50 ps checks and once
with ``set_timing_derate -cell_check -early 1.10`` and ``-late 1.10`` on the macro.
The ECO leaves the row store as it is, and release 1.1 gives the same worst
endpoint and figures as release 1.0 (``rebuild-628d1c6/sram-hold.txt``):

==============================================  ===========  ===========
FF, worst SRAM input hold                       50 ps check  55 ps check
==============================================  ===========  ===========
release 1.0 (``gen_bank[5]`` ``addr_in[7]``)    +12.02 ps    +7.02 ps
release 1.1 (``gen_bank[5]`` ``addr_in[7]``)    +12.02 ps    +7.02 ps
==============================================  ===========  ===========

Both releases keep their constraints, which do not derate the checks; with the
checks at 55 ps both miss the 8 ps guard band by 1.0 ps and meet hold.

DRC draws
---------

Sign-off's DRC judges 65 of the die's 322 windows a run, drawn by ``--seed``. Five
draws ran on each release's GDS of this run (``signoff run signoff/CONFIG.toml -j 5
--only drc [--seed N] --out build/signoff/CONFIG-drc-N``, the default draw and seeds
1 to 4, three at a time, ``rebuild-628d1c6/drc-draws.txt``). Every one passed. The
default draw and seeds 1 and 2 gave the same counts of unjudged markers as the same
draws of runs closure (release 1.0) and release-1.1 (release 1.1), so the seeds draw
the same windows again.

``scripts/drc_windows.py`` counts the distinct windows among the draws' window
files. Each file carries the time it was written in its library and structure
headers, so the same window gives different bytes in two draws (two files of
window 0 differ in 8 bytes, all of them dates); the script compares the files with
those dates blanked. It fails on a folder without window files and on a truncated
file (seen on a copy of ``window0.gds`` cut to 100,000 bytes).

=====================  ========================  ========================
Draws                  Release 1.0               Release 1.1
=====================  ========================  ========================
default, seeds 1, 2    131 windows of 322 (41%)  130 windows of 322 (40%)
default, seeds 1 to 4  166 windows of 322 (52%)  164 windows of 322 (51%)
=====================  ========================  ========================

The draws overlap more than independent draws of 65 would: in the five draws on
release 1.0, 56 windows are in two draws, 27 in three, 11 in four and 4 in all
five. Runs closure and release-1.1 had counted the three draws' files by MD5 and
read 195 and at least 184 windows; their records now give 131 and 130.

What was not run
----------------

The sign-off command was not run again on release 1.0, whose final database is
the one signed off, byte for byte, but for its DRC draws above. The speed grade was not built. No
``make signoff RELEASE=1`` ran.
