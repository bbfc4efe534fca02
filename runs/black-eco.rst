Run black-eco: the release 1.1 ECO, its routed layouts and their sign-off
=========================================================================

Release 1.1 adds a black level for each colour channel (select 4) as an ECO on
release 1.0's final database. This record covers the builds on this machine,
all from release 1.0's final database rebuilt by ``make finish`` from an empty
build folder (59 min 16 s at the pinned thread counts), each judged by the
sign-off command with signoff/psc_black.toml:

- black-eco-1, the first routed ECO, with the ECO scripts of commit e1541de
  (changed nets routed alone in a scratch database);
- the second patch (commit 34ee547) with its scratch rounds and in-place routes
  of commits 1f52512 and e092533, which did not route the ECO's nets;
- black-eco-2, the in-place route given a full global route of the nets
  without wires (``signoff --only logic,timing,layout,goals``);
- black-eco-3, with the clock nets' non-default rule taken off while the
  router runs and hold buffers on the new scan links (stopped at sign-off on
  a name clash of those buffers);
- black-eco-4, the scripts of commit f46148e: SIGNOFF PASS psc_black, 31
  passed, with one own check failing (check-floorplan, scan chain trace);
- black-eco-5, the ECO scripts of commit 3bac983, with the
  flow's barred cells set in the patch session (section Release 1.1 build).

Release 1.1's release run, ``make signoff RELEASE=1`` from a clean checkout at
commit 87cfe2c, came after these runs and has a record of its own
(runs/release-1.1.rst): it rebuilt the databases of run black-eco-5 byte for
byte and signed both releases off.

Patch
-----

``eco/patch.py`` compares the new synthesis (release 1.0's settings, patched
RTL) with release 1.0's, endpoint by endpoint inside ``u_ingest``, by truth
tables for cones of at most 14 leaves and by 4,096 random patterns otherwise.
It finds the 218 endpoints that the RTL change touches: 112
``gen_sample[*].level`` D (the subtraction), 14 ``u_config.black_level`` D, and
46 new registers with their D. All 112 level endpoints pass the rewiring test
(eco/rewire.json), so release 1.0's subtractors stay in place and only the 325
pins that read ``black_level`` move, 6 of them through new inverters. The
sign-off command's equiv and rtl checks proved the first routed ECO's netlist
equal to the new synthesis and to the patched RTL (run black-eco-1).

From ``black-eco/patch.txt`` and ``patch.json`` (second patch):

===============================================  =========================
Item                                             Figure
===============================================  =========================
Cells copied from the new netlist                447, plus 6 inverters
Scan flops added                                 46
Taps on old nets that now feed new cells         89 (48 inverters on the
                                                 input of an old inverter,
                                                 41 buffers)
Cells added by the patch                         588
Old cells removed (dead after the edits)         66
Nets touched by the patch, by repair             725, 140
Repair: cells added                              96
Repair: old cells swapped in flavour             66 (8 given their old
                                                 width back)
Scan chains before and after                     989 to 990, 995 to 996
===============================================  =========================

Changes after the first routed ECO
----------------------------------

The first routed ECO (run black-eco-1) showed two faults of the patch stage,
both mended in ``eco/patch.tcl``:

- 58 pins over the 320 ps slew limit at every corner, all loads of one tap
  buffer that drives 58 new cells (worst 447 ps at SS). Repair ran with no
  margin on placement estimates; it now runs with the release flow's margins
  after global routing (25% slew, 20% capacitance); on the second patch it found
  8 slew and 2 capacitance violations against those margins and put 24 buffers
  on 7 nets. The routed slew of the second patch is not known.
- The worst setup path started at ``input_user[0]``, whose old inverter drives
  33 loads: 45 ps of wire at 160 ps of slew to the tap, which sat amid the
  net's loads. A tap on an old inverter's output is now an inverter on that
  inverter's input, seeded at the driving cell. The placement estimate of SS
  setup after repair moved from -59.4 ps to -49.4 ps
  (``black-eco/worst_setup_repaired.txt``).

Timing of the first routed ECO
------------------------------

Release 1.0's threshold-voltage ECO (flow/eco.tcl) on the extracted wires made
179 swaps (164 for setup, 14 for hold, 1 for slew; 129 of them L to SL) and
took SS setup from -55.0 ps to +3.9 ps (``black-eco/timing-eco-first-route.txt``).
Sign-off read the same: setup 3.869 ps and hold 11.739 ps, each the worst over
both modes and all corners, so the hold goal (+8 ps) is met and the setup goal
(+10 ps) is missed by 6.1 ps. The worst path runs from the late input flop
``input_user[0]`` through the channel select into the whole borrow chain of
release 1.0's subtractor to ``gen_sample[2].level[1]``; every cell on it is
SLVT after the ECO, so threshold swaps have nothing left to give on it.

