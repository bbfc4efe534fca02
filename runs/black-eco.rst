Run black-eco: the first passes of the release 1.1 ECO
=======================================================

Release 1.1 adds a black level for each colour channel (select 4) as an ECO on
release 1.0's final database. This record covers the ECO stages as far as they
went in this session, on the release build of run release-1.0 (its final
database, byte-identical to run closure's), with the patch of commit 0e09210 and
the scripts of commit dbe565e. The ECO has not yet reached a routed database, so
neither `signoff run signoff/psc_black.toml` on the layout nor the ECO's own
checks have been run.

Patch
-----

`eco/patch.py` compared the new synthesis (release 1.0's settings, patched RTL)
with release 1.0's, endpoint by endpoint inside ``u_ingest``. A cone of at most
14 leaves is compared by its truth table and a larger one by 4,096 random
patterns, since ABC maps unchanged logic of a changed module differently (a
first, structural comparison took 1,260 endpoints as changed, 1,050 of them
outside ingest). The comparison found exactly the registers that the RTL
change touches:

============================================  ========
Endpoints                                     Count
============================================  ========
``gen_sample[*].level`` D (the subtraction)   112
``u_config.black_level`` D (now also select 4) 14
new ``black_gr``, ``black_gb``, ``black_b``    42
new ``row_start``, ``row_parity``, ``strip_phase``  4
============================================  ========

The edits copy 1,404 gates of the new cones (49 sub-cones are taken from the
database by net name), add 46 scan flops and 182 buffers, one on each old net
that now feeds new cells, and remove 636 cells of the old cones
(runs/black-eco/patch.txt, patch.json). Repair added 121 more cells; 8 old cells
changed flavour and one was given its old size back, so no start cell moves.
The new flops joined the chains with the shortest chain first: lengths went
from 989 to 990 to 995 and 996, so the longest chain grew by six flops and
the chains stay within one flop of each other.

Timing after repair
-------------------

With placement estimates of the parasitics, the worst setup path runs from
``u_ingest/input_user[5]`` (``strip_first``) through the phase bypass, the
channel select and the new subtraction into ``gen_sample[3].level[7]``, at
-19.5 ps at SS (runs/black-eco/worst_setup_repaired.txt). The launching input
flop's clock arrives about 116 ps after the capturing flop's, a skew that the
frozen tree gave the input flops for the port budgets. This is an estimate
before routing; the routed, extracted figure and the flow's threshold-voltage
ECO are still to come. Hold at FF reads -30 ps on old paths, which release 1.0
closes at +12.0 ps with extracted parasitics; the estimate is not comparable.

Routing
-------

Three ways were tried:

========================================  =============================================  =========================
Method                                    Result                                         State
========================================  =============================================  =========================
detailed route of the whole patched       iteration 0 took about 55 min at 12 threads;   stopped, too slow and
database                                  1,191, then 898 violations                     rerouting far more nets
nets held as special nets in the          0 violations after 4 iterations, but the       dropped
patched database itself                   router crashed writing pin access back
                                          (``dbITerm::setAccessPoint``), and it routed
                                          only the 231 nets with stored guides
held nets in a scratch database read      routes only the 1,987 changed nets; guides     open
from DEF, global and detailed route       from global routing in the scratch database;
there, wires spliced back                 splice copies every wire exactly (1,926 of
(``eco/route.py``)                        1,926 nets compared shape by shape)
========================================  =============================================  =========================

With the held wires fixed, the changed nets do not converge: the violations
fell from 9,081 after iteration 0 to 4,032 after iteration 7. Most of them lie
between the new nets themselves on M2 at the west edge, where the new cells sit
beside the input flops (in the first trial 1,504 shorts and 2,971 end-of-line
keep-outs between routed nets, against 1,375 shorts with held nets). Padding
of two sites on each side of every new cell took iteration 0 from 11,002 to
9,081 violations, not enough. The next step
is to let the router move the held nets near the new cells, or to place the
new cells with more room, and to judge that at global route first.

What failed or was not checked
------------------------------

- No routed ECO database, so no GDS, extraction, timing, frozen check, views or
  sign-off of the layout. The ECO stage's time from the routed release 1.0
  database to GDS is therefore not known; patch and repair took 13 min and one
  scratch route iteration about 1 to 3 min at 12 threads.
- nets_rerouted: the patch alone changes 1,987 nets, against the goal of 1,110
  (2% of 55,490). Unless the sign-off command counts only nets that had wires
  before, the goal is missed by the patch's size; the subtraction is copied
  for all eight samples, which a rewiring of the old subtractors would avoid.
- The new registers use the release 1.0 clock leaf nearest to each of them; the
  clock report and the clock check have not seen them yet.
