Runs
====

Each row is a flow run that reached the stage named. Slack is at SS in function mode
with 5% OCV and the uncertainties; before the clock tree it is with ideal clocks and
placement parasitics, so it is an estimate. Hold is at FF. The SRAM timing rests on
the kit's typical-only view, with a 10% derate on its delay, and from run fast-5 on, in the speed grade, on its setup and hold checks too.

| Run | RTL | Stage reached | WNS (ps) | TNS (ps) | Hold WNS (ps) | GR overflow | DRC | Std cell area (um2) | Utilisation | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| w8-place | W = 8, lanes with carry-propagate products | placement | -119.5 | n/a | n/a | n/a | n/a | n/a | n/a | w8-place.rst |
| w8-place-cs | W = 8, carry-save products | clock tree | +8.5 placed, -3.3 after tree | 0 placed | 2,404 hold buffers | n/a | n/a | n/a | 50.8% placed | w8-place.rst |
| w6-ties | W = 6, hierarchy without constant propagation | floorplan (stopped) | n/a | n/a | n/a | n/a | n/a | 8,081 synthesised | n/a | w6-ties.rst |
| w6-place | W = 6, constants propagated | placement | +38.8 | 0 | +57.3 on the file reads (estimate) | n/a | n/a | 7,766 | 45.5% | outline.rst |
| w6-clock | W = 6 | clock tree | 0 after repair | 0 | 2,112 hold buffers | n/a | n/a | n/a | about 48% | w6-clock.rst |
| w6-route-probe | W = 6, first tree | detailed route, iteration 0 (stopped) | n/a | n/a | n/a | 0 (16.5% of resources used) | 8,242 at 80% of iteration 0 | n/a | n/a | w6-route-probe.rst |
| w6-route | W = 6, settled tree (SRAMs on their own BUFx12) | detailed route, 7 passes in 2 h 45 min | -3.2 extracted (+11.6 after global-route repair) | -3.2 | -7.0 extracted, 44 endpoints | 0 (16.4% of resources used) | 0 | 13,892 with SRAMs | 47% | w6-route.rst |
| w6-route-eco | W = 6, w6-route with the swap ECO | GDS and whole sign-off | +9.0 flow, +8.99 sign-off | 0 | +0.94 sign-off (flow: -7.0 on scan_in ports) | n/a | sign-off drc, lvs, routing pass | 8,119 cells (sign-off) | 47% | w6-route-eco.rst |
| pdn-probe | grid variants on the w6-route-eco layout | static IR drop, flow estimate | n/a | n/a | n/a | n/a | n/a | n/a | n/a | pdn-probe.rst |
| w6-grt-h20 | W = 6, hold margin 20 ps at global route | global route (stopped) | n/a | n/a | 3,473 hold buffers, 32 min of repair | n/a | n/a | n/a | n/a | w6-route-eco.rst |
| w6-grt-slew | W = 6, first grid, scan port buffers, slew margin 25% | detailed route, pass 1 (stopped for the new grid) | +10.1 after global-route repair | 0 | +5.0, 49 hold buffers | 0 (16.4%) | 14,447 after pass 0 | n/a | n/a | none |
| first-pass | W = 6, frozen RTL, new grid, clean clone, commit 9e80447 | GDS and whole sign-off: SIGNOFF PASS, own checks pass | +6.9 sign-off (flow: -5.3 routed, +6.9 after ECO) | 0 | +3.8 sign-off | 0 (16.8%) | 0 router violations, sign-off drc pass | 8,131 cells (sign-off) | 47.3% | first-pass.rst |
| closure-probe | first-pass databases, one difference at a time | timing sessions only | n/a | n/a | flow -2.3 against sign-off +3.8, explained | n/a | n/a | n/a | n/a | closure-probe.rst |
| closure | W = 6, lanes' own colour registers, guard band, commit 4bc3d37, one `make signoff RECORD=1` | GDS and whole sign-off: SIGNOFF PASS with the lock compared, own checks pass | +40.2 sign-off (flow +38.6) | 0 | +12.0 sign-off (flow +12.0) | 0 (18.9%) | 0 router violations after 5 passes; sign-off drc pass on 131 windows in three draws | 8,164 cells (sign-off) | 47.4% | closure.rst |
| views-first-pass | hand-off views of the first-pass database | views and their comparison | n/a | n/a | n/a | n/a | n/a | n/a | n/a | views-first-pass.rst |
| views-closure | hand-off views of the closure database, committed in views/ | views, comparison and rebuilt check | n/a | n/a | n/a | n/a | n/a | n/a | n/a | views-closure.rst |
| release-1.0 | release 1.0, commit b1f85e8, one `make signoff RELEASE=1` | GDS, views and whole sign-off with --release: SIGNOFF PASS, 31 passed, lock, rebuilt, faults and record judged; own checks pass | +40.2 sign-off | 0 | +12.0 sign-off | 0 (18.9%) | 0 router violations; sign-off drc pass | 8,164 cells (sign-off) | 47.4% | release-1.0.rst |
| black-eco | release 1.1 ECO on release 1.0's final database rebuilt from an empty build folder: first routed ECO (e1541de), in-place routes, then runs black-eco-2 to black-eco-5; black-eco-5 with the scripts of 3bac983 | ECO to GDS in 24 min, views, whole sign-off of psc_black with --record: SIGNOFF PASS, 31 passed; own checks and abstract comparison; no release run | +20.2 sign-off (black-eco-5) | 0 | +12.0 sign-off (black-eco-5) | n/a | 0 router violations; sign-off drc and routing pass (black-eco-5) | 751 added, 66 removed, 209 resized; nets_rerouted 1,037 (black-eco-5) | n/a | black-eco.rst |
| release-1.1 | release 1.1, commit 87cfe2c, one `make signoff RELEASE=1` rebuilding release 1.0 and its ECO | GDS of both, views and whole sign-off of both with --release: SIGNOFF PASS psc (31 passed) and psc_black (32 passed), lock, rebuilt, faults, record and frozen judged; own checks pass; databases equal to runs closure and black-eco-5 | +40.2 psc, +20.2 psc_black | 0 | +12.0 both | 0 (18.9%) psc | 0 router violations; sign-off drc and routing pass on both | 751 added, 66 removed, 209 resized; nets_rerouted 1,037 | 47.4% psc | release-1.1.rst |
| fast-probe | release 1.0 and 1.1 final databases timed at 833 ps, no repair | timing sessions only | -87.8 (black level, release 1.1) | n/a | n/a | n/a | n/a | n/a | n/a | fast.rst |
| fast-1 | speed grade, release 1.1's RTL at 833 ps, the flow of commit 15d3338 | GDS, views, whole sign-off: 31 passed, record not yet written; own clock report fails (SRAMs 40.3 ps ahead at SS) | +14.4 sign-off | 0 | +8.5 sign-off | 0 (18.9%) | 527 router check violations, sign-off drc pass | 8,290 cells (sign-off) | 48% | fast.rst |
| fast-2 | fast-1 with fast/black_level.patch | global route | +16.0 at global route (flow) | 0 | n/a | 0 (19.0%) | n/a | n/a | n/a | fast.rst |
| fast-3 | fast-1 with SRAM clock buffers one level lower | global route (stopped, GRT-0116) | n/a | n/a | 4,039 hold buffers at the tree | 1 on M2 | n/a | n/a | n/a | fast.rst |
| fast-4 | speed grade, two buffers in series to each SRAM | GDS, views, whole sign-off: 30 passed, failed goals (hold 7.667 ps against 8); own checks pass | +13.8 sign-off | 0 | +7.667 sign-off | 0 (19.0%) | sign-off drc pass; router check not run | 8,352 cells (sign-off) | 48% | fast.rst |
| sram-check | release 1.0 rebuilt at 7bd7355, timed at FF with the SRAM's checks derated | timing sessions only; views equal to the committed ones | n/a | n/a | +12.0 with 50 ps checks, +7.0 with 55 ps | n/a | n/a | n/a | n/a | sram-check.rst |
| fast-5 | speed grade, SRAM checks derated, hold stage after the ECO, files of 960d753 | GDS, views, whole sign-off: SIGNOFF PASS with the record; own clock report misses the port register bound by 0.1 ps | +20.5 sign-off | 0 | +10.9 sign-off | 0 (18.7%) | sign-off drc pass, and on four later draws (169 of 322 windows in the five); router check 685 (run later on its databases, all from the detailed route) | 8,360 cells (sign-off) | 48% | fast.rst |
| rebuild-628d1c6 | releases 1.0 and 1.1 rebuilt with the files of commit 628d1c6: release 1.0 from its ECO stage, the ECO whole | GDS and views of both; five sign-off DRC draws on each (166 and 164 of 322 windows), all pass; psc_black sign-off with --release: SIGNOFF PASS, 32 passed; ECO own checks pass; release 1.0's ECO and final databases and both releases' views byte for byte as before; SRAM input hold with derated checks | +20.2 psc_black (sign-off) | 0 | +12.0 psc_black (sign-off); +7.0 both with 55 ps SRAM checks | n/a | 0 router violations; sign-off drc and routing pass (psc_black) | 751 added, 66 removed, 209 resized | n/a | rebuild-628d1c6.rst |

The w6-place figures come from the CI run of commit 1c4e901 in a fresh clone
(`flow/report_paths.tcl` and `scripts/onecycle_paths.tcl` on its placed database).
The first-pass folder holds that run's sign-off verdict, ECO log, one-cycle and
clock reports, worst paths and pictures, as the closure folder does for run closure;
runs/signoff.csv holds the recorded sign-off figures of run closure, against which
later sign-off runs are compared. The records views-first-pass.rst and
views-closure.rst read the hand-off views of those two databases back against
them.
