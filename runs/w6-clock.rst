w6-clock: SRAM clocks beside the register tree
==============================================

The tree is built from BUFx12 and BUFx8 with clock wires estimated on M5. The
SRAM clock pins are taken off before the tree is built, so the tree builder sees
only the flops and the 142 clock gates, and they are put back on the register
tree afterwards. The builder balanced the gated branches against the free ones
by itself (delay buffers ahead of the register tree), so no further balancing
was added. Latencies from ``clock_tree_synthesis`` with placement parasitics, in
ps at SS:

==================================  ======  ======  ======
Sinks                               min     mean    max
==================================  ======  ======  ======
Free flops (2,029)                  443     459     475
Flops behind lane clock gates       389     437     451
Flops behind window file gates      420     446     477
Other gated flops                   429     438     452
==================================  ======  ======  ======

Diagnosis
---------

The first tree hung each SRAM clock pin on the leaf net nearest to it. The
SRAMs then came 27 ps after the mean of the flops at SS, and hold repair put
3,775 buffers into the design, about 2,900 of them on the SRAM write data and
address pins (the fakeram model asks for 50 ps of hold)::

   [INFO RSZ-0032] Inserted 3775 hold buffers.

A path report showed why: the SRAM clock pin loads 25 fF, as much as a whole
leaf of flops, so whatever drives it is slow. A BUFx8 of its own, driven from
the net above the nearest leaf buffer, changed nothing (SRAMs still 473 ps).

Fix
---

Each SRAM now gets a BUFx12 beside its clock pin, driven from the tree two
levels above the nearest leaf buffer (``flow/clock.tcl``). The SRAMs are clocked
about 20 ps before the flops, which also gives the one-cycle read path into the
window file that much more time.

=======================================  ============  ============  ============
SRAM clock                               leaf net      own BUFx8     own BUFx12,
                                                       one level up  two levels up
=======================================  ============  ============  ============
SRAM latency at SS, mean (ps)            472           473           425
SRAM latency at FF, mean (ps)            263           261           232
Hold buffers after the tree              3,775         3,648         2,112
Area added by hold repair                2.0%          2.0%          1.1%
Setup WNS after repair (ps)              0             0             0
=======================================  ============  ============  ============

The remaining hold buffers sit on the SRAM inputs (the 50 ps requirement is the
model's) and on the stream inputs, whose minimum input delay is zero against the
mean clock arrival while the west-edge flops are clocked about 20 ps after it.
