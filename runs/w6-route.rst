w6-route: first route from the settled clock tree
=================================================

This run routes the W = 6 design from the tree of run w6-clock, with signals on M2
to M7. Global routing left no overflow and the repair after it met setup::

   [INFO GRT-0018] Total wirelength: 474334 um
   [INFO RSZ-0032] Inserted 49 hold buffers.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0009] Clock clk slack 11.598

==================================  ==================
Global route                        Figure
==================================  ==================
overflow                            0
resources used                      16.4%
wire length                         474,334 um
setup slack after repair, SS        +11.6 ps
hold buffers added                  49
antenna violations                  0
cell and SRAM area                  13,892 um2 (47%)
==================================  ==================

Detailed routing is the long step. With eight threads and about 22 GB it took about
35 minutes for the first pass (14,532 violations), and the repair iterations brought
that to 1,788 after iteration 1 and 1,117 at 90% of iteration 2, when the work had to
land. The run was not finished, so there is no routed database, no extraction and no
sign-off of it yet.

Not checked: the final violation count, timing with extracted parasitics, the GDS,
DRC, LVS and IR drop.
