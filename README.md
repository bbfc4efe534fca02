Sneezewort-PSC
==============

Sneezewort-PSC is the pixel-shift composite engine of a still-camera processor. It
takes four raw Bayer frames offset by one sensor site, or sixteen frames in four groups
offset by half a site, from a 128-bit AXI4-Stream, and returns linear RGB at native
resolution (four frames) or at twice the linear resolution (sixteen frames) on a second
128-bit AXI4-Stream. Where a frame disagrees with the reference frame, the output falls
back to an interpolation of the reference frame alone. The block is one flat ASAP7 hard
macro with eight fakeram_256x64 SRAMs, clocked at 941 ps at the slow corner.

![final layout](runs/layout.png)

Status
------

The block is signed off at its targets on one full rebuild. A clean clone with an
empty build folder was built stage by stage as the commits landed (through global
routing at f78286d with the grid of e1e7d8e, detailed routing at e1e7d8e), then
brought to commit 9e80447, where `make signoff RECORD=1` found the earlier stages
unchanged by content, ran the ECO, the GDS and the sign-off command, and ended with
`SIGNOFF PASS psc: 27 passed`, all seven own checks passing beside it (run
first-pass, runs/first-pass.rst). Nothing stands in signoff/pending. The RTL and the
outline are frozen (below). The figures below come from that run unless the run
column names another; commits after 9e80447 change documents only.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 runs pass | signoff bench, first-pass and CI | met |
| Gate-level runs | every run passes on both netlists | 24 of 24 (synthesised and final netlist) | signoff gatesim, first-pass | met |
| Equivalence | RTL, synthesised and final netlists agree | pass (scan_en held at 0) | signoff equiv and rtl, first-pass | met |
| Sustained sixteen-frame rate | at least 1.9 pixels a cycle | 1.985 | signoff bench, workload run | met |
| Rate at W = 6 and W = 12 | at least 1.9 | 1.985 and 1.985 | make pixel-rate, first-pass | met |
| Four-frame rate | stated by the design | 0.80 pixels a cycle at W = 6 | signoff bench | stated in doc/plan.rst |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, first-pass and CI | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | signoff mutants, first-pass and CI | met, one survivor listed |
| Setup, both modes, SS/TT/FF | slack at least 0 at 941 ps | +6.9 ps (function mode, SS) | signoff slack, first-pass | met, thin |
| Hold, both modes, SS/TT/FF | slack at least 0 | +3.8 ps (FF, scan_in[7]) | signoff slack, first-pass | met, thin |
| SRAM to window file, one cycle | no exception, slack at least 0 | +217.3 ps SS setup, +181.7 ps FF hold | onecycle-paths, first-pass | met |
| Window read to lane, one cycle | no exception, slack at least 0 | +179.0 ps SS setup, +46.6 ps FF hold | onecycle-paths, first-pass | met |
| Port budgets | 612 ps in, 400 ps out, from the mean clock arrival | timed in both modes, port registers within 36 ps of the mean | signoff slack and clocks, first-pass | met |
| Slew, capacitance | Liberty limits | 0 pins over | signoff electrical, first-pass | met |
| SLVT share | at most 28% of cells | 0.36% | slvt-share, first-pass | met |
| Utilisation, outline | 46% at sizing, 1.6 tall to 1 wide | 46.1% at sizing, 47.3% routed, 139.05 x 222.48 um | check-floorplan, first-pass | met, outline frozen |
| Scan | full scan, eight chains | 7,916 flops in chains of 989 and 990; shift of a random pattern on the routed netlist passes | scan-shift, first-pass | met |
| Clock tree | SRAMs and flops at one insertion delay | SRAMs 21.5 ps ahead of the flops at SS, 18.1 ps at FF; 92 ps of skew | clock-report and signoff clocks, first-pass | met |
| Static IR drop | at most 3% a rail | 1.46% (10.2 mV) | signoff ir, first-pass | met |
| Power | reported | 70.5 mW at TT on the sixteen-frame run | signoff power, first-pass | reported |
| Routing, DRC, LVS | clean | 0 router violations, DRC clean in the 65 windows drawn, LVS pass | signoff routing, drc, lvs, first-pass | met |

Weaknesses, each listed and none hidden:

- Setup (+6.9 ps) and hold (+3.8 ps) are met with little margin. The ECO's own
  timing still reads -2.3 ps of hold on the scan_in[7] path, where sign-off reads
  +3.8 ps.
- The SRAM has a typical-only timing view; sign-off times it with a 10% derate, so
  every path through it is an estimate.
- One mutant survives (bank 3 chip enable stuck at 1), which changes only idle SRAM
  reads; no function-mode input can show it.
- DRC was judged on the 65 of 322 windows that the command drew for this run.
- The port nets of the scan buffers get their names in the ECO stage, after the
  stage that adds the buffers; a netlist written between the two is wrong.
- A full rebuild takes about 3 h 20 min, most of it detailed routing, so CI stops at
  placement.

RTL freeze
----------

The RTL is frozen at the content of rtl/ of commit caa75f9 (W = 6), and the outline
with it: die (0, 0) to (139.05, 222.48) um, core (2.16, 2.16) to (136.89, 220.32)
um, which 46% utilisation gives at 1.6 tall to 1 wide (doc/plan.rst, Floorplan and
Freeze). A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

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
| make signoff | the flow to GDS and the hand-off views, then `signoff run signoff/psc.toml` on the whole design beside the own checks (`scripts/own_checks.sh`); `RECORD=1` also writes runs/signoff.csv, and `RELEASE=1` applies the release bars (`--release`) |
| make own-checks | the own checks alone, on build/psc/final.odb |
| make views | the hand-off views under build/views: GDS, LEF abstract, Liberty of both modes at SS, TT and FF (one mode and corner a session), netlist, SPEF and the SDC of both modes |
| make compare-views | the hand-off views read back against the final database: the abstract against the outline and pins, both SDCs alone, each Liberty view against the block's own timing at its corner (about 10 min) |
| make update-views | copies the built abstract and Liberty views into views/, which sign-off holds equal to the built ones |
| make integration-figures | the figures of doc/integration.rst at SS, TT and FF, from the final database, the views and the sign-off reports |
| make images | the final layout picture and the global-route congestion map |

Tools
-----

The flow needs the tools of the machine image: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout and Python 3.
