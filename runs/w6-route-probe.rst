w6-route-probe: first global and detailed route
===============================================

A copy of the first W = 6 clock-tree database was routed to see whether the
floorplan routes at all before the tree was settled. Global routing needed no
extra effort::

   [INFO GRT-0018] Total wirelength: 477638 um
   [INFO GRT-0014] Routed nets: 56345

==========  ==========  ==========  =========  ========
Layer       Resources   Demand      Usage      Overflow
==========  ==========  ==========  =========  ========
M2          652,050     153,619     23.6%      0
M3          894,536     304,779     34.1%      0
M4          675,344     55,599      8.2%       0
M5          715,210     116,179     16.2%      0
M6          548,428     18,057      3.3%       0
M7          542,849     14,587      2.7%       0
total       4,028,417   662,820     16.5%      0
==========  ==========  ==========  =========  ========

The routing layers are far from full, and M6, the only horizontal layer over the
SRAM columns, carries 3.3% of its tracks, so the operand bus across the east column
is no constraint. Detailed routing reached 80% of its first iteration after about
35 minutes on six threads with 8,242 open violations, which is the usual count
before the repair iterations. The probe was stopped there to leave memory for the
main route from the settled tree, which needs about 18 GB.

Not checked: timing after global route, antennas and the detailed route's final
violation count.
