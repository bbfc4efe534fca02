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

Detailed routing is the long step. With eight threads and about 22 GB (23 GB at the
peak) it ran seven passes in 2 h 45 min (2 h 50 min for the whole step with fill):

=========  ==========  ===========
Pass       Violations  Time
=========  ==========  ===========
0          14,532      31 min
1          1,788       43 min
2          1,040       33 min
3          32          17 min
4          4           11 min
5          4           7 min
6          0           22 min
=========  ==========  ===========

Most of the violations of the first passes were end-of-line keep-outs, spacing and
shorts on M2 and M3, where the pins and the pin access lie.

From the extracted parasitics (``flow/extract.tcl``) the routed database read
-3.2 ps of setup at SS on one endpoint and -7.0 ps of hold at FF (44 endpoints, total
-17.6 ps), in the flow's own timing. Run w6-route-eco continues from this database.