Layout of the first routed ECO
------------------------------

``black-eco/layout-first-route.png`` shows the first routed ECO with its 665
cells (the patch's, repair's and taps', against release 1.0's final database)
marked in green, by ``eco/image.tcl``, which also lists them in
``layout-first-route.png.cells.txt``. They sit at the west edge beside the
ingest input registers, around the rows where the patch seeded them, with a
few repair buffers further in.

Sign-off of the first routed ECO
--------------------------------

``signoff run signoff/psc_black.toml -j 6 --only logic,timing,layout,goals``
(run black-eco-1, 8 min 35 s) on the first routed ECO:

==============  ======  ==========================================================
Check           Result  Note
==============  ======  ==========================================================
equiv, rtl      PASS    final netlist proved equal to the new synthesis and the RTL
slack           PASS    no negative slack in either mode at any corner
frozen          FAIL    the committed [frozen] table was the earlier cone-copy
                        patch's (570 names that match no change); the table is
                        now written again from the patch (make black-frozen)
electrical      FAIL    58 pins over the slew limit (see above)
routing         FAIL    255 rule violations and 34 shorts, all on or beside the
                        ECO's nets and cells (``routing-violations-first-route.txt``)
goals           FAIL    setup 3.9 ps against 10; bench_pixels_per_cycle not
                        measured, since the bench was not in the run
placement,      PASS
structure,
size, grid,
macros,
parasitics,
power, ir,
clocks, sdc,
constrained,
exceptions,
crossings,
corners
==============  ======  ==========================================================

The ECO targets as the sign-off command measured them there: nets_rerouted 887
(goal at most 1,110), cells_added 665, cells_removed 66, cells_resized 225,
cells_moved 0.

ECO stage time of the first routed ECO, from release 1.0's routed database to
the ECO's GDS at the pinned thread counts: synthesis 1 min 11 s, patch, repair,
route and fill 21 min 58 s, extraction, threshold ECO, final report and GDS
5 min 58 s; 29 min 7 s in all, against the one-hour target.

Routing
-------

Routing the changed nets alone in a scratch database read from DEF, with
every other net held as special wiring (``eco/route.py`` at commit e1541de),
gave a router report with no violation after two rounds (804 nets, then 821
with 17 held nets released; 1,134 s), yet the sign-off command's routing check
found 255 rule violations and 34 shorts on the spliced layout. By classing
each violation against the routed and the held nets: 200 lie between a held
and a routed net (corner spacing above all, and 34 shorts where a new via's
M2 landing overlaps a held M2 wire) and 55 between a held wire and a new
scan flop's own M2 shapes. The router in the scratch database checks nothing
between two fixed shapes, and missed some rules against held special wiring.

The route step of commit 34ee547 was given the router's own rule check (``drt::check_drc``)
on the whole spliced database after each round, releasing the held nets named
by any violation that release 1.0's final database does not have (that
database has 492 such violations of its own, which sign-off passes). On the
second patch (``black-eco/route-rounds-checked.txt``):

=====  =============  ==================  ============================
Round  Nets routed    Router's report     Rule check: new violations,
                                          held nets named
=====  =============  ==================  ============================
1      821            22                  244, 142
2      985            0                   166, 105
3      1,068          0                   147, 109
=====  =============  ==================  ============================

The count fell too slowly, and by round 4 (1,177 nets) the nets to route
already exceeded the 1,110 of the nets_rerouted goal, so the run was stopped.
The route stage is now detailed routing in place on the patched database
(``eco/detail_route.tcl``), where the router sees every wire as a net of its
own. Its first run on the second patch (12 threads) gave 1,701 violations
after the first iteration (18 min) and 918 after the second, and stopped 31 min
in, during the third, on DRT-1231: pin ``u_lane0/frames[136]$_DFF_P_/D``, on a
net that the ECO did not touch, had no access point. That pin is now listed
in ``eco/route_pins.txt``, whose nets lose their wires and are routed with the
changed nets from the start, and a further DRT-1231 makes the script take that
net's wires off as well and run the router again, up to three times. With that
list the router converged: 1,705, 918, 895, 3, 1, 1 and 0 violations in seven
iterations, 2,004 s at 12 threads (``black-eco/route-in-place.txt``). The
database's own check then found unrouted nets, and the script stopped before
writing the database, so neither those nets nor the routed layout can be
read; the script now writes the database first and names the unrouted nets
(``design_is_routed -verbose``). Its third run (commit e092533, 1,736 s, again
0 violations) named them: 684 of the 821 nets to route (89 tap nets and 595
others) have no wires at all. The router's figures of the in-place runs
therefore say nothing of the ECO's nets: the incremental global route gave
most of them no guides, so the router never routed them. The in-place route
as committed at e092533 did not work; the next section gives the fix.

