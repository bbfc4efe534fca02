pdn-probe: strap pitch against static IR drop
=============================================

Sign-off read 7.49% of worst static drop on VDD and 6.85% on VSS on run
w6-route-eco, against 3%, at the SRAM of bank 5, with the supplies fed over the six
M9 block pins of each net. The average drop was large too (11.6 mV on VDD), so the
whole grid is weak, not only the SRAM's corner of it.

``scripts/pdn_probe.tcl`` takes the routed database of that run, removes its signal
wires and its grid, builds the grid of ``flow/pdn.tcl`` again with other strap
pitches, and reads the flow's own static analysis at the slow corner (0.63 V, the
cells' default activity). That analysis is harsher than sign-off's (16.2% where
sign-off read 7.49%), so only the ratios between the rows count. Each row is one run
of the script on one core, about three minutes:

===========================  ==========================  ===========  ===========
M5 straps (0.12 um)          M6 and M7 straps            VDD drop     VSS drop
===========================  ==========================  ===========  ===========
pitch 10.8 um (as built)     pitch 21.6 um (as built)    16.20%       15.94%
pitch 5.4 um                 pitch 21.6 um               11.61%       10.43%
pitch 10.8 um                pitch 10.8 um               7.57%        8.06%
pitch 5.4 um                 pitch 10.8 um               3.82%        3.95%
===========================  ==========================  ===========  ===========

Halving both pitches cuts the probe's drop by a factor of 4.2. At sign-off's ratio to
the probe (0.46 on the built grid) that would read about 1.8% on VDD. The straps take
little routing: M6 and M7 carry 3.2% and 2.4% of their resources at global route,
and M5 straps at 5.4 um take 6% of the M5 tracks, where signals use 16%.

Command for the last row, from the repository root::

   PSC_PROBE_DB=5_4_eco.odb PSC_PROBE_M5_PITCH=5.4 PSC_PROBE_M67_PITCH=10.8 \
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     NUM_CORES=1 run RUN_SCRIPT=$PWD/scripts/pdn_probe.tcl RUN_LOG_NAME_STEM=pdn_probe

The script was seen to fail (exit 1, no figure) with a pitch that is not a number.

Run first-pass built the layout with the new grid (M5 at 5.4 um, M6 and M7 at
10.8 um): sign-off read 1.46% (10.2 mV) of worst drop there, close to the 1.8% that
the ratio above foretold, and the routing stayed clean (0 violations after ten
passes) with DRC passing.
