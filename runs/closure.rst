closure: one clean make signoff at the guard band
==================================================

This run is one invocation of ``make signoff RECORD=1`` at commit 4bc3d37, in the
repository's own checkout beside the lock folder, with a build folder that started
empty. Nothing was given on the command line but ``RECORD=1``: every stage ran at
the thread count that ``flow/flow.mk`` pins (8, detailed routing 12), and the
sign-off command at ``-j 10``. It started at 21:41:48 UTC and ended at 00:06:14 UTC,
2 h 24 min for the whole rebuild, the sign-off command and the own checks.

What changed since first-pass
-----------------------------

The setup limit of every earlier run started at ``u_lane_control/config_0[2]`` and
went through the XOR that decoded the row colour after a shared register, into the
composite select of ``u_lane0/composite_1`` (+6.9 ps in first-pass). Each lane now
registers its own centre colour beside its frames (commit 4bc3d37). An earlier try
kept two registers in the lane control, and synthesis merged them (commit 9bcd0a6,
stopped at placement). The composite endpoints now start at ``group_0`` with +84.2 ps
at SS, and the paths from the new colour flops have +228 ps.

The hold limit was ``scan_in[7]`` to the first flop of its chain. Each scan_in port
now has a second buffer in series where the port buffers go in
(``flow/route_prep.tcl``), and the scan_in paths have +34.5 ps at FF. The same
script now gives each scan port's net the port's name, so no stage writes a netlist
with a port on the wrong net, and it sets the global router's adjustments to 0.50 on
M2 and 0.40 on M3.

The ECO reads the project's SDC against the routed tree (run closure-probe found the
6.1 ps between the flow and sign-off there), and the repair margins stand above the
guard band (plan, Timing budgets, Guard band): 12 ps of hold at the tree, global
route and ECO, 20 ps of setup at the tree and 30 ps at global route.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 181 s
    PASS  drc          3 of 3 items passed, 778 s
            note: the deck ran on 65 of the die's 322 windows; --seed draws others
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS

The lock was compared and passed. ``closure/signoff.txt`` holds every line of the
verdict and the own checks. Not applicable: frozen (nothing frozen), antenna (the kit
has no rules), rebuilt (no committed view yet), levels (no hardened block), faults
(none listed at this commit) and record (written, not compared).

Two more DRC draws ran on the final GDS afterwards (``signoff run signoff/psc.toml
--only drc --seed N --out build/signoff/drc-N``):

=======  ==============  =============================================
Draw     Windows judged  Result
=======  ==============  =============================================
default  65 of 322       pass, 258 rules; 30,698 markers in 16 rules
                         that stock blocks break too, not judged
seed 1   65 of 322       pass, 258 rules; 31,313 markers in 17 such rules
seed 2   65 of 322       pass, 258 rules; 30,361 markers in 18 such rules
=======  ==============  =============================================

