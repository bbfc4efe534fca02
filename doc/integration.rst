Sneezewort-PSC integration notes
=================================

Sneezewort-PSC is delivered as one flat ASAP7 hard macro with its eight
fakeram_256x64 SRAMs inside. This note gives what the chip team needs to place it,
power it, clock it and close timing around it. The ports and their behaviour are in
the interface document, and the derivations behind the numbers are in the plan.

Every measured figure below comes from run closure, the routed database that
the committed views were written from, and is marked (closure). The figures are
printed by ``make integration-figures`` (``scripts/integration_figures.tcl``) from
the final database, its SPEF, the hand-off views and the sign-off reports, so they
can be written again for a new layout.

Macro
-----

================  ==================================================
Item              Value
================  ==================================================
Outline           139.05 x 222.48 um (die)
Core              134.73 x 218.16 um, inset 2.16 um
Pins              stream input on the west edge and stream output on
                  the east edge, on M4 at a 0.576 um pitch and
                  centred on the core, and clock, reset and scan on
                  the north edge on M5
Routing inside    M2 to M7 for signals, M1 to M9 for the supply
Supply pins       six VDD and six VSS straps on M9, 1.6 um wide
================  ==================================================

Power grid and routing over the macro
-------------------------------------

The block's supply pins are its own M9 straps, which run from y = 2.151 um to
y = 220.329 um in the macro's frame. Each net repeats at a 21.6 um pitch, and a VSS
strap runs 1.6 um to the left of each VDD strap (closure):

=====  =============================================================
Net    Left edge of each 1.6 um strap (um, macro frame)
=====  =============================================================
VDD    15.36, 36.96, 58.56, 80.16, 101.76, 123.36
VSS    12.16, 33.76, 55.36, 76.96, 98.56, 120.16
=====  =============================================================

The chip grid joins the block on M9 itself, since the block has nothing above it.
The chip's M9 straps must therefore cross the macro exactly on these twelve
straps, with the same width and the same net, which a chip grid at a 21.6 um
pitch (or a whole multiple of it) in phase with the macro gives. A chip strap
between two block straps would cross the obstruction and cannot be joined. The
chip's M8 straps stop at the macro's edge, and the block's own M8 and M9 straps
carry the current inside.

The abstract obstructs every layer from M1 to M9 over the whole outline apart
from a 2.14 um strip along the south edge, which holds no shape of the block
(closure). Nothing of the chip may therefore route over the macro, and the
chip's M9 straps may cross it only on the pins above. The specification keeps M8
and M9 for power, so no chip signal needs them.

Clock
-----

``clk`` is the only clock. Function mode runs at 941 ps and scan shift at 10 ns
with ``scan_en`` high. The tree inside the macro starts at the north pin, so the
chip's tree should treat the pin as one sink and balance to the block's insertion
delay. The Liberty views carry it as the minimum and maximum clock tree path from
the pin, without derate, which is what a tree builder reads:

======  ====================  ====================  ==============================
Corner  Views, min to max     Sign-off mean at the  Sign-off min to max at the
        from the pin (ps)     flops (ps)            flops (ps)
======  ====================  ====================  ==============================
SS      278.5 to 377.0        396.5                 348.2 to 432.2
TT      210.7 to 284.7        287.0                 249.9 to 313.9
FF      171.4 to 231.6        226.6                 196.0 to 249.1
======  ====================  ====================  ==============================

All figures are from run closure. The sign-off columns include the BUFx2 that the
block's constraints put on the clock pin, which with the pin's 16.1 fF takes 64.7 ps
to the first clock buffer at SS (45.0 ps at TT, 35.2 ps at FF), and take each
register midway between its early and late arrival under 5% OCV. The SRAM clock
pins sit 22.1 ps (SS) and 17.1 ps (FF) ahead of the flops' mean, and the skew over
all flops is 84.1 ps.

The port budgets count from the mean arrival, so the registers on port paths must
sit close to it. Their spread and their largest distance from the mean by port
class (closure, ps):

==================  =========  ================  ================  ================
Port class          Registers  SS spread, off    TT spread, off    FF spread, off
                               mean              mean              mean
==================  =========  ================  ================  ================
s_axis inputs       121        38.5, 25.6        32.4, 20.7        29.8, 18.1
s_axis_tready       1          0, 14.3           0, 8.2            0, 4.7
m_axis outputs      89         5.4, 16.5         5.7, 14.1         6.4, 12.9
m_axis_tready       178        5.5, 16.6         5.7, 14.2         6.5, 13.0
rst_n               1          0, 20.5           0, 13.2           0, 8.7
scan_en, scan_in    8          65.9, 38.3        48.1, 27.5        37.9, 21.1
scan_out            8          31.3, 18.4        23.1, 13.6        18.7, 11.1
==================  =========  ================  ================  ================

