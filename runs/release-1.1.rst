release-1.1: the release run of both releases
=============================================

Release 1.1 is commit 87cfe2c. ``make signoff RELEASE=1`` ran once there, in the
repository's own checkout beside the lock folder, with a build folder that started
empty and nothing else on the command line, so every stage ran at its pinned thread
count, the sign-off command ran at ``-j 6`` on release 1.0 and at ``-j 10`` on the
ECO, both with ``--release``. It rebuilt release 1.0 from its RTL, then the ECO
(release 1.1) on release 1.0's final database, the hand-off views of both, and ran
the sign-off command and the own checks on both. It ran from 06:17:27 to 08:18:42
UTC (2 h 1 min) and ended with status 0::

    SIGNOFF PASS psc: 31 passed; not applicable: frozen, antenna, levels
    OWN CHECKS PASS
    SIGNOFF PASS psc_black: 32 passed; not applicable: antenna, levels
    OWN CHECKS PASS
    ABSTRACT PASS build/black/views/psc.lef equals views/psc.lef below its header

Under the release bars nothing may stand open, and signoff/pending is empty. Lock,
rebuilt, faults and record were judged on both configurations, and frozen on the
ECO. Antenna and levels are not applicable to either (the kit has no antenna rules,
and no macro is a hardened block); frozen is not applicable to release 1.0, whose
configuration freezes nothing. ``release-1.1/signoff-psc.txt`` and
``release-1.1/signoff-psc_black.txt`` have every line of the two sign-off runs,
``release-1.1/own-checks.txt`` and ``release-1.1/black-own-checks.txt`` the own
checks, and ``release-1.1/faults.txt`` the verdict of each fault.

The first attempt
-----------------

The first attempt was ``make signoff RELEASE=1 RECORD=1`` at commit 1f0c2c3, in the
same checkout with an empty build folder of its own. It built both releases and
their views (1 h 36 min, with the own checks of release 1.0 beside it, all
passing), and then the sign-off command refused both of its runs at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with the record, so ``--record`` and ``--release``
do not go together. Commit 87cfe2c makes ``make signoff`` stop at once when both
are given; it changes the Makefile and the README only, so no stage's inputs
changed. On that first build, ``signoff run signoff/psc_black.toml -j 4
--release`` ended ``SIGNOFF PASS psc_black: 32 passed`` and ``signoff run
signoff/psc.toml -j 4 --release`` ended ``SIGNOFF PASS psc: 31 passed``; they ran
at low priority beside the release run, and their logs are not committed. The
record in runs/signoff.csv was written before, by run closure for release 1.0 and
run black-eco-5 for release 1.1 (runs/black-eco.rst), and the release run's record
check held all 18 figures of each within their bars.

Same layouts as before
----------------------

Both attempts and run black-eco-5 gave the same databases. Release 1.0's stage
databases from synthesis to the final one are byte for byte the same in the three
builds (the build of run black-eco-5, the first attempt and the release run), apart
from the global-route database, whose file differs from build to build (by up to
84 bytes in size) while its log is the same but for run time and memory, as in run
release-1.0 (runs/release-1.0.rst); the routed database after it is the same
again. Release 1.0's GDS differs only in the date
fields of its library and structure headers, and its SPEF only in its date line.
The ECO's databases (synthesised netlist, patch, repair, route, fill, threshold
ECO, final database and netlist) are byte for byte those of run black-eco-5, and
the rebuilt views of both releases are byte-identical to the committed ones under
views/ and views/black (the rebuilt check, 7 of 7 and 8 of 8 items).

The sign-off figures are therefore those of run black-eco-5 for the ECO and of run
closure for release 1.0:

=============================  =====================  =====================
Figure                         psc (release 1.0)      psc_black (release 1.1)
=============================  =====================  =====================
Setup slack, both modes, all   +40.2 ps               +20.2 ps
corners (goal at least 10)
Hold slack (goal at least 8)   +12.0 ps               +12.0 ps
nets_rerouted (goal 1,110)     n/a                    1,037
cells_added, removed, resized  n/a                    751, 66, 209
Bench                          15 of 15, 1.985        15 of 15, 1.985
                               pixels a cycle         pixels a cycle
