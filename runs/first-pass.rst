first-pass: clean clone to GDS and the whole sign-off
=====================================================

This run builds the W = 6 design from a fresh clone of the repository, in a build
folder of its own that started empty, and ends with ``make signoff RECORD=1``. The
stages up to global routing ran at commit f78286d with the grid of commit e1e7d8e
(the same file content), detailed routing ran from there, and the clone was brought
to commit 9e80447 before the ``make signoff`` whose verdict stands here, which ran the ECO, the final report,
the GDS, the sign-off command and the own checks. The stage keys hash the content of
each stage's inputs, so the earlier stages stood unchanged at that commit. Threads:
4 through global routing, 12 for detailed routing and the later stages; a run at
another thread count can route differently.

Stages
------

==========================  ==============================================================
Stage                       Result
==========================  ==============================================================
synthesis                   53,083 cells (as run w6-place)
floorplan                   frozen outline, new grid: M5 straps at 5.4 um, M6 and M7 at
                            10.8 um (run pdn-probe)
clock tree                  SRAM clocks on their own BUFx12, 2,112 hold buffers
global route                16 scan ports buffered; repair fixed 35 slew nets with 65
                            buffers and added 61 hold buffers; overflow 0, 16.8% of the
                            resources, 475,416 um; setup +13.0 ps at SS; 0 antenna
                            violations; 13,904 um2 of cells and SRAMs (47%)
detailed route              0 violations after 10 passes, 2 h 7 min (2 h 11 min for the
                            step with fill), 25 GB at the peak
ECO                         47 swaps (setup -5.3 to +6.9 ps at SS, hold at FF -2.3 ps
                            left on one scan_in port path in the flow's own timing,
                            +3.8 ps in sign-off's); no pin over the slew
                            limit; 16 port nets renamed to their ports
                            (``eco.txt``)
==========================  ==============================================================

Stage times: synthesis 3 min, floorplan 3 min, placement 14 min, clock tree 7 min,
global route 16 min, detailed route with fill 2 h 11 min, extraction and ECO 3 min,
final report and GDS 6 min; then sign-off and the own checks 21 min.

Detailed routing by pass (12 threads):

=========  ==========  ===========
Pass       Violations  Time
=========  ==========  ===========
0          15,017      20 min
1          2,018       30 min
2          1,292       22 min
3          41          15 min
4          26          13 min
5          23          8 min
6          7           11 min
7          4           6 min
8          4           under 1 min
9          0           1 min
=========  ==========  ===========

Sign-off
--------

``make signoff RECORD=1`` at commit 9e80447 ended with
``SIGNOFF PASS psc: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record`` in 21 min, the own checks running beside it
(``signoff.txt``). The lock check is not applicable in that clone, which does not
stand beside the specification's lock folder; in the repository's own place it
passes (CI). The record check wrote the figures to ``runs/signoff.csv`` and compares
later runs with them.

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
setup slack, worst of both modes    +6.9 ps (function mode, SS); +132.0 ps at TT, +178.1 ps
                                    at FF; shift mode +7.50 ns
hold slack, worst of both modes     +3.8 ps (FF, scan_in[7] to a scan flop's SI); +16.2 ps at
                                    SS, +10.8 ps at TT
clock                               400 ps of mean insertion at SS, 92 ps of skew, 46 ps of
                                    slew; port registers within 36 ps of the mean
static IR drop                      1.46% (10.2 mV), against 3%
power (TT, sixteen-frame run)       70.5 mW, of which 48.3 mW in macros
cells, area                         54,861 placed (48,803 logic cells), 8,131 um2 of cells
                                    and 5,618 um2 of SRAM, 47.3% of the core
wires                               380,444 um, 578,899 vias, 0 router violations
DRC                                 0 judged violations in the 65 windows that the command
                                    drew; 30,476 markers in 17 rules that stock blocks break
                                    too, not judged
gatesim                             24 of 24 runs on the synthesised and the final netlist
==================================  ==========================================================

The first ``make signoff`` in the clone, at commit d53fa00, failed equivalence, RTL
comparison, structure and gate-level simulation, and so power and IR drop
(``signoff-d53fa00.txt``): the scan port buffers of ``flow/route_prep.tcl`` put each
scan port on a new net and left the port's name on the inner net, so the written
netlist joined each port to its buffer's output. The ECO now gives each port's net
the port's name (commit 9e80447), and only the ECO and later stages ran again.


Own checks
----------

``scripts/own_checks.sh`` on the final database, its SPEF and its netlist: all seven
pass.

=================  =================================================================
Check              Result
=================  =================================================================
onecycle-paths     SRAM to window file: setup +217.3 ps at SS, hold +181.7 ps at FF;
                   window read: setup +179.0 ps at SS, hold +46.6 ps at FF (the
                   smallest, ``u_lane_control/reference[43]``); no exception on either
                   class, every endpoint on a single-cycle check (``onecycle.txt``)
slvt-share         0.36% of 54,861 cells
scan-shift         7,916 scan flops on eight chains of 989 and 990; a random pattern
                   shifted through all chains of the routed netlist came out right
clock-report       SRAM clock pins 21.5 ps ahead of the flops' mean at SS, 18.1 ps at
                   FF, against 25 ps (``clock.txt``)
check-floorplan    47.3% utilisation on the frozen outline, every item passes
four-state         no control output unknown after reset
pixel-rate         1.985 pixels a cycle at W = 6 and at W = 12
=================  =================================================================


Worst paths by class
--------------------

From sign-off's timing reports (``paths.txt``) and the one-cycle check:

=====================================  ========  ==============================================
Class                                  Slack     Path
=====================================  ========  ==============================================
register to register, setup, SS        +6.9 ps   lane control configuration flop through the
                                                 composite's products to
                                                 ``u_lane0/composite_1[25]``
register to register, hold, FF         +5.1 ps   lane 1 blend to the output unit's held pixel
input port to register, hold, FF       +3.8 ps   ``scan_in[7]`` to the first flop of its chain
SRAM to window file                    +217.3    setup at SS (one cycle, no exception)
window read to lane                    +46.6     hold at FF (one cycle, no exception)
=====================================  ========  ==============================================


Pictures
--------

``layout.png`` is the final layout and ``congestion.png`` the estimated routing
congestion (RUDY) at global route. The hottest strip is the 33.7 um channel between
the SRAM columns, where the bank select and the window file sit, densest beside
banks 1, 2 and 5; the macros show full because their blockages count. The global
router still had 0 overflow, with 34% of M3 and 23% of M2 in use.

Hand-off views
--------------

``make views images`` then wrote the GDS, LEF abstract, netlist, SPEF, SDC and the
Liberty views in about 4 min, one corner a session. The clock to ``m_axis_tvalid``
arc at the smallest load reads 491 ps at SS, 364 ps at TT and 292 ps at FF, so each
view carries its own corner's delays.

What to change next
-------------------

* Move the port net naming from the ECO into ``flow/route_prep.tcl``, where the
  buffers go in, so that no stage between them writes a misleading netlist.
* Widen the thin margins before routing, not after: setup +6.9 ps and hold +3.8 ps
  are met but small. The composite path of lane 0 is the setup limit in every run;
  the scan-in ports are the hold limit.
* Detailed routing is two thirds of the run (2 h 11 min of 3 h 18 min to GDS). Most
  violations of the first passes are end-of-line and spacing on M2 and M3 near the
  pins; global-route layer adjustments on M2 and M3 are the first thing to try,
  judged at global route.
* CI stops at placement; the full rebuild stays a release step of its own.