Sign-off allows 5% of the period (47.05 ps) off the mean, and the largest is the
scan input class at 38.3 ps (SS).

Reset and mode changes
----------------------

``rst_n`` is synchronous and asserted low. It is registered at the north edge,
so it needs to be synchronous to ``clk`` at the pin with half a period of budget
outside, and ``clk`` must run while it is low. One cycle low is enough. The
interface gives the exact edges at which the streams stop and start again. The
first input transfer can happen at edge D0+2, where D0 is the first rising edge
that samples ``rst_n`` high.

The choice between four and sixteen frames, and every other setting, arrives
in band in configuration beats, so no pin changes with it.

Release 1.1 decodes select 4, the black levels of the four colour channels
(interface document, section Configuration beats), which release 1.0 ignores. A
select 1 write now sets all four levels, so a stream that writes no select 4 beat
gives the same output from both releases. A stream that carries a select 4 beat
can give different output, so the software that configures the block must know
which release it drives.

Scan shift is selected by ``scan_en`` high. Sign-off times each mode with
``scan_en`` held, low in function mode and high in shift mode, so a change of
``scan_en`` is not signed off. The flow timed ``scan_en`` as a free input at 941 ps
with 282 ps outside, so a change at the 10 ns shift rate lies well inside what it
repaired, and a change at the functional rate is not covered. The SRAMs are
disabled while ``scan_en`` is high. A shift leaves every register with test data,
so function mode must start with a reset.

Scan chains
-----------

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location across eighths of the core. The scan flops are SDFHx1, which has only a
QN output, so every flop on a chain inverts. We traced the chains on the final
netlist and found no inverter or other cell between the flops, only buffers
(closure):

=============  ===============  =====  ==========  ======================
Input          Output           Flops  Inversions  scan_out after N shifts
=============  ===============  =====  ==========  ======================
scan_in[0]     scan_out[0]      989    989         inverted
scan_in[1]     scan_out[1]      990    990         true
scan_in[2]     scan_out[2]      989    989         inverted
scan_in[3]     scan_out[3]      990    990         true
scan_in[4]     scan_out[4]      990    990         true
scan_in[5]     scan_out[5]      989    989         inverted
scan_in[6]     scan_out[6]      990    990         true
scan_in[7]     scan_out[7]      990    990         true
=============  ===============  =====  ==========  ======================

So a bit shifted into ``scan_in[0]`` comes out of ``scan_out[0]`` 989 clocks
later and inverted, and a bit shifted into ``scan_in[1]`` comes out 990 clocks
later as it went in. The k-th flop of a chain stores the bit that entered k clocks
earlier, inverted k - 1 times, which the pattern generator must take into account.
The chain lengths follow the stitching by location, so they can change from one
layout to the next. The 7,917 scan flops are all SDFHx1 (7,801 LVT, 115 RVT and
one SLVT).

Timing budgets
--------------

The block closes its side of each port to the budgets below. The chip side must
meet the rest.

==================================  ======================================
Ports                               Delay outside the block
==================================  ======================================
s_axis_tdata, tuser, tvalid, tlast  612 ps input delay
s_axis_tready                       612 ps output delay
m_axis_tdata, tuser, tvalid, tlast  400 ps output delay
m_axis_tready                       400 ps input delay
rst_n                               470 ps input delay
scan_en, scan_in, scan_out          282 ps in function mode, 2 ns in shift
==================================  ======================================

Each input is assumed to be driven by a BUFx2_ASAP7_75t_R and each output to drive
4 fF. Minimum delays are zero, so the hold side of every port is closed inside the
block. The margins left at each port class, in function mode with the block's own
constraints, its SPEF, the clock uncertainties and 5% OCV, are what the chip's side
of a port may use up, for example in clock skew between the chip's register and
the block's (closure, ps):

==================  ======  ======  ======  ======  ======  ======
Port class          Setup   Setup   Setup   Hold    Hold    Hold
                    SS      TT      FF      SS      TT      FF
==================  ======  ======  ======  ======  ======  ======
s_axis inputs       40.2    129.5   176.0   54.0    32.2    16.1
s_axis_tready       100.0   168.1   204.8   157.2   106.4   75.4
m_axis outputs      318.7   381.1   414.9   105.6   73.7    52.6
m_axis_tready       56.5    173.0   232.3   59.3    34.4    17.7
rst_n               227.2   296.2   333.3   40.8    23.5    12.2
scan_en, scan_in    346.5   440.8   490.3   76.8    53.5    34.5
scan_out            437.2   501.6   531.6   99.8    66.5    45.9
==================  ======  ======  ======  ======  ======  ======

