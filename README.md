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

STATUS_TABLE

Documents
---------

| Document | Content |
|---|---|
| doc/plan.rst | the specification: function, architecture, refill schedule, throughput, floorplan and clocking |
| doc/interface.rst | ports, stream formats, configuration registers, output order, reset and contention |
| doc/design_review.rst | the review findings and the test or run that covers each |
| doc/verification.rst | reference model, test cases and bench runs |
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
| make synth, floorplan, place | the flow stages, each saved under build/psc |

Tools
-----

The flow needs the tools of the machine image: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout and Python 3.