Cells in sign-off              53,080 synthesised     53,206 synthesised
Power (typical corner)         70.4 mW                70.2 mW
=============================  =====================  =====================

Stage times
-----------

The detailed route of release 1.0 shared the machine with the low-priority sign-off
runs on the first attempt's build, so its wall time (52 min) is about twice that
of an idle machine; the thread counts were the pinned ones and the databases the
same.

========================================  ============  ==========================
Step                                      Ended         Time
========================================  ============  ==========================
Release 1.0 to GDS (``make finish``)      07:36:23      1 h 18 min 56 s
Release 1.0 views                         07:37:34      1 min 11 s
ECO, synthesis of the patched RTL         07:38:57      1 min 11 s
ECO, patch (eco/patch.py)                 07:39:23      26 s
ECO, patch, scan, clock, repair           07:44:23      5 min 0 s
ECO, global and detailed route in place   07:57:49      13 min 26 s
ECO, fill                                 07:58:13      24 s
ECO, extraction and threshold ECO         08:00:27      2 min 14 s
ECO, final report and GDS                 08:04:13      3 min 46 s
ECO, routed release 1.0 to ECO GDS        08:04:13      26 min 27 s (goal: under one hour)
ECO views                                 08:05:31      1 min 18 s
Sign-off of psc_black and own checks      08:18:42      13 min 11 s
========================================  ============  ==========================

The ECO stage ran beside release 1.0's sign-off (``-j 6``) and own checks, which
is why it took 26 min 27 s here and 24 min 3 s in run black-eco-5.

Faults
------

All 15 faults of release 1.0 and all three of the ECO were caught
(``release-1.1/faults.txt``). The ECO's: ``black_frame0_offset`` (the channel
picked from frame 0's offset for every frame) and ``black_gr_gb_swapped`` (Gr and Gb
swapped) by bench run black_phases (output beat 0 differs), and
``black_abstract_moved_pin`` by ``make black-abstract`` (``ABSTRACT FAIL``).

Views read back
---------------

The own check compare-views read the ECO's views back against the ECO's final
database (``release-1.1/black-compare.txt``): abstract, both constraints files and
the six timing views pass, as they do for release 1.0 (``own-checks.txt``).

More DRC draws
--------------

Two more DRC draws ran on the ECO's GDS of this run afterwards (``signoff run
signoff/psc_black.toml -j 6 --only drc --seed N --out build/signoff/black-drc-N``,
``release-1.1/drc-draws.txt``):

=======  ==============  =============================================
Draw     Windows judged  Result
=======  ==============  =============================================
default  65 of 322       pass, 3 of 3 items; 30,817 markers in 16 rules
                         that stock blocks break too, not judged
seed 1   65 of 322       pass, 3 of 3 items; 31,090 markers in 17 such rules
seed 2   65 of 322       pass, 3 of 3 items; 30,705 markers in 18 such rules
=======  ==============  =============================================

The 195 window files of the three draws hold 130 distinct windows (40% of 322),
and the deck found nothing in them; which of them hold ECO cells was not counted.
(This record first read at least 184 windows from files that differ by MD5; they
differ only in the dates of their headers. ``scripts/drc_windows.py`` compares them
with the dates blanked, on the same three draws of run rebuild-628d1c6.)

Not covered
-----------

As in run release-1.0: DRC was judged in the release run on the default draw of 65
of 322 windows (with the two later draws, on 130 of the ECO's); the
SRAM timing and power rest on its typical-only view; the pixel-rate and four-state
checks have no fault of their own. The sign-off's fault runs worked on copies of
the project without 99 built files over 1 MB (its note: the project is over 3 GB);
all 18 faults were still caught.
