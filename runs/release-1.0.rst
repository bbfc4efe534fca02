release-1.0: the release run
=============================

Release 1.0 is commit b1f85e8. ``make signoff RELEASE=1`` ran once there, in the
repository's own checkout beside the lock folder, with a build folder that started
empty and nothing else on the command line, so every stage ran at its pinned thread
count and the sign-off command at ``-j 10`` with ``--release``. It ran from
00:31:03 to 02:56:31 UTC (2 h 25 min) and ended with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  drc          3 of 3 items passed, 819 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       15 of 15 items passed, 432 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS psc: 31 passed; not applicable: frozen, antenna, levels
    OWN CHECKS PASS

Under the release bars nothing may stand open, and nothing did. Lock, rebuilt,
faults and record were judged, where run closure had them not applicable. Frozen,
antenna and levels stay not applicable (nothing is frozen, the kit has no antenna
rules, and no macro is a hardened block). ``release-1.0/signoff.txt`` has every line.

Same layout as run closure
--------------------------

The stage databases from synthesis to the final one are byte for byte those of run
closure, apart from the global-route database, whose file differs in one place
while its log, repairs and figures are the same. The routed database is identical
again. The record check held the 18 recorded figures (run closure) and found each
within its bar. The rebuilt views are byte-identical to the committed ones.

Views read back
---------------

The own check compare-views read the views of this run back against the final
database (``release-1.0/compare.txt``). All nine sessions pass:

=============================  ============================================================
Session                        Result
=============================  ============================================================
abstract                       139.05 x 222.48 um outline, pin sides and layers, 291
                               signal pins with the database's own shapes
constraints, func and shift    each SDC read alone, no file sourced, check_setup clean
timing, func and shift,        every setup, hold and clock-tree arc within 0.01 ps of the
SS, TT and FF                  block's own nominal timing; clock-to-output within 1.24 ps
                               (``m_axis_tuser`` at SS), the view the faster
=============================  ============================================================

Faults
------

All 15 faults were caught (``release-1.0/faults.txt``):

=============================  =============================================================
Fault                          Caught by
=============================  =============================================================
R1 neighbour pair first        workload run with ``+steady_input``: TREADY low with TVALID high
R2 shared strip registers      switch run: output beat 512 differs
R3 TREADY from the FIFO        long_stall run, stretched ready, seed 3: beat 512 differs
R3 TREADY late out of reset    post-reset run: ``s_axis_tready`` high inside reset
R4 registered ready            workload run, random ready, seed 7: beat changed before taken
R5 lower row unchecked         gaps run: beat 256 differs
S1 held beat claims a bank     long_stall run: no transfer for 2,000 cycles
S2 replicated edge             motion_edges run: beat 0 differs
S3 frame 0 only                gaps run: beat 768 differs
one-cycle exception            onecycle-paths: ``window_read: exceptions constraints/func.sdc``
broken scan chain              scan-shift: ``SCAN FAIL: chain trace``
signals on M8                  check-floorplan: ``FAIL signal_layers: M2 to M8``
core shrunk                    check-floorplan: ``FAIL frozen_outline``
SLVT swap                      slvt-share: ``SLVT FAIL``
late SRAM clock                clock-report: ``CLOCK FAIL SRAM mean minus flop mean``
=============================  =============================================================

Not covered
-----------

The pixel-rate and four-state checks have no fault of their own. DRC was judged on
the default draw of 65 windows here; run closure adds two more draws on the same
GDS (131 distinct windows of 322). The SRAM timing and power rest on its typical-only view.
