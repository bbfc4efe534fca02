w6-route-eco: threshold-voltage ECO, GDS and the first whole sign-off
=====================================================================

This run takes the routed database of run w6-route through the ECO stage
(``flow/eco.tcl``), the final report and the GDS (``make finish``), and then
``signoff run signoff/psc.toml`` on the whole design. Flow and constraints are those
of commit f19771e; the routed database itself came from the flow of commit 546d66a,
whose stages up to routing are the same.

ECO
---

The ECO swaps cells between the R, L and SL flavours of one footprint, so no pin
moves and no wire is touched (``eco.txt`` holds the log lines)::

   before slow: setup -3.2 ps (tns -3.2), hold -1.3 ps (tns -1.3)
   before fast: setup 186.6 ps (tns 0.0), hold -7.0 ps (tns -17.6)
   [INFO FLW-0935] 43 threshold-voltage swaps.
   after slow: setup 9.0 ps (tns 0.0), hold -1.3 ps (tns -1.3)
   after fast: setup 186.6 ps (tns 0.0), hold -7.0 ps (tns -11.6)

Three swaps to SL mended the setup miss in the lane composite. The hold swaps (to R)
mended 38 of the 44 hold endpoints. Six stayed: four scan flops fed from
``scan_in`` (down to -7.0 ps) and two ``s_axis_tdata`` input flops (-0.6 and
-0.4 ps), whose paths hold only port buffers and hold buffers that are already R.
Figures read after many swaps in one session came out wrong (-1,140 ps of setup),
so the script reads the parasitics again before its last report; a fresh session on
the written database agreed with the corrected figures.

Sign-off
--------

``signoff.txt`` holds the verdict (14 min 19 s):
``SIGNOFF FAIL psc (not signed off): 25 passed; failed: structure, ir, electrical,
record``.

===============  ====================================================================
Check            Result
===============  ====================================================================
slack            pass, 36 items: setup +8.99 ps, hold +0.94 ps over both modes and
                 all corners. The flow's hold misses on scan_in and s_axis_tdata did
                 not appear in sign-off's timing.
electrical       fail: 96 pins over the 320 ps slew limit at SS (up to 370 ps on the
                 SI pin of a window file flop, whose SDFHx1 drives the read AND-OR
                 and the next chain stage), 67 at TT, 88 at FF; 7 scan ports with no
                 buffer between port and flop
structure        fail: 44 constant outputs and 16 unread inputs, all bits that the
                 interface defines as zero or ignored
ir               fail: worst static drop 7.49% on VDD and 6.85% on VSS (limit 3%),
                 at the SRAM of bank 5
record           error: no recorded figures yet (runs/signoff.csv)
drc, lvs,        pass (DRC on 65 of the 322 windows that the command samples)
routing
equiv, rtl,      pass (24 gate-level runs)
gatesim
power            pass, 70.4 mW
===============  ====================================================================

What it changed
---------------

* Structure: the zero and ignored stream bits are listed under ``[[allow]]`` in
  ``signoff/psc.toml`` with the interface's reasons.
* Electrical: the scan ports get a buffer each before global routing
  (``flow/route_prep.tcl``), repair after global routing aims at 25% under the slew
  limit and 20% under the capacitance limit, and the ECO swaps the driver of any
  pin still over the limit to a faster flavour.
* Setup: repair after global routing aims at +10 ps instead of +5 ps. The hold
  margin stays at 5 ps: a 20 ps margin, tried first, cost 3,473 hold buffers and
  32 minutes in global routing, for misses that sign-off does not see.
* IR drop: see run pdn-probe. The grid is a floorplan stage, so a new grid means
  a new run from the floorplan.

Not checked here: the ECO's slew swaps (written after this run), the hand-off views.