The thinnest are the hold margins at FF on ``rst_n`` (12.2 ps) and on the stream
inputs (16.1 ps). The chip's registers that drive these ports must not be clocked
ahead of the mean arrival at the block's registers by more than that margin plus
the delay of the chip's own path to the pin.

Pin capacitance
---------------

The input capacitance is what the chip's drivers see, and an output's figure is
the port wire inside the block, which a timer adds to the chip's own load on that
pin. From the function-mode Liberty views (closure, fF):

==============  =====  ==============  ==============  ==============
Port group      Bits   SS              TT              FF
==============  =====  ==============  ==============  ==============
clk             1      16.06           16.24           16.52
s_axis_tdata    128    0.665 to 1.130  0.693 to 1.158  0.736 to 1.201
s_axis_tuser    7      0.664 to 1.069  0.692 to 1.097  0.735 to 1.140
s_axis_tvalid   1      1.108           1.136           1.179
s_axis_tlast    1      0.664           0.692           0.735
m_axis_tready   1      3.129           3.159           3.205
rst_n           1      0.728           0.756           0.798
scan_en         1      1.391           1.489           1.638
scan_in         8      0.721 to 0.776  0.749 to 0.804  0.792 to 0.847
s_axis_tready   1      0.460           0.460           0.460
m_axis_tdata    128    0.154 to 3.038  0.154 to 3.038  0.154 to 3.038
m_axis_tuser    3      0.491 to 1.822  0.491 to 1.822  0.491 to 1.822
m_axis_tvalid   1      0.262           0.262           0.262
m_axis_tlast    1      2.675           2.675           2.675
scan_out        8      0.223 to 0.232  0.223 to 0.232  0.223 to 0.232
==============  =====  ==============  ==============  ==============

Bits 127:112 of ``s_axis_tdata`` are not read and have no load at all.

Power
-----

Power at TT on the sixteen-frame workload run (2,908 ns, 204.6 nJ), from sign-off's
power check with the activity of the final netlist (closure, mW):

=================================================  ======
Part                                               Power
=================================================  ======
standard cells, dynamic                            22.05
SRAMs, dynamic, from their Liberty view            23.22
leakage, cells and SRAMs                           1.08
3.0 mW for each SRAM that the specification adds   24.00
total, as sign-off reports it                      70.36
=================================================  ======

Of the cells' part, the clock tree takes 7.30 mW, the registers 7.87 mW and the
logic 6.92 mW. The specification asks the IR-drop analysis to count 3 mW for each
SRAM, and sign-off adds that to the SRAM view's own 3.03 mW, so each SRAM counts
with about 6 mW in the total. The total is therefore the figure the grid was sized
with. For the chip's power budget we take the Liberty-based 46.36 mW. The static
drop inside the block was 1.46% (10.2 mV) with the supply fed on its M9 pins,
against the 3% limit. At the chip level the drops of the chip grid
and of the block add up, so the chip grid must keep its own share of the total.

Leakage does not depend on the activity (closure, mW):

======  =====  =================  ==============
Corner  Total  SRAMs              Standard cells
======  =====  =================  ==============
SS      1.489  1.031              0.458
TT      1.078  1.031              0.047
FF      1.058  1.031              0.027
======  =====  =================  ==============

SS is at 100 C, TT at 25 C and FF at 0 C, so the cells leak most at SS.

Views
-----

``make views`` writes the hand-off views under ``build/views`` from the final
database, each mode and corner in an openroad session of its own:

====================================  ==================================================
File                                  Content
====================================  ==================================================
psc.gds                               the layout
psc.lef                               the abstract, committed as views/psc.lef
psc_func_SS.lib, _TT, _FF             timing models of function mode, committed
psc_shift_SS.lib, _TT, _FF            timing models of shift mode, committed
psc.v                                 the routed netlist
psc.spef                              the extracted parasitics (one set of extraction
                                      rules serves every corner)
psc_func.sdc, psc_shift.sdc           the constraints of each mode as the block reads
                                      them after its clock tree
====================================  ==================================================

Sign-off holds the committed abstract and Liberty views equal to the ones just
built. The SDC files stand alone. Their port delays hang on the clock pin of one
register near the mean clock arrival at all three corners (``-reference_pin``),
which is how the block's port budgets follow its tree.

The Liberty views are nominal. They are written without the input driving cell,
which write_timing_model would otherwise count into every arc, and their delays
and checks carry neither the 5% OCV nor the clock uncertainty, so the chip applies
its own. Setup and hold at each input are single values, and each output has one
table of its latest clock-to-output delay against load. A hold check at the chip
against a block output therefore reads the latest path, not the earliest, and is
optimistic. Flat timing with the netlist, the SPEF and the SDC covers it.

``make compare-views`` reads the views back against the database (run
views-closure). On the closure database every setup, hold and clock-tree arc matched
the block's own nominal timing at its corner to 0.01 ps, and every clock-to-output
arc to within 1.24 ps (``m_axis_tuser`` at SS), the view reading faster because a
top takes the port wire as a lumped load.