The three draws wrote 195 window files, which hold 131 distinct windows (41% of
the die's 322), and the deck found nothing in them. The draws overlap: 40 windows
are in two of them and 12 in all three. (This record first read 195 windows, 61%,
from files that all differ; they differ only in the dates that each file's headers
carry. ``scripts/drc_windows.py`` compares them with the dates blanked. The same
three draws, which the seeds make again, were counted on release 1.0's GDS of run
rebuild-628d1c6, runs/rebuild-628d1c6.rst.)

Before and after
----------------

======================================  =====================  ======================
Figure                                  first-pass             closure
======================================  =====================  ======================
setup slack, worst (function mode, SS)  +6.9 ps                +40.2 ps
hold slack, worst (FF)                  +3.8 ps                +12.0 ps
setup at TT and FF                      +132.0 / +178.1 ps     +129.5 / +176.0 ps
hold at SS and TT                       +16.2 / +10.8 ps       +32.0 / +19.1 ps
shift-mode setup (SS)                   +7.50 ns               +7.52 ns
hold buffers at the clock tree          2,112                  2,725
global route                            16.8% used, no         18.9% used, no
                                        overflow               overflow
detailed route                          10 passes, 2 h 7 min   5 passes, 1 h 26 min
violations after the first pass         15,017                 13,399
ECO                                     47 swaps               161 swaps, all for
                                                               hold
placed cells (logic cells)              54,861 (48,803)        55,451 (48,808)
cell area, utilisation                  8,131 um2, 47.3%       8,164 um2, 47.4%
wire length, vias                       380,444 um, 578,899    380,072 um, 565,355
power at TT, sixteen-frame run          70.5 mW                70.4 mW
static IR drop                          1.46%                  1.46%
SRAM clock against the flops' mean      -21.5 / -18.1 ps       -22.1 / -17.1 ps
(SS / FF)
SLVT share                              0.36%                  0.35%
time to GDS                             3 h 18 min, staged     2 h 11 min, one run
======================================  =====================  ======================

Global route judged the layer adjustments first: no overflow, +30.6 ps of setup and
+12.0 ps of hold after its repair. Detailed routing then took 5 passes instead of
10 and 1 h 26 min instead of 2 h 7 min, with more setup slack at the end, so the
adjustments stay.

Flow against sign-off
---------------------

The flow closes at SS and FF in one session, with ``scan_en`` free so that shift
paths are repaired at the function period too. The ECO's last report is the flow's
final timing. The stock final report of the flow (``6_finish.rpt``) is shown beside
it.

======  ======  ======  ================  ==================  =============
Mode    Corner  Check   Flow, ECO         Flow, final report  Sign-off
======  ======  ======  ================  ==================  =============
func    SS      setup   +38.6 ps          +38.6 ps            +40.2 ps
func    SS      hold    +17.9 ps (1)      --                  +32.0 ps
func    TT      setup   not timed         not timed           +129.5 ps
func    TT      hold    not timed         not timed           +19.1 ps
func    FF      setup   +176.0 ps         --                  +176.0 ps
func    FF      hold    +12.0 ps          +8.4 ps (2)         +12.0 ps
shift   SS      setup   covered (3)       covered (3)         +7,515 ps
shift   SS/FF   hold    as function mode  as function mode    +32.0 / +12.0
======  ======  ======  ================  ==================  =============

(1) ``scan_en`` to the SE pins of the window file, which the flow times and both
sign-off modes hold constant. Timed alone at SS with the sign-off libraries and
``scan_en`` free, the same database reads +19.0 ps there and +32.0 ps with
``scan_en`` held low, as sign-off has it.

(2) An SRAM write-data hold (``gen_bank[2].u_sram`` ``wd_in[45]``), where sign-off
reads +12.1 ps. The stock report reads the SPEF once for both corners, which the
sign-off command's notes on closing give as a cause of fast-corner hold read a few
ps off; we did not check it further, since the figure errs on the safe side.

(3) The flow times the shift paths at 941 ps, a tenth of the shift period.

The flow agrees with sign-off within 1.6 ps wherever both time the same paths, and
is the more pessimistic of the two everywhere else.

Worst paths by class
--------------------

=====================================  ========  ==========================================
Class                                  Slack     Path
=====================================  ========  ==========================================
input port to register, setup, SS      +40.2 ps  ``s_axis_tdata[110]`` to
                                                 ``u_ingest/input_data[110]``
register to register, setup, SS        +63.2 ps  ``u_lane_control/reference[126]`` to
                                                 ``u_lane0/u_agree/fallback_1[13]``
composite select, setup, SS            +84.2 ps  ``u_lane_control/group_0[1]`` to
                                                 ``u_lane1/composite_1[26]``
register to output port, setup, SS     +100.0    ``s_axis_tready``
register to register, hold, FF         +12.0 ps  ``u_row_buffer/u_row_write`` entry 48 to
                                                 entry 54 (SI), and others at the ECO's
                                                 margin
register to SRAM, hold, FF             +12.0 ps  ``gen_bank[5]`` address to ``addr_in[7]``
rst_n to register, hold, FF            +12.2 ps  ``u_reset/reset_early``
scan_in to register, hold, FF          +34.5 ps  ``scan_in[3]``
SRAM to window file                    +241.6    setup at SS; +181.1 ps hold at FF
                                                 (one cycle, no exception)
window read to lane                    +34.3 ps  hold at FF (``reference[14]``); +220.9 ps
                                                 setup at SS (one cycle, no exception)
=====================================  ========  ==========================================

``closure/paths.txt`` has the first paths of sign-off's reports, ``closure/onecycle.txt``
and ``closure/clock.txt`` the own checks' reports, ``closure/eco.txt`` the ECO's
figures.

Stage times
-----------

=====================  ==========  ==========
Stage                  Ended       Time
=====================  ==========  ==========
synthesis              21:44:04    2.3 min
floorplan              21:46:35    2.5 min
placement              21:58:58    12.4 min
clock tree             22:03:44    4.8 min
global route           22:12:55    9.2 min
detailed route, fill   23:43:28    1 h 30 min
extraction, ECO        23:47:08    3.7 min
final report, GDS      23:52:45    5.6 min
sign-off, own checks   00:06:14    13.5 min
=====================  ==========  ==========

The stage times come from the saved databases' times in the build folder; the
detailed route's own log gives 1 h 25 min 33 s for the router.

Pictures
--------

``closure/layout.png`` is the final layout and ``closure/congestion.png`` the
estimated congestion at global route. The channel between the SRAM columns is still
the hottest part, as in first-pass.

Not done or not checked
-----------------------

* The hold figures at FF sit on the ECO's 12 ps margin at many endpoints, 4 ps over
  the guard band. Nothing in this run measures the chip's flat timing itself.
* DRC is judged on sampled windows only: 131 of 322 in three draws (above).
* TT is not timed by the flow.
* The SRAM still has only a typical view with a 10% derate.
