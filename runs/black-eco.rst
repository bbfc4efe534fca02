Run black-eco: the release 1.1 ECO, first routed layout and its sign-off
=======================================================================

Release 1.1 adds a black level for each colour channel (select 4) as an ECO on
release 1.0's final database. This record covers two builds on this machine,
both from release 1.0's final database rebuilt by ``make finish`` from an empty
build folder (59 min 16 s at the pinned thread counts):

- the first routed ECO, with the ECO scripts of commit e1541de, taken through
  every stage to the GDS and judged by ``signoff run signoff/psc_black.toml
  --only logic,timing,layout,goals`` (run black-eco-1, excerpts in
  ``black-eco/signoff-first-route.txt``);
- the second patch, with the patch script of commit 34ee547 (taps on inverter
  inputs, repair with slew and capacitance margins), whose routing, by the
  scratch rounds of 34ee547 and in place by the route script of 1f52512 and
  e092533, is described under Routing below.

Release 1.1 is not signed off: see What failed or was not checked.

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

The route step was then given the router's own rule check (``drt::check_drc``)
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
as committed does not work, and the next step is to give every net to route
its guides (a full global route of those nets, or the scratch route's global
route read back), then route in place.

What failed or was not checked
------------------------------

- The in-place route of the second patch stopped on DRT-1231 in its first
  run, and in its second and third ended with no router violation but with 684
  of the 821 changed nets unrouted (no guides from the incremental global
  route); no layout of the second patch
  has been extracted, timed or judged, so its slew and setup figures are not
  known, and its nets_rerouted may exceed the goal, since the router in place
  may move old wires anywhere on the block. The ECO stage time of a working
  in-place route is not known.
- Release 1.1's sign-off therefore stands on the first routed ECO alone, which
  fails routing, electrical, frozen and the setup goal (above). Its lock,
  design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, faults and
  record checks were not run on the layout; the RTL groups passed earlier (run
  black-rtl-keep).
- The ECO views, the ECO's own checks and ``make signoff RELEASE=1`` were
  not run; the layout picture exists for the first routed ECO only.
- Setup closure rests on the threshold ECO, which left +3.9 ps on the first
  routed ECO with the worst path all SLVT; the second patch gains about 10 ps at
  placement, which may not be enough for the +10 ps goal.
