outline: the frozen outline from the W = 6 synthesis
====================================================

The outline is sized from the W = 6 synthesis with constants propagated across
module ports (run w6-ties), and frozen with it.

Derivation
----------

The synthesis has 53,075 cells with 7,198 um2 of standard cells. Swapping its
7,916 flops for scan flops adds 577 um2 (0.073 um2 a flop), and the taps and end
caps of the rows add 155 um2. With the eight SRAMs (5,618 um2) the core holds
13,548 um2, which at 46% needs 29,450 um2. The core sits 2.16 um (eight rows,
forty sites) inside the die on every side. A die 1.6 times as tall as it is wide
stays on the 0.054 um site grid and the 0.27 um row grid when its width is a
multiple of 1.35 um and its height a multiple of 2.16 um. The nearest such die is
103 steps: 139.05 x 222.48 um, with a core from (2.16, 2.16) to (136.89, 220.32)
of 134.73 x 218.16 um (29,393 um2). The next larger one (140.40 x 224.64 um)
would give 45.2%.

===========================  ===================  ==================
Floorplan database           um2                  share of the core
===========================  ===================  ==================
Standard cells with scan     7,734                26.3%
Taps and end caps            155                  0.5%
SRAMs                        5,618                19.1%
Total                        13,507               45.95%
===========================  ===================  ==================

The floorplan holds 40 um2 less than the estimate, because the floorplan step
removes the synthesis buffers (3,929) and adds 116 tie cells. Timing repair, the
clock tree and hold buffers then bring the routed design to about 48%.
