Sneezewort-PSC integration notes
=================================

Sneezewort-PSC is delivered as one flat ASAP7 hard macro with its eight
fakeram_256x64 SRAMs inside. This note gives what the chip team needs to place it,
power it, clock it and close timing around it. The ports and their behaviour are in
the interface document, and the derivations behind the numbers are in the plan.

Macro
-----

================  ==================================================
Item              Value
================  ==================================================
Outline           139.05 x 222.48 um (die)
Core              134.73 x 218.16 um, inset 2.16 um
Pins              stream input on the west edge, stream output on the
                  east edge, clock, reset and scan on the north edge
Routing inside    M2 to M7 for signals, M1 to M9 for the supply
Supply pins       VDD and VSS straps on M9, 1.6 um wide at a
                  21.6 um pitch, six of each
================  ==================================================

The chip's own routing may cross the macro on M8 and M9 only where it keeps clear of
the block's straps, so the simplest plan is to run the chip grid's M9 straps onto the
block's M9 pins and keep other wires off the macro.

Clock and reset
---------------

``clk`` is the only clock. Function mode runs at 941 ps and scan shift at 10 ns with
``scan_en`` high. The clock tree inside the macro starts at the north pin, so the
chip's tree should treat the pin as one sink and balance to the block's insertion
delay, which the Liberty views carry.

``rst_n`` is synchronous and asserted low. It is registered at the north edge, so it
needs to be synchronous to ``clk`` at the pin with half a period of budget outside.
The interface gives the exact edges at which the streams stop and start again.

Timing budgets
--------------

The block closes its side of each port to the budgets below. The chip side must meet
the rest.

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
block.

Power
-----

The IR-drop analysis takes each SRAM's power from its Liberty view, 3.0 mW each at
the sixteen-frame workload, on top of the logic's, and holds the static drop to 3% of the supply on each rail. At the chip level the
drops of the chip grid and of the block add up, so the chip grid must keep its own
share of the total.

Views
-----

``make views`` writes the hand-off views under ``build/views``: the GDS
(``psc.gds``), a LEF abstract (``psc.lef``), Liberty for the slow, typical and fast
corners (``psc_SS.lib``, ``psc_TT.lib``, ``psc_FF.lib``, each written in a session
with only that corner loaded and with the input driving cell left out of its arcs),
the routed netlist (``psc.v``), the SPEF (``psc.spef``; one set of extraction rules
serves every corner) and the function-mode SDC as the block reads it after its clock
tree (``psc.sdc``). The shift-mode constraints are ``constraints/shift.sdc``. The SRAM
timing rests on the kit's typical-only view with a 10% derate, so figures that depend
on it are estimates.
