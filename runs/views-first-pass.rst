views-first-pass: hand-off views of the first-pass database read back
======================================================================

We wrote the hand-off views from a copy of the first-pass final database and its
SPEF with ``make views`` (11 min, nine openroad sessions at 2 threads) and read them
back with ``make compare-views`` at commit 3aae7b4 (10.5 min, ``compare.txt``). The
abstract was held to the frozen 139.05 x 222.48 um outline, to the pin sides and
layers of the floorplan and to the database's own pin shapes, and each of the six
Liberty views had to read and carry the abstract's 291 signal pins. Each mode's SDC
was read alone on the database. Every setup, hold, clock-to-output and clock-tree
arc of each Liberty view at the stream, reset and scan ports was compared with the
block's own timing at the view's corner, timed the way the view is written: the
hand-off SDC without port delays and driving cells, no derate and no clock
uncertainty, with a tolerance of 1 ps or 0.5%. The GDS, netlist and SPEF are
copies of the final files and were not compared here.

All nine sessions passed. Setup, hold and clock-tree arcs equal the block's timing to
0.01 ps at every corner, and the clock-to-output arcs read at most 1.51 ps faster
(``m_axis_tuser`` at SS), because a top looks them up with the port wire lumped into
the pin capacitance. Two faults of the first version of ``flow/views.tcl`` were
found on the way and fixed before this run. With the SPEF read before the
constraints, the clock-to-output arcs were 4 to 11 ps slow (``s_axis_tready clock to
output rise: view 549.27, block 538.20, difference +11.06 ps`` at SS). With the
kit's clock gate views, the shift-mode models had no arcs at ``scan_in[2,3,5,6,7]``
or ``scan_out[1]`` to ``scan_out[5]``, whose first or last flops sit behind clock
gates. With ``tests/cases/psc_pin_moved.lef`` the abstract session fails as
intended, on the pin shape of ``s_axis_tdata[0]`` and on the west pin pitch
(``compare-pin-moved.txt``). ``figures.txt`` holds the output of ``make
integration-figures`` on the same database, from which the integration notes were
filled.
