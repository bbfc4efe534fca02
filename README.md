Sneezewort-PSC
==============

Sneezewort-PSC is the pixel-shift composite engine of a still-camera processor. It
takes four raw Bayer frames offset by one sensor site, or sixteen frames in four groups
offset by half a site, from a 128-bit AXI4-Stream, and returns linear RGB at native
resolution (four frames) or at twice the linear resolution (sixteen frames) on a second
128-bit AXI4-Stream. Where a frame disagrees with the reference frame, the output falls
back to an interpolation of the reference frame alone. The block is one flat ASAP7 hard
macro with eight fakeram_256x64 SRAMs, clocked at 941 ps at the slow corner, with a
faster speed grade at 833 ps (release 1.2) in the same outline and pins.

![final layout](runs/layout.png)

Status
------

Release 1.0 (commit b1f85e8) is signed off: the block meets its targets and its
guard band on one clean rebuild, and the release run repeated it.
`make signoff RECORD=1` ran once, with nothing else on the command line, at commit
4bc3d37 in the repository's own checkout beside the lock folder, with an empty build
folder, and ended with `SIGNOFF PASS psc: 28 passed`, the lock compared, and all
seven own checks passing beside it, in 2 h 24 min (run closure, runs/closure.rst).
Its figures are recorded in runs/signoff.csv. Nothing stood open then.
The figures below come from that run unless the run column names another.

Release 1.0 is commit b1f85e8. `make signoff RELEASE=1` ran once there, in the
repository's own checkout with an empty build folder and the pinned thread counts,
and ended with `SIGNOFF PASS psc: 31 passed; not applicable: frozen, antenna,
levels`, every own check passing beside it, in 2 h 25 min (run release-1.0,
runs/release-1.0.rst). The lock, the rebuilt views, the faults and the record were
judged. It rebuilt the layout of
run closure byte for byte (the same routed and final databases), so the targets
below hold for release 1.0 as well. Commits after b1f85e8 leave release 1.0's
RTL as it is. Its make files and flow scripts have since gained the speed grade's
stages, switches that it leaves off and shared procedures (flow/cells.tcl), and its
constraints a corrected comment, none of which changes what its stages do: run release-1.1 rebuilt the same final
database at commit 87cfe2c, the build of run sram-check at 7bd7355 made the
same 161 ECO swaps as run closure and views byte for byte equal to those in views/,
and run rebuild-628d1c6 (runs/rebuild-628d1c6.rst) reran its ECO stage and the
stages after it with the files of commit 628d1c6 and gave the same ECO and final
databases and views, byte for byte.