Routing that works: runs black-eco-2 to black-eco-4
----------------------------------------------------

The incremental global route gives no guides in a session of its own: on the
second patch's repaired database, ``global_route -start_incremental`` and
``-end_incremental`` with every net without wires marked took 4 s and left
684 of the 821 nets without guides (the other 137 kept release 1.0's guides
from before their wires were taken off). A full ``global_route`` on the same
database reported 821 routed nets, the nets without wires, in 5 s, and gave
each a guide. ``eco/detail_route.tcl`` now runs that and stops if a net to
route has no guide; ``eco/patch.tcl`` no longer calls the incremental route.

Run black-eco-2 (second patch, that route): 0 router violations after 1,849 s
(2,391, 1,052, 981, 26, 1 and 0 in six iterations), all nets routed; after
release 1.0's threshold ECO (145 swaps) SS setup +20.2 ps, FF hold -20.3 ps at
one endpoint. ``signoff --only logic,timing,layout,goals``
(``black-eco/signoff-eco-2.txt``) passed routing, electrical, frozen, equiv,
rtl and the rest, and failed slack (hold at ``u_config/black_gb[1]/SI``,
-20.3 ps at FF, -7.7 ps at TT) and the goals hold_slack_ns and nets_rerouted
(1,423 against at most 1,110).

Two causes, found by reading the paths and by comparing, net by net, the
DEF that the frozen check wrote of the start and final databases:

- The new flop ``black_gb[1]`` took over the scan link into the flop it went
  in front of, an old net that repair was barred from touching, and its
  launching flop (a row-write entry on a gated branch) is clocked 70 ps
  earlier at FF. The placement estimate showed -10.6 ps, so hold repair had
  seen it and could not mend it. ``eco/patch.tcl`` now puts buffers on each
  scan link into or out of a new flop whose placement estimate is under the
  hold margin (12 ps) plus 5 ps, up to four a link; on the second patch the
  other links lost at most 7.7 ps from placement to routing where they were
  under 20 ps.
- Of the nets whose pins did not change, 543 had new wires: 317 clock nets
  all over the block and 226 signal nets, most of them in a band beside the
  clock trunk at x = 60 to 80 um, far from the ECO's cells. The router holds
  the clock nets to their non-default rule (double spacing) and rerouted them;
  sign-off holds them to the LEF's spacing. Release 1.0's final database has
  492 violations in the router's own rule check (323 of them end-of-line
  keep-out), 46 of them on clock nets.

Run black-eco-3 took the rule off the 295 nets that have it while the router
runs and put it back after: 188 violations after the third iteration instead
of 981, 0 after 643 s, SS setup +21.0 ps and FF hold +12.0 ps after the
threshold ECO. Sign-off stopped on its netlist, since the new buffers and
their nets had one name (``insert_buffer -buffer_name`` and ``-net_name``
alike); the nets now take their own. The same DEF comparison found 287 clock
nets whose wires had the old shapes but lost the rule's marks on their
segments, and 71 signal nets with new wires. ``eco/detail_route.tcl`` now reads
the start database after the router and gives each net with the rule whose
shapes the router left as they were its start wire back (run black-eco-4:
287 nets given back, 0 rerouted; ``black-eco/route-eco-4.txt``).

Run black-eco-4 (commit f46148e): 839 nets to route, 840 routed globally,
detailed route 602 s (1,694, 235, 188, 3 and 0 violations), threshold ECO 140
swaps, SS setup -56.7 to +20.9 ps, FF hold +4.8 to +12.0 ps
(``black-eco/timing-eco-4.txt``). ``signoff run signoff/psc_black.toml -j 10
--record`` (``black-eco/signoff-eco-4-full.txt``, 8 min 16 s to drc and ir, then
faults) ended ``SIGNOFF PASS psc_black: 31 passed; not applicable: antenna,
levels, record``, with lock and rebuilt compared, bench 15 of 15 (1.985 pixels
a cycle), drc, lvs, gatesim, mutants, coverage and faults run. The ECO targets
there: nets_rerouted 976 (goal at most 1,110), cells_added 702, cells_removed
66, cells_resized 199, cells_moved 0; setup 20.948 ps and hold 12.011 ps, the
worst over both modes and all corners (goals 10 and 8 ps). ``make
black-own-checks`` on that database passed seven of its eight checks and
``make black-abstract``, and failed check-floorplan: its trace of the scan
chains follows buffers only, and the ECO's hold repair had put 27 HB4xp67
delay cells on chains, cells that the flow bars (DONT_USE_CELLS), since the
patch session never set the flow's barred cells. ``eco/patch.tcl`` now sets
them, as each of the release flow's stages does; run black-eco-5 is that build.