Release 1.1
-----------

Release 1.1 (black level per colour channel) is made as an ECO on release 1.0's
final database. It is commit 87cfe2c: the release run there (run release-1.1,
runs/release-1.1.rst) rebuilt both releases from a clean checkout and signed
both off, and the ECO's databases and views equal those of run black-eco-5
(runs/black-eco.rst). Everything above is release 1.0's, which release 1.1
keeps. What the ECO changes for the chip team:

* Floorplan: nothing. The outline, the pins, their order and the placement of
  every release 1.0 cell are held by sign-off's frozen check, and the ECO's
  abstract must equal views/psc.lef below its header (``make black-abstract``).
* Configuration: select 4 and the changed meaning of select 1 (Reset and mode
  changes, above; interface document, section Configuration beats).
* Scan: the ECO's 46 new registers are scan flops stitched into the chains
  nearest them, so every chain grows by five to seven flops (989 or 990 flops
  now, 995 or 996 after the patch, ``runs/black-eco/patch.txt``), and the
  inversion count of each chain changes with its length. The table of chains
  above is release 1.0's; the pattern generator needs the ECO's.
* Timing views: the ECO's abstract and Liberty views of both modes at SS, TT
  and FF are committed under views/black beside release 1.0's, written by
  ``make black-update-views`` from run black-eco-5's final database. The
  abstract equals views/psc.lef below its two header lines; the Liberty views
  have the same ports and arcs, with new figures on the ports whose paths the
  ECO touches. Sign-off's rebuilt check compares them with the built ones.

Estimates
---------

These figures rest on models that are not signed-off views, or on a sample:

* The SRAM has a typical-only timing view. Every path into or out of an SRAM is an
  estimate, and so are the SRAM power and leakage above, which the same view gives
  at every corner. In releases 1.0 and 1.1 the constraints derate the SRAM's clock
  to output by 10% at every corner, but not its setup and hold checks, which are the
  view's 50 ps with no margin. With the checks raised by 10% to 55 ps, the worst
  SRAM input hold at FF of releases 1.0 and 1.1 is +7.0 ps instead of +12.0 ps
  (runs sram-check and rebuild-628d1c6), under the block's 8 ps guard band. Release 1.2 derates the checks too.
* Power comes from a workload run without cell delays, so glitch power is left out,
  and the IR drop rests on that power.
* DRC was judged on sampled windows, with the SRAMs taken as their LEF pins: 166
  of the die's 322 windows in five draws on release 1.0's layout (run
  rebuild-628d1c6), 164 on release 1.1's and 169 on release 1.2's (run fast-5).

Release 1.2 (speed grade, not yet released)
-------------------------------------------

Release 1.2 is release 1.1's function hardened anew at 833 ps. Its database of run
fast-5 (runs/fast.rst) gives SIGNOFF PASS psc_fast, with +20.5 ps of setup at SS and
+10.9 ps of hold at FF. It is not released yet: 5 of the 299 stream port registers
are clocked 25.1 ps ahead of the flops' mean at SS, 0.1 ps beyond the project's own
bound of 25 ps, and the release run has not been made. What differs for the chip
team, from run fast-5:

* Floorplan: nothing. The outline, pins and pin order are release 1.0's (sign-off's
  frozen check), and the abstract ``views/fast/psc.lef`` equals ``views/psc.lef``
  below its header (``make fast-abstract``).
* Timing views: ``views/fast`` holds the Liberty views of both modes at SS, TT and
  FF, written one mode and corner a session as release 1.0's are. The constraints
  are ``constraints/fast/func.sdc`` (the clock at 833 ps, 542 ps outside on the
  input stream, 400 ps on the output stream) and ``constraints/fast/shift.sdc``.
  Both derate the SRAM's setup and hold checks by 10% as well as its delay, and the
  worst SRAM input hold at FF is +12.15 ps against the 55 ps check.
* Clock: the SRAMs lead the flops' mean arrival by 18.4 ps at SS and 14.9 ps at FF,
  through two buffers in series each. The stream port registers lie within 25.1 ps
  of the mean at SS and 20.3 ps at FF.
* Power: 76.4 mW at TT on the sustained sixteen-frame run with four black levels,
  counted as release 1.0's is (with the specification's 3 mW a SRAM on top of the
  SRAM view's own power). Static IR drop is 1.56% (10.9 mV on VSS at
  ``gen_bank[5]``'s SRAM) against sign-off's 3% limit. Leakage is 1.548 mW at SS,
  1.087 mW at TT and 1.063 mW at FF, of which the SRAMs' typical view gives
  1.031 mW at each (run fast-5, runs/fast.rst).
