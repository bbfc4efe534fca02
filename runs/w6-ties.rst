w6-ties: constants stopped at module ports
==========================================

The first synthesis of the W = 6 RTL with the flow's settings of the time
(hierarchy kept for every module, ``SYNTH_MINIMUM_KEEP_SIZE = 0``) gave 58,979
cells and 8,081 um2 of standard cells. Sized from it, the outline would have been
143.10 x 228.96 um. The floorplan step then reported::

   [INFO RSZ-0042] Inserted 4597 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 58 tie TIEHIx1_ASAP7_75t_L instances.

Diagnosis
---------

We traced the 4,655 constant pins in the synthesised netlist. Nearly all of them
were inputs of full adders inside ``psc_carry_save``: 794 ``XNOR2x2/A``, 452
``MAJx2/A`` and so on. The carry-save rows carry zero bits (the shifted partial
products and the carry row's bit 0), but every module keeps its hierarchy, so the
constants stopped at the module ports and each zero bit cost a tie cell and an
adder cell that did nothing. About 5,900 cells and 880 um2 of the synthesis served
no function.

Fix
---

``SYNTH_OPT_HIER = 1`` propagates constants across the kept module boundaries
(Yosys ``synth -hieropt``). The run was stopped in global placement.

=================================  ===========  ===========
Synthesis (W = 6, slow corner)     before       after
=================================  ===========  ===========
Cells                              58,979       53,075
Standard cell area (um2)           8,081        7,198
Flops                              7,934        7,916
Tie-driven cell inputs             4,655        374
Tie cells after the floorplan      4,655        116
=================================  ===========  ===========

The 18 flops that went were constant. The 374 remaining tie-driven inputs are the
unused SRAM data bits and the constant output bits (``scan_out`` before
stitching, the spare bits of each ``m_axis_tdata`` pixel slot).