Release 1.1 build: run black-eco-5
----------------------------------

The ECO scripts of commit 3bac983 (layout scripts as built), on release 1.0's final
database, at the pinned thread counts (patch 8 threads, route 12, finish 8),
in one ``make black-finish`` after the synthesis of the patched RTL:

========================================  ============  ==========================
Step                                      Time          Output
========================================  ============  ==========================
Synthesis of the patched RTL              1 min 10 s    build/black/synth.odb
Patch (eco/patch.py, edits)               25 s          build/black/edits.tcl
Patch, scan, clock, repair (patch.tcl)    4 min 36 s    1_patch.odb, 2_repair.odb
Global and detailed route in place        11 min 35 s   3_route.odb
Fill                                      26 s          route.odb
Extraction and threshold ECO              2 min 12 s    eco.odb
Final report and GDS                      3 min 39 s    final.odb, final.gds
All, routed release 1.0 to ECO GDS        24 min 3 s    goal: under one hour
========================================  ============  ==========================

The synthesis time is that of this session's first ``make black-finish``
(same inputs); the other steps ran in one command from 02:56:21 to 03:19:14.

Figures (``black-eco/patch-eco-5.txt``, ``route-eco-5.txt``,
``timing-eco-5.txt``, ``signoff-eco-5.txt``):

- Patch: 588 cells (46 scan flops), 66 old cells removed, 89 taps; repair 163
  cells (hold buffers of repair and of the scan links, 20 of the latter on
  74 links), 145 old cells swapped in flavour, 26 of them given their old
  width back. SS setup estimate after repair -4.9 ps. With the flow's barred
  cells set, repair found far more room than before (-49.4 ps on the same
  patch in runs black-eco-2 to black-eco-4), since the ECO's earlier repair
  had spent its moves on cells the flow does not use.
- Route: 888 nets without wires, 889 given global routes (with the net of
  ``eco/route_pins.txt``); the router went 1,616, 222, 164, 20 and 0
  violations in 676 s; 287 clock nets got their start wires back.
- Threshold ECO: 39 swaps; SS setup +3.2 to +20.2 ps, FF hold +5.7 to +11.4 ps
  in the flow.
- ``signoff run signoff/psc_black.toml -j 10 --record --out
  build/signoff/black-eco-5b`` (``black-eco/signoff-eco-5.txt``): ``SIGNOFF PASS
  psc_black: 31 passed; not applicable: antenna, levels, record``, with the lock
  compared, rebuilt (the committed views/black equal the built ones), bench 15
  of 15 (1.985 pixels a cycle), drc, lvs, gatesim 24 of 24, mutants, coverage,
  faults and frozen passed. Setup 20.233 ps (function mode, SS) and hold
  12.011 ps (FF), the worst over both modes and all corners, against the goals
  of 10 and 8 ps. ECO targets: nets_rerouted 1,037 (goal at most 1,110, 2% of
  the block's nets), cells_added 751, cells_removed 66, cells_resized 209,
  cells_moved 0. Its 16 figures are in runs/signoff.csv under psc_black.
  An earlier sign-off of the same database (``--out build/signoff/black-eco-5``)
  passed as well, but read views that ``make black-views`` had kept from run
  black-eco-4, since the views' rule holds the final database as old; the
  own check compare-views found them 2 ps off at some ports (shift mode, FF).
  ``black-views`` now writes the views anew, views/black were written again,
  and the run above judged those.
- ``make black-own-checks`` on the same database and views: OWN CHECKS PASS
  (onecycle-paths, slvt-share, scan-shift, clock-report, check-floorplan,
  compare-views, four-state, pixel-rate) and ABSTRACT PASS.
- Layout picture: ``black-eco/layout-eco-5.png``, the 751 added cells in green
  (``layout-eco-5.png.cells.txt``), at the west edge beside the ingest input
  registers.

What failed or was not checked
------------------------------

- When this record was written, ``make signoff RELEASE=1`` had not been run
  for release 1.1, and run black-eco-5 was judged with ``--record`` but not
  ``--release``. The release run came later (runs/release-1.1.rst): SIGNOFF
  PASS on both releases, with the same databases as run black-eco-5.
- The ECO's patch runs repair on placement estimates; the estimate's hold on
  the scan links can be 10 to 50 ps away from the routed figure (black-eco-2),
  so the scan-link guard rests on that one build's spread.
- The router in place still rewrites 71 to 80 signal nets that the ECO did
  not change, inside the nets_rerouted goal; the release 1.0 database's own
  492 router-check violations stay as they were.
- The first routed ECO's and the in-place runs' sections above describe
  scripts that are no longer used; their figures are history only.