Release 1.1 (black level per colour channel, as an ECO on release 1.0's layout) is
commit 87cfe2c, and is signed off. `make signoff RELEASE=1` ran once there, in the
repository's own checkout with an empty build folder and the pinned thread counts
(run release-1.1, runs/release-1.1.rst). It rebuilt release 1.0, then the ECO on
release 1.0's final database, the views of both, and ran the sign-off command and
the own checks on both, in 2 h 1 min, ending with `SIGNOFF PASS psc: 31 passed`,
`SIGNOFF PASS psc_black: 32 passed; not applicable: antenna, levels`, both own
checks passing and the ECO's abstract equal to release 1.0's. The lock, the
rebuilt views, the faults (15 and 3), the record and, for the ECO, the frozen
layout were judged. Every database of release 1.0 and of the ECO is byte for byte
that of the earlier builds of runs closure and black-eco-5 (the global-route
database excepted, whose log is the same), and the rebuilt views equal the
committed ones, so the figures of run black-eco-5 (runs/black-eco.rst) hold for
release 1.1. A first attempt with `RECORD=1` as well was refused by the sign-off
command once both releases were built, since a release compares its figures with
the record; make now stops at once on the two together. Later commits leave
eco/rtl.patch and the ECO's scripts as they are, but for eco/eco.mk: the ECO's eco
stage now also depends on flow/cells.tcl, and its abstract comparison and own
checks share rules with the speed grade. The ECO's stages run release 1.0's flow
scripts, whose later changes are given above. Release 1.1 was last rebuilt at
commit 628d1c6 (run rebuild-628d1c6): the same patch and 39 threshold swaps as run
black-eco-5, views byte for byte those under views/black, `signoff run
signoff/psc_black.toml --release` ending in `SIGNOFF PASS psc_black: 32 passed`
with the same figures, and every own check passing.

What release 1.1 is made of: the definition in doc/interface.rst and doc/plan.rst,
the reference model and its cases, the RTL patch eco/rtl.patch (release 1.0's rtl/
and flow scripts are unchanged, so `make` still rebuilds release 1.0), the review
of the change (B1 to B7 in doc/design_review.rst), the ECO's design file
eco/design.json, its sign-off configuration signoff/psc_black.toml, the ECO stages
under eco/ and the ECO's views under views/black.

Run black-eco-5 built the ECO with the scripts of commit 3bac983, in 24 min from
routed release 1.0 to the ECO's GDS (26 min 27 s in run release-1.1, beside
release 1.0's sign-off). Setup +20.2 ps (SS) and hold +12.0 ps (FF) over both
modes and all corners meet the guard band goals of 10 and 8 ps; nets_rerouted is
1,037 against the goal of 1,110 (2% of the nets), cells_added 751, cells_removed
66, cells_resized 209, cells_moved 0. The targets table further below is release
1.0's.

| Release 1.1 target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS psc_black | SIGNOFF PASS, 32 passed with --release | release-1.1 (black-eco-5: 31 passed with --record) | met |
| Setup, both modes, SS/TT/FF | at least 0; guard band 10 ps | +20.2 ps (function mode, SS) | black-eco-5, release-1.1 | met with the guard band |
| Hold, both modes, SS/TT/FF | at least 0; guard band 8 ps | +12.0 ps (FF) | black-eco-5, release-1.1 | met with the guard band |
| nets_rerouted | at most 2% of the nets (1,110) | 1,037 | black-eco-5, release-1.1 | met |
| cells_added, cells_removed, cells_resized | recorded | 751, 66, 209 (cells_moved 0) | black-eco-5, release-1.1 | recorded |
| [frozen]: ports, pins, pin order, outline, placement, clock tree | held, removed cells and new flops excepted | pass | black-eco-5, release-1.1 | met |
| ECO stage time | under one hour at the pinned thread counts | 24 min 3 s (26 min 27 s beside release 1.0's sign-off) | black-eco-5 (release-1.1) | met |
| Abstract | equal to release 1.0's | equal below the header; rebuilt check pass | black-eco-5, release-1.1 | met |
| Release 1.0 tests on the ECO | same output | bench 15 of 15 on the patched RTL, gatesim 24 of 24 on the ECO's synthesised and final netlists | black-eco-5, release-1.1 | met |
| ECO faults | frame 0's offset for every frame, Gr and Gb swapped, each caught by a named bench run | both caught by bench run black_phases; moved abstract pin caught by make black-abstract | release-1.1 | met |
| `make signoff RELEASE=1` | from a clean checkout | SIGNOFF PASS on both releases, own checks pass, 2 h 1 min | release-1.1 | met |

tb/pending, the project's one list of open items (the sign-off command takes one list, and the bench's folder holds it), holds one row of the speed grade (the own clock report's port register bound) and none of releases 1.0 and 1.1.

What is handed over for release 1.0, all built by `make views` under build/views from the final
database:

| View | File | Committed |
|---|---|---|
| layout | psc.gds | no, built |
| abstract | psc.lef | views/psc.lef |
| timing models, function and shift mode, SS, TT and FF | psc_func_SS.lib and so on | views/ |
| routed netlist | psc.v | no, built |
| parasitics | psc.spef | no, built |
| constraints of each mode, standing alone | psc_func.sdc, psc_shift.sdc | no, built |

doc/integration.rst gives what the chip team needs to place, power, clock and time
the macro, with the figures of run closure.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench on the RTL | every run passes | 12 of 12 runs pass | signoff bench, closure and CI | met |
| Gate-level runs | every run passes on both netlists | 24 of 24 (synthesised and final netlist) | signoff gatesim, closure | met |
| Equivalence | RTL, synthesised and final netlists agree | pass (scan_en held at 0) | signoff equiv and rtl, closure | met |
| Sustained sixteen-frame rate | at least 1.9 pixels a cycle | 1.985 | signoff bench, workload run, closure | met |
| Rate at W = 6 and W = 12 | at least 1.9 | 1.985 and 1.985 | make pixel-rate, closure | met |
| Four-frame rate | stated by the design | 0.80 pixels a cycle at W = 6 | signoff bench, closure | stated in doc/plan.rst |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, closure and CI | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | signoff mutants, closure and CI | met, one survivor listed |
| Setup, both modes, SS/TT/FF | slack at least 0 at 941 ps; guard band 10 ps | +40.2 ps (function mode, SS, s_axis_tdata[110]) | signoff slack and goals, closure | met with the guard band |
| Hold, both modes, SS/TT/FF | slack at least 0; guard band 8 ps | +12.0 ps (FF) | signoff slack and goals, closure | met with the guard band |
| Flow against sign-off | within a few ps, or more pessimistic | within 1.6 ps where both time a path | runs/closure.rst | met |
| SRAM to window file, one cycle | no exception, slack at least 0 | +237.9 ps SS setup, +181.1 ps FF hold | onecycle-paths, closure | met |
| Window read to lane, one cycle | no exception, slack at least 0 | +220.9 ps SS setup, +34.3 ps FF hold | onecycle-paths, closure | met |
| Port budgets | 612 ps in, 400 ps out, from the mean clock arrival | timed in both modes; port registers within 38 ps of the mean | signoff slack and clocks, closure | met |
| Slew, capacitance | Liberty limits | 0 pins over | signoff electrical, closure | met |
| SLVT share | at most 28% of cells | 0.35% | slvt-share, closure | met |
| Utilisation, outline | 46% at sizing; at most 30,936 um2, 1.59 to 1.61 tall to wide | 47.4% routed; 30,936 um2, 1.60 | check-floorplan and signoff goals, closure | met, outline frozen |
| Scan | full scan, eight chains | 7,917 registers, chains of 989 and 990; shift of a random pattern on the routed netlist passes | scan-shift, closure | met |
| Clock tree | SRAMs and flops at one insertion delay | SRAMs 22.1 ps ahead of the flops at SS, 17.1 ps at FF; 84 ps of skew | clock-report and signoff clocks, closure | met |
| Static IR drop | at most 3% a rail | 1.46% (10.2 mV) | signoff ir, closure | met |
| Power | reported | 70.4 mW at TT on the sixteen-frame run | signoff power, closure | reported |
| Routing, DRC, LVS | clean | router: 0 in its last iteration, 492 in its rule check of the final database (runs/fast.rst, Router rule check); DRC clean on the windows of three draws (131 of 322; 166 in five draws, run rebuild-628d1c6); LVS pass | signoff routing, drc, lvs, closure; flow/router_check.tcl on the closure database | met on the windows drawn; router check not zero |

Thread counts are pinned in flow/flow.mk: 8 for every stage but detailed routing,
which takes 12, and 2 for each view session; the sign-off command runs at `-j 10`.
A run at other counts can place and route differently.

Weaknesses, each listed and none hidden:

- The hold figure at FF sits on the ECO's 12 ps margin at many endpoints, 4 ps
  over the guard band. The chip's own flat timing has not been run.
- The SRAM has a typical-only timing view, so every path through it, and the
  SRAM's power, are estimates. Releases 1.0 and 1.1 derate only its clock-to-output
  delay by 10%. Its setup and hold checks stay at the view's flat 50 ps at every
  input and corner, with no margin for the view itself. With those checks at 55 ps,
  release 1.0's worst SRAM input hold at FF (`gen_bank[5]` `addr_in[7]`) falls
  from +12.0 to +7.0 ps, under the 8 ps guard band (run sram-check,
  runs/sram-check.rst), and release 1.1's the same, at the same pin (run
  rebuild-628d1c6, `make sram-hold`). Release 1.2 derates the checks as well.
- Release 1.0's one surviving mutant (bank 3 chip enable stuck at 1) is now
  caught by the bench's SRAM use check, which counts every SRAM enable against
  the writes and the refill reads that the plan gives: `signoff run
  signoff/psc.toml --only bench,mutants,coverage` gives 30 of 30 and 20 of 20.
  The release 1.0 figures above still name 96.7%, from run closure.
- DRC was judged on sampled windows only: five draws of 65 windows hold 166 of the
  die's 322 windows on release 1.0's layout and 164 on release 1.1's (run
  rebuild-628d1c6; run closure's three draws held 131). The draws overlap, so more
  draws add fewer new windows each.
- A full rebuild takes about 2 h 24 min, most of it detailed routing, so CI stops
  at placement.
- The sign-off command adds the specification's 3 mW a SRAM (power.macro_mw) to
  what the SRAM's Liberty view already gives (about 3 mW each on this workload), so
  the power figure counts the SRAMs about twice: 48.3 of the 70.4 mW are macro
  power in run closure, and about 46 mW would remain with the views alone.
- The locked limit `cells = 100000` stands against the 50,000 placed cells that the
  requirements plan; no check fails (48,808 logic cells).

Release 1.2, the 1.2 GHz speed grade
------------------------------------

Release 1.2 is release 1.1's function hardened anew at 833 ps (1.2 GHz) at SS, in
release 1.0's outline with release 1.0's pins, so that it drops into the same place
on the chip. It is built by `make fast-finish` under build/fast from release 1.0's
rtl/ with the ECO's patch, with release 1.0's floorplan, pin, grid and clock scripts
(fast/config.mk sets only what the grade changes), and signed off by
signoff/psc_fast.toml with the grade's locked limits. doc/plan.rst (1.2 GHz speed
grade) derives its budgets and path classes, doc/design_review.rst gives its review
(F1 to F7), and runs/fast.rst records its runs.

