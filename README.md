Sneezewort-PSC
==============

Sneezewort-PSC is the pixel-shift composite engine of a still-camera processor. It
takes four raw Bayer frames offset by one sensor site, or sixteen frames in four groups
offset by half a site, from a 128-bit AXI4-Stream, and returns linear RGB at native
resolution (four frames) or at twice the linear resolution (sixteen frames) on a second
128-bit AXI4-Stream. Where a frame disagrees with the reference frame, the output falls
back to an interpolation of the reference frame alone. The block is one flat ASAP7 hard
macro with eight fakeram_256x64 SRAMs, clocked at 941 ps at the slow corner.

![placed layout](runs/layout.png)

Status
------

Nothing is signed off yet. The RTL, the testbench, the constraints and the flow
through placement are complete and pass CI. The clock tree is built and globally
routed with no overflow. Detailed routing, the GDS and the full sign-off run
(`make signoff`) are the open work, and the RTL is not frozen yet. The figures below come
from commit 1c4e901 (CI run in a fresh clone, and the project's checks on its placed
database) unless the run column names another run; the runs table is in
runs/README.md.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 runs pass | signoff bench, CI | met |
| Sustained sixteen-frame rate | at least 1.9 pixels a cycle | 1.985 | signoff bench, workload run | met |
| Rate at W = 6 and W = 12 | at least 1.9 | 1.985 and 1.985 | make pixel-rate | met |
| Four-frame rate | stated by the design | 0.80 pixels a cycle at W = 6 | signoff bench | stated in doc/plan.rst |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, CI | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | signoff mutants, CI | met, one survivor listed |
| Setup, function mode, SS | slack at least 0 | +38.8 ps placed, +11.6 ps after global-route repair | w6-place, w6-route | open until routed and extracted |
| Hold, both modes, FF | slack at least 0 | 2,112 hold buffers after the tree | w6-clock | open |
| Shift mode timing | slack at least 0 | not run after placement | none | open |
| SRAM to window file, one cycle | no exception, slack at least 0 | +290.4 ps SS setup, +253.4 ps FF hold, placed | scripts/onecycle_paths.tcl | open until routed |
| Window read to lane, one cycle | no exception, slack at least 0 | +353.4 ps SS setup, +57.3 ps FF hold, placed | scripts/onecycle_paths.tcl | open until routed |
| Input stream budget | 612 ps outside | +199.7 ps on s_axis inputs, +88.7 ps on s_axis_tready, placed | flow/report_paths.tcl | open until routed |
| Output stream budget | 400 ps outside | +351.3 ps on m_axis outputs, +122.6 ps on m_axis_tready, placed | flow/report_paths.tcl | open until routed |
| SLVT share | at most 28% of cells | 0.00% placed | scripts/slvt_share.tcl | open until routed |
| Utilisation at sizing, outline | 46%, 1.6 tall to 1 wide | 46.1% at sizing, 45.5% placed, 139.05 x 222.48 um | outline.rst, check-floorplan | met, outline frozen |
| Scan | full scan, eight chains | 7,916 scan flops in chains of 989 and 990, all shift | scripts/scan_shift.sh on the placed netlist | met at placement |
| Static IR drop | at most 3% a rail | not run | none | open |
| Routing, DRC, LVS | clean | global route with no overflow, detailed route unfinished (1,117 violations at 90% of iteration 2) | w6-route | open |

Documents
---------

| Document | Content |
|---|---|
| doc/plan.rst | the specification: function, architecture, refill schedule, throughput, floorplan and clocking |
| doc/interface.rst | ports, stream formats, configuration registers, output order, reset and contention |
| doc/design_review.rst | the review findings and the test or run that covers each |
| doc/verification.rst | reference model, test cases, bench runs and the checks on the layout |
| doc/integration.rst | what a chip team needs to place, power, clock and time the macro, and the hand-off views |
| runs/README.md | the table of runs, with a record of each run that decided something |

Running
-------

The test command, which CI runs on every landing:

    make ci

It runs the model's self-checks, `signoff run signoff/psc.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early`
on the placed database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| make bench | the testbench's twelve runs in Verilator |
| make pixel-rate | the sixteen-frame workload at W = 6 and W = 12 |
| make four-state | a four-state Icarus run from an all-X start |
| make cases | regenerates tests/cases from the reference model |
| make synth, floorplan, place, cts, grt, route, eco, finish | the flow stages, each saved under build/psc and run again only when the content of its inputs changes |
| make signoff | the flow to GDS, then `signoff run signoff/psc.toml` on the whole design beside the own checks (`scripts/own_checks.sh`); `RECORD=1` also writes runs/signoff.csv |
| make own-checks | the own checks alone, on build/psc/final.odb |
| make views | the hand-off views under build/views: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC |
| make images | the final layout picture and the global-route congestion map |

Tools
-----

The flow needs the tools of the machine image: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout and Python 3.
