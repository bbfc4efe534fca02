Run black-eco: the release 1.1 ECO up to a routed database
==========================================================

Release 1.1 adds a black level for each colour channel (select 4) as an ECO on
release 1.0's final database. This record covers the ECO stages as far as they
went, on release 1.0's final database rebuilt by `make finish` from an empty
build folder, with the patch and scripts of commit ee945d2 and the routing
rounds of the commit that adds this text. The ECO reached a routed, filled
database with no router violation; extraction, the timing ECO, the GDS, the
views, `signoff run signoff/psc_black.toml` on the layout and the ECO's own
checks have not been run on it.

Patch
-----

`eco/patch.py` compares the new synthesis (release 1.0's settings, patched RTL)
with release 1.0's, endpoint by endpoint inside ``u_ingest``, by truth tables
for cones of at most 14 leaves and by 4,096 random patterns otherwise. It finds
the 218 endpoints that the RTL change touches: 112 ``gen_sample[*].level`` D
(the subtraction), 14 ``u_config.black_level`` D, and 46 new registers with
their D.

The patched RTL keeps the two selected levels, ``even_black`` and
``odd_black``, as nets. For each changed endpoint the script checks, by random
simulation, whether the old cone with ``black_level`` read through one of the
two nets gives the new function (eco/rewire.json names the registers and the
nets). All 112 level endpoints pass, so release 1.0's subtractors stay in
place and only the 325 pins that read ``black_level`` are moved, 6 of them
through new inverters; the selection logic and the configuration registers are
copied from the new netlist. The equivalence of the patched database with the
new synthesis has not yet been run by the sign-off command, which decides it.

From runs/black-eco/patch.txt and patch.json:

===============================================  =========================
Item                                             Figure
===============================================  =========================
Cells copied from the new netlist                447, plus 6 inverters
Scan flops added                                 46
Buffers on old nets that now feed new cells      89
Cells added by the patch                         588
Old cells removed (dead after the edits)         66
Nets touched by the patch, by repair             727, 108
Repair: cells added                              77
Repair: old cells swapped in flavour             59 (17 given their old
                                                 width back)
Scan chains before and after                     989 to 990, 995 to 996
===============================================  =========================

The earlier patch, which copied whole cones, added 1,632 cells, removed 636 and
touched 1,866 nets; with 804 nets now to route, the nets_rerouted goal (1,110)
is within reach, though the sign-off command has not yet counted it.

Timing after repair
-------------------

With placement estimates of the parasitics: SS setup -59.4 ps, FF hold -30.1 ps
(runs/black-eco/worst_setup_repaired.txt). The worst setup path runs from the
input flop ``input_user[5]`` (strip_first), whose clock arrives about 170 ps
after the level flops' through the port-budget delay chain, through the channel
select (361 ps from the clock) and then the whole borrow chain of release 1.0's
subtractor (about 490 ps) into ``gen_sample[3].level[0]``. Release 1.0's
subtractors take the level at their first stage, so the late select meets the
full chain; this is the cost of rewiring them in place of copying. The flow's
threshold-voltage ECO (flow/eco.tcl), which runs next on extracted parasitics,
has not been run. The FF hold estimate is on old paths that release 1.0 closes
at +12.0 ps extracted, and is not comparable.

Routing
-------

`eco/route.py` routes the changed nets alone in a scratch database read from
DEF, with every other net held as fixed special wiring, and splices the wires
back. Where a round leaves violations, the held nets that they name are
released and routed again with the rest in a fresh round:

=====  ================================  ==========================  ========
Round  Nets routed                       Violations left             Time
=====  ================================  ==========================  ========
1      804                               22 (M2 shorts and           818 s
                                         end-of-line, with 17 held
                                         nets)
2      821 (17 released)                 0                           282 s
=====  ================================  ==========================  ========

The route step took 1,102 s at 12 threads; fill and the antenna check followed
(0 net and 0 pin violations, flow report eco_antennas.log).

What failed or was not checked
------------------------------

- Extraction, the timing ECO, the final report, the GDS, the ECO's views and
  `signoff run signoff/psc_black.toml` on the layout (frozen, equiv, slack,
  goals and the rest) have not been run on this database; nor have the ECO's
  own checks. So nets_rerouted, cells_added, cells_removed and cells_resized
  are not yet figures of the sign-off command.
- Setup at SS is -59.4 ps on the estimate above, against the guard band of
  +10 ps; whether the threshold-voltage ECO closes it is not known.
- The ECO stage's time from the routed release 1.0 database to GDS is not
  known as a whole: patch and repair took a few minutes and routing 1,102 s.
- The earlier attempts (in-place routing of the whole database, held nets in
  the patched database itself, one round with all of the copied cones) are
  superseded; the first took about 55 min for one iteration, the second
  crashed, the third fell from 9,081 to 4,032 violations in 8 iterations.