**Release 1.2 gives SIGNOFF PASS psc_fast, but is not yet signed off as a whole.**
Run fast-5 (runs/fast.rst) built the grade from synthesis with the files of commit
960d753, with the SRAM's setup and hold checks derated by 10% in both of the grade's
modes and hold repaired on the routed database by its own stage (flow/hold.tcl).
Its record run (`signoff run signoff/psc_fast.toml -j 8 --record`) wrote the grade's
figures to runs/signoff.csv and failed only on the two tb/pending rows that the
database no longer needed, and the run after their removal ended in SIGNOFF PASS
with the record compared. One own check misses: the clock report puts 5 of the 299
stream port registers 25.1 ps ahead of the flops' mean at SS, 0.1 ps beyond the own
bound of 25 ps (tb/pending). No `make signoff RELEASE=1` has run with the grade.
The table gives run fast-5's figures.

| Release 1.2 target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS psc_fast | SIGNOFF PASS, record compared | fast-5 | met |
| Setup, both modes, SS/TT/FF | at least 0 at 833 ps; guard band 10 ps | +20.5 ps (function mode, SS) | fast-5 | met with the guard band |
| Hold, both modes, SS/TT/FF | at least 0; guard band 8 ps | +10.9 ps (FF) | fast-5 | met with the guard band |
| SRAM input checks | 55 ps, the view's 50 ps derated by 10% (plan, Timing budgets) | 55 ps timed; worst SRAM input hold +12.15 ps at FF (`gen_bank[7]` `addr_in[1]`) | fast-5 | met |
| Port budgets | 542 ps in, 400 ps out, from the mean clock arrival | timed in both modes and met | fast-5 | met |
| Port registers (own bound) | within 25 ps of the flops' mean | 5 of 299 at -25.1 ps at SS; within 20.3 ps at FF | fast-5 | missed by 0.1 ps, in tb/pending |
| Outline, pins, abstract | release 1.0's | frozen check pass; abstract equal to views/psc.lef below its header | fast-5 | met |
| SLVT share | at most 28% | 1.49% of 57,472 cells | fast-5 | met |
| Cells, area | against release 1.1 | 57,472 placed cells, 8,360 um2 of cells (release 1.0: 55,451, 8,164 um2) | fast-5, closure | reported |
| Power | reported | 76.4 mW at TT on the sustained sixteen-frame run (70.4 mW for release 1.0) | fast-5 | reported |
| Static IR drop | at most 3% a rail | 1.56% (10.9 mV, VSS at `gen_bank[5]`'s SRAM) | fast-5 | met |
| Leakage at SS, TT, FF | against release 1.1 | 1.548, 1.087, 1.063 mW (release 1.1: 1.511, 1.082, 1.060), the SRAMs' typical 1.031 mW in each | fast-5, rebuild-628d1c6 | reported |
| Sustained sixteen-frame rate | at least 1.9 pixels a cycle | 1.985 | fast-5 | met |
| Clock report (own) | SRAMs within 25 ps of the flops' mean | 18.4 ps ahead at SS, 14.9 ps at FF | fast-5 | met |
| Other own checks | pass at 833 ps | one-cycle paths, SLVT share, scan shift, floorplan, views, four-state and pixel rate pass; ABSTRACT PASS | fast-5 | met |
| DRC | clean on the windows judged | pass on each of five draws of 65 windows, 169 distinct windows of the 322 | fast-5 and four later draws | met on the windows drawn |
| Router rule check | zero, or every class counted and its cause found | 685 in run fast-5, all made by its detailed route (the same on the routed and final databases), counted by class; 527 in run fast-1 | fast-5, fast-1 | open |
| `make signoff RELEASE=1` | from a clean checkout | not run | none | open |

Still open for release 1.2:

- The own clock report's bound on the stream port registers, missed by 0.1 ps at SS
  on 5 registers (tb/pending). The same figure stands on the database before the
  hold stage, so it comes from this build's tree, not from the repair.
- The release run, `make signoff RELEASE=1` from a clean checkout.
- The router's own rule check is not zero: 685 violations on run fast-5's final
  database (642 of them between shapes of one net), every one already in its
  detailed route's output, and 527 after the detailed route of run fast-1. Release
  1.0's 492 come from its detailed route too, not from a later step (runs/fast.rst).
  Sign-off's deck passes the windows it judges.
- The black level patch (fast/black_level.patch) is written and proven equivalent,
  but not applied, since the routed grade meets its timing without it.
- The hold stage (flow/hold.tcl) is new with this run and has run on one database
  only.

RTL freeze
----------

The RTL is frozen at the content of rtl/ of commit 4bc3d37 (W = 6), and the outline
with it: die (0, 0) to (139.05, 222.48) um, core (2.16, 2.16) to (136.89, 220.32)
um, which 46% utilisation gives at 1.6 tall to 1 wide (doc/plan.rst, Floorplan and
Freeze). The one change since the first freeze at caa75f9 gives each lane its own
centre colour registers, for the setup limit of run first-pass, and is named in its
commit. A later RTL change needs a reason from a report, a review finding or a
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

It runs the model's self-checks, then `signoff run signoff/psc.toml --only
lock,design,bench,coverage,mutants`, `signoff run signoff/psc_black.toml --only
lock,design,bench` (the ECO's patched RTL, made by `make black-rtl`) and `signoff run
signoff/psc_fast.toml --only lock,design`, beside release 1.0's flow through
placement with `signoff run --early` on its placed database and the floorplan
check, and beside the speed grade's flow through placement with the same two on
its placed database. A fresh clone of dbc6728 ran `.ci/run` with an empty HOME to
rc 0 in 1,308 s (22 min), with nothing else running on the machine (691 s for
da49483 on an earlier idle machine). Other targets:

| Target | What it does |
|---|---|
| make bench | the testbench's twelve runs in Verilator |
| make pixel-rate | the sixteen-frame workload at W = 6 and W = 12 |
| make four-state | a four-state Icarus run from an all-X start |
| make cases | regenerates tests/cases from the reference model |
| make synth, floorplan, place, cts, grt, route, eco, finish | the flow stages, each saved under build/psc and run again only when the content of its inputs changes |
| make signoff | releases 1.0, 1.1 and 1.2 to GDS and their hand-off views, `signoff run` on signoff/psc.toml, psc_black.toml and psc_fast.toml, and the own checks on each final database (`scripts/own_checks.sh`), with one detailed route at a time; `RECORD=1` also writes runs/signoff.csv, and `RELEASE=1` applies the release bars (`--release`); the sign-off command refuses the two together, and make stops at once if both are given |
| make own-checks | the own checks alone, on build/psc/final.odb |
| make views | the hand-off views under build/views: GDS, LEF abstract, Liberty of both modes at SS, TT and FF (one mode and corner a session), netlist, SPEF and the SDC of both modes |
| make compare-views | the hand-off views read back against the final database: the abstract against the outline and pins, both SDCs alone, each Liberty view against the block's own timing at its corner (about 10 min) |
| make update-views | copies the built abstract and Liberty views into views/, which sign-off holds equal to the built ones |
| make integration-figures | the figures of doc/integration.rst at SS, TT and FF, from the final database, the views and the sign-off reports |
| make sram-hold | worst hold and setup at the SRAM inputs at FF on DB with SPEF (release 1.0's final database by default), once with the view's 50 ps checks and once with them derated by 10%; a report, not a check |
| scripts/drc_windows.py DIR ... | the distinct windows among the window files of several sign-off DRC draws (each DIR a run's drc folder), compared with the dates of the files' headers blanked |
| make images | the final layout picture and the global-route congestion map |
| make black-rtl, black-bench | the patched copies of the RTL and bench under build/black, and the ECO's twelve bench runs |
| make black-synth, black-patch, black-route, black-finish | the ECO's stages on release 1.0's final database, saved under build/black |
| make black-views, black-own-checks, black-abstract | the ECO's views, its own checks, and its abstract against release 1.0's |
| make fast-synth, fast-floorplan, fast-place, fast-cts, fast-grt, fast-route, fast-eco, fast-hold-place, fast-hold, fast-finish | the speed grade's stages, release 1.0's rules run with the grade's design file, settings and constraints, saved under build/fast; fast-hold-place and fast-hold are the grade's hold repair on the routed database (swaps, then buffers routed in place) |
| make fast-views, fast-update-views, fast-own-checks, fast-abstract | the grade's views, their copy into views/fast, its own checks at 833 ps, and its abstract against release 1.0's |
| make fast-report STAGE=place, fast-early, fast-check-floorplan, fast-equiv | the grade's worst path by class at a stage, `signoff run --early` and the floorplan check on its placed database, and its ingest proven equal to release 1.1's |

Tools
-----

The flow needs the tools of the machine image: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout and Python 3.
