Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working
concrete cases through it. Every finding below was confirmed on the plan, and the plan
carries its fix. A second reading of the plan added cases S1 to S3. Each high finding
has a bench run or a timing report that would show it, and a fault in the sign-off
configuration (a patch under ``tests/faults/``) that takes the fix out of the RTL
again, which that run must catch.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Lanes on row 4, input writing row 5 at one beat a cycle. Rows 3 and 5 share the input's banks, and reading their word ``k`` as a pair collides with every beat when ``k - p`` is odd. With the refill first, the input loses 16 to 24 cycles a row (1.83 to 1.88 pixels a cycle).
     - Read the two neighbour words singly, each in a cycle in which the input's beat leaves its bank free. The input goes first on every bank unless it is two rows ahead.
     - bench run ``workload`` (pixels per cycle, and it fails when the input waits), ``scripts/pixel_rate.sh`` at W = 6 and 12. Fault ``r1_neighbour_pair_first``, caught by ``workload``.
   * - R2
     - high
     - A packet selecting four-frame mode follows a sixteen-frame strip at once. The lanes trail by about a row, so the old strip's last row would be computed in the new mode with the new thresholds.
     - Stream registers (black, gain, offset) apply in stream order. Strip registers are kept with each strip's first row and switch when the lanes start it.
     - bench runs ``switch`` and ``switch`` with random stalls. Fault ``r2_shared_strip_registers``, caught by ``switch``.
   * - R3
     - high
     - Output stopped, input valid always high. TREADY falls with one FIFO entry left while three beats are still in ingest, and two are lost. A beat is also accepted on the edge where reset reaches ingest.
     - A credit count from acceptance through ingest and the FIFO drives the TREADY flop. TREADY falls a stage before the units enter reset.
     - bench runs ``long_stall`` and the reset runs. Faults ``r3_tready_from_fifo``, caught by ``long_stall``, and ``r3_tready_late_reset``, caught by the mid-traffic reset run.
   * - R4
     - high
     - Beat A on the port, ``m_axis_tready`` low then high. A register loaded from a registered ready sends A twice, and the reverse sequence drops one.
     - Only a two-entry skid buffer at the east edge samples ``m_axis_tready``, and the lanes see a registered ready.
     - bench run ``workload`` with random ready. Fault ``r4_registered_ready``, caught by that run.
   * - R5
     - high
     - W = 8, the input stops in the frame-0 segment of row ``r+1`` at site 31. The refill reads word 8 of row ``r+1``, which still holds row ``r-3``.
     - A read of row ``r+1`` waits until that word of frame 0 has been written. At the last row of a strip the row is mirrored instead.
     - bench run ``gaps``. Fault ``r5_lower_row_unchecked``, caught by ``gaps``.
   * - R6
     - medium
     - W = 6, sites 126 and 127 sit in entries 0 and 1, and word 0 of the next row maps to entries 0 to 3, so the lanes stop for three cycles every row.
     - Slots are indexed by a site counter that runs on across rows, taken modulo the depth.
     - ``scripts/pixel_rate.sh`` at W = 6 and 12, row changes in every bench run
   * - R7
     - medium
     - Output back-pressure closes the lane clock gates with pixels inside, then reset is asserted. The scan flops have no reset pin, so the old pixels leave after reset ahead of the new strip.
     - The piped reset opens every clock gate.
     - bench reset runs with the output stopped, ``scripts/four_state.sh``
   * - R8
     - medium
     - The kit's SRAM model ORs each write into the word and returns X after an idle cycle, so a reused row slot reads the OR of two rows.
     - The project's own model of the macro, with the kit's pins, is named as its model in every simulation.
     - ``scripts/four_state.sh`` and every bench run
   * - R9
     - low
     - The operand bus can cross the SRAM column only on M6, and at W = 12 the farthest bank's path is about 960 ps with RVT cells.
     - Noted in the floorplan. LVT cells are allowed on the bank select.
     - the one-cycle path report at each corner
   * - S1
     - high
     - Output stopped early in row 4, the input fills rows 5 and 6. The beat for row 7 must wait for row 3 to be read. The refill's read of row 3 waits for a cycle in which that beat leaves its bank free, so both wait for ever.
     - A beat claims its banks only in a cycle in which it may be written, so a held beat never blocks a read.
     - bench run ``long_stall`` and the reset run with the input blocked two rows ahead. Fault ``s1_held_beat_claims``, caught by ``long_stall``.
   * - S2
     - high
     - Replicating the edge site puts the wrong Bayer colour into the fallback. At site 0 of a red area the interpolated green is 2750 instead of 1000, with coloured lines every 128 sites.
     - Borders are mirrored about the edge site, which keeps the colour of every neighbour.
     - bench run ``motion_edges``, model self-checks at every edge. Fault ``s2_replicated_edge``, caught by ``motion_edges``.
   * - S3
     - high
     - Only frame 0 of row ``r+1`` was checked before a read. With the input paused after frame 7 of row 5, the refill loads frames 8 to 15 of row 5 from slots that still hold row 1.
     - Every read waits until its word of its frame and row has been written, by the writer's own position.
     - bench run ``gaps``. Fault ``s3_frame_zero_only``, caught by ``gaps``.

The bank map was also checked and found sound: it is a bijection, and the two words of
a beat, the same word of consecutive frames and the two neighbour rows fall in
different banks.

Release 1.1
-----------

The release 1.1 change (black level by channel, made as an ECO) was reviewed against
the requirements and the plan by working concrete cases through the specification,
the model, the RTL patch and the new cases, and by mutants of the patched RTL run
on the bench. The cases that held were the interface's worked examples in both
modes, the channel rule against the plan's colour for every phase, all sixteen
frames and both row parities, the offsets of frames 4 to 15, a phase change between
strips while the lanes drain the previous strip, a mode write inside a strip, a
select 4 write between two beats of one frame, select 1 and select 4 in both orders,
configuration beats inside a row with TLAST and strip bits set, a ``strip_first``
row after reset with no mode write, select 4 in the first cycle after a reset in
mid-traffic, the reset values of the four levels, rows with protocol errors, every
release 1.0 stream and the sixteen-frame rate with four levels. No finding is high.
The runs named below are those of the ECO's design file.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - medium
     - The first strip after the mid-traffic reset of ``black_post_reset`` ran in the reset mode (phase 0), and the reset already clears ``strip_phase`` and ``row_parity`` to those values. An RTL whose ``row_start`` is not reset ingests that strip correctly, and the strip's first TLAST sets ``row_start`` again, so the run passed with that bug. With select 4 as the first beat after reset, then a four-frame strip at phase 1, the same bug gives 128 of the run's 743 output beats wrong.
     - ``black_post_reset`` keeps select 4 as the first beat after reset and follows it with a mode write of phase 1, so its first strip runs at a phase that reset does not give. The mutant that drops the reset of ``row_start`` now fails the run below in all 192 output beats of that strip.
     - ``+test=black_post_reset +pre=black_workload +reset_after=700 +reset_cycles=1 +then_pre=pre_reset +then_reset_after=400 +then_reset_cycles=1 +then=post_reset``
   * - B2
     - medium
     - The interface ignores ``strip_first`` on every beat but the first of a row, and a DMA may hold it over the whole first row. No case set it on later beats of a strip with a mode write inside. An RTL that takes any beat with ``strip_first`` for a strip start picks up the pending phase there, and it passed every run. A four-frame strip at phase 0 with ``strip_first`` on all 64 beats of row 0 and a mode write of phase 3 before beat 10 gives 82 of 256 output beats wrong.
     - ``black_phases`` sets random strip bits on every pixel beat but the first of a row, and its strip 4 holds ``strip_first`` over its whole first row, with three mode writes inside the strip. The mutant ``strip_start = input_user[5]`` now fails the run below in 162 output beats, from beat 576 (row 1 of strip 1, after its mode write). The held row alone also catches it, from output beat 1344.
     - ``+test=black_phases +then=motion_edges``
   * - B3
     - low
     - The interface makes selects 5 to 15 ignored, but no case wrote selects 5 to 7, and ``switch`` writes only 9 and 12. A decode that takes select 5 for select 4 (``select[3:1] == 2``) passed every run. Selects 5, 6 and 7 with the four level fields filled, between pixel beats, make it fail at output beat 0.
     - ``black_midframe`` sends selects 5, 6 and 7 with levels in the four fields (and random bits in every other field) between pixel beats, in both of its strips. The aliased decode now fails the run below in 348 output beats, from beat 0.
     - ``+test=black_midframe +then=gaps``
   * - B4
     - low
     - The interface said that a stream written for a single black level gives the same output on both releases. A stream that is legal under release 1.0 and carries a select 4 beat does not: ``four_frame`` with a select 4 beat (Gr field 0x3FFF) before its first pixel beat gives the release 1.0 output on the release 1.0 model and 384 of 384 beats different on the release 1.1 model.
     - The interface says that a stream which writes no select 4 beat gives the same output, and that one with a select 4 beat can differ. The integration notes state that release 1.1 decodes select 4.
     - text only
   * - B5
     - low
     - The plan said that the changed input-stage path runs from the level registers through the select, and gave no figure. In a mapping of ``psc_ingest`` alone (LVT at SS, no wires) the worst path starts at ``row_start`` and reaches the level flops at 790 ps (+111 ps), against 660 ps (+241 ps) in release 1.0, and from the level registers only at 616 ps.
     - The plan names ``row_start``, ``input_user``, the pending phase and ``strip_phase`` as the start of the path, tabulates the estimate and says that it has no wires, and that the select lines must be buffered.
     - the ECO run record's timing by class (endpoints ``gen_sample[*].level``)
   * - B6
     - low
     - The plan left the half-site offsets out of the channel rule "because every group sees the full pattern". That does not decide the channel: if a group's photosite were ``x + k[0] + 1``, every group would still see the full pattern but every channel would flip.
     - The plan gives the real reason. The DMA removes only whole-site offsets, so sample ``x`` of frame ``f`` comes from photosite ``(x + k[0], r + k[1])`` whatever the half-site shift of its group.
     - text only
   * - B7
     - low
     - The plan said that release 1.1 changes only ingest, but the patch also changes ``psc_config``, which the architecture lists as its own unit.
     - The plan says that release 1.1 changes ingest and its configuration registers (``psc_ingest`` and ``psc_config``).
     - text only

The 1.2 GHz speed grade
-----------------------

The grade's section of the plan was reviewed against the requirements, the grade's
locked limits and the kit's Liberty views, before any run of the grade, by working
concrete cases through it: the port paths at SS and FF with 5% OCV, hold at FF after
SLVT swaps, the SRAM read and input paths with the SRAM's 10% derate, static IR drop,
the shift mode, the SLVT leakage table, the black level decision rule and the budget
table. The shift mode (hold does not depend on the period, and the scan enable keeps
about 500 ps at 833 ps), the leakage table and the two RTL alternatives for the black
level held. The plan carries the fix of every finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - Input port class at 833 ps. After the 542 ps input delay and the 28 ps uncertainty, 263 ps are left. The plan's figures add up. Six hold BUFx2 take 171 ps at SS (179.6 ps with the 1.05 derate), SDFHx1 (LVT) needs 24.1 ps of D setup at SS (20 ps slews), the BUFx2_ASAP7_75t_R driver takes 27.7 ps (5 ps slew, 2.88 fF) and an LVT input BUFx2 takes 25.5 ps (26.8 ps derated). That leaves +4.8 ps for the wire and the early derate of the capture clock, against −0.1 ps measured. The plan's fix asks for port registers near the mean at FF but gives no figure. Sign-off's port-register rule (ASAP7, 5% of the period or 30 ps) allows 41.7 ps at 833 ps. ``input_data[70]``, 40.1 ps late at FF (252.6 against 212.5 ps), passes that rule and is exactly the −0.1 ps case, 10.1 ps under the setup guard band. In the Liberty a hold BUFx2 (20 ps slew, 5.76 fF) gives at least 15.9 ps at FF (15.1 ps early-derated) and costs up to 29.2 ps at SS (30.7 ps late-derated), so every picosecond of lateness at FF costs about 2 ps of setup at SS. The slack is then about −0.1 + 2.0 × (40.1 − lateness) ps, which is −3.3 ps at the rule's 41.7 ps and +20 ps at 30 ps. At the mean the path keeps about three buffers and some +80 ps, so the fix works once it has a bound.
     - The plan writes the input budget as a sum and bounds every register on an ``s_axis`` input and on ``m_axis_tready`` to 25 ps of the mean at SS and FF, checked on the grade's first tree before any repair, with leaf buffers of their own where it is not met.
     - make fast-own-checks clock-report on the grade's clock tree database (port registers against the mean at SS and FF); then sign-off setup at SS and ``port_skew_ns`` on the grade's final database
   * - F2
     - high
     - Black level decision rule. The +30 ps test is made at placement, where clocks are ideal. It allows 18 ps for routing, but the plan quotes that 18 ps once as taken off the global-route estimate (Guard band) and once off the placement estimate (Black level), and neither covers what the tree adds. With 5% derates the launch clock is slowed and the capture clock sped up on their non-common parts. At the plan's own latencies (449 ps launch, 360 ps capture at SS) that costs 40.5 ps with no common path and 20.5 ps if the first 200 ps are shared, before any skew (89 ps on release 1.1's layout). A path with +30 ps at placement thus ends at 30 − 20.5 − 18 = −8.5 ps after routing even with no skew, 18.5 ps under the guard band. The mapping estimate behind the +3 ps is also optimistic. Its implied setup is 941 − 28 − 790 − 111 = 12 ps, which is DFFHQNx1 (12.2 ps at SS), while the flow inserts SDFHx1 at 24.1 to 30.3 ps, and the plan names no derate (5% of 790 ps is 39.5 ps). The +3 ps at 833 ps becomes −9 ps if the mapping was derated, and about −48 ps if it was not.
     - The decision is taken on the grade's clock tree database after its repair, at +28 ps. The mapping estimate is restated with SDFHx1 setup and the derate, and the parallel-subtraction patch is written before the first run.
     - the grade's first placement and its clock tree, class report for ``gen_sample[*].level``; sign-off setup at SS on the grade's final database
   * - F3
     - medium
     - SRAM clock lead range. The worst SRAM input hold at FF is +8.4 ps (``gen_bank[2]`` ``wd_in[45]``, timed against the view's 50 ps check), 0.4 ps over the 8 ps guard band and already 3.6 ps under the 12 ps repair margin. The fakeram_256x64 view has a flat 50 ps hold and 50 ps setup on every input and a flat 218 ps clock to output (239.8 ps at 1.10, 196.2 ps at 0.90), so that hold margin rests on the SRAM clock leading the flops. The range of 0 to about 50 ps was checked for setup only (at 50 ps the SRAM input setup is 62.7 − 33 = +29.7 ps at worst, at 0 ps the read path is 133.6 − 22 = +111.6 ps, both fine). At a lead of 0 the hold slack becomes 8.4 ps less the present lead at FF. The plan gives 17 to 22 ps with no corner, and the cell part of a lead about halves at FF, so take 9 to 22 ps, which leaves −0.6 to −13.6 ps. The repair would then have to buffer up to 592 SRAM input pins (8 banks of 64 data, 8 address, write and chip enable) in the channel that also holds the bank select and the window file.
     - The lead is bounded from below by its present 17 ps at FF and from above by about 50 ps at SS, and the hold repair takes every SRAM input to 12 ps at FF against the view's hold check derated by 10% (55 ps). The launch registers of the SRAM address and write data stay LVT.
     - make fast-own-checks clock-report (SRAM clock pins against the mean at SS and FF); sign-off timing at FF on the grade's final database, hold at the fakeram_256x64 pins against the derated 55 ps check (run fast-5: +12.15 ps)
   * - F4
     - medium
     - SLVT threshold-voltage swaps on the hold-buffered input path. The input class is setup-critical and carries six hold BUFx2, which the setup repair will swap. Each SLVT BUFx2 (20 ps slew, 5.76 fF) saves 27.6 − 22.9 = 4.7 ps to 29.2 − 24.2 = 5.0 ps at SS, 29.6 to 31.5 ps for six with the derate, and loses 15.9 − 13.8 = 2.1 ps at FF, 12.0 ps for six early-derated. Hold falls from the 12 ps margin to about 0 ps, 8 ps under the guard band, and the hold repair adds back one LVT BUFx2 (15.1 ps at FF, 29.0 to 30.7 ps at SS). The net setup gain is −1.1 to +2.5 ps, bought with six SLVT cells a port bit, so the repairs cannot close this class and only churn it.
     - The port classes are closed by the clock bound of F1 and by taking hold buffers off, and the grade's ECO leaves cells on port paths at their threshold voltage.
     - the grade's global-route repair and sign-off on the grade's final database, setup at SS and hold at FF from ``s_axis_tdata`` to ``input_data``
   * - F5
     - medium
     - Hold at FF after SLVT swaps. The plan's 3.4 ps a swapped register is the rise edge at the smallest table point (SDFHx1 28.8 against 25.4 ps). Hold takes the earlier edge, and the fall edge at that point is 26.8 against 22.9 ps (3.9 ps). At 20 ps clock slew the gap is 5.2 ps at 1.44 fF, 5.9 ps at 2.88 fF and 6.8 ps at 5.76 fF. An SLVT capture register needs more hold at FF as well (D fall hold 6.9 against 5.6 ps at 20 ps slews, 6.8 against 4.1 ps at 40 ps clock slew), and an SLVT BUFx2 is 1.9 ps faster at FF (12.0 against 13.9 ps at 20 ps, 2.88 fF). The 12 ps repair margin leaves 4 ps over the 8 ps goal. A path left at 12 ps whose launch register is swapped afterwards drops to 6.1 ps, and with its capture register and one hold buffer swapped too, to 1.5 ps.
     - The plan quotes 4 to 7 ps a swapped register. Hold repair is the last repair of every stage that can swap cells, and the run records give hold at FF with the registers' threshold-voltage mix at each stage.
     - sign-off timing at FF on the grade's final database (``hold_slack_ns`` goal of 8 ps), and the run record's threshold-voltage mix
   * - F6
     - medium
     - ``m_axis_tready`` class and its budget row. The table gives 433 ps inside the block for ``m_axis_*``, which is 833 − 400 with no uncertainty, while release 1.0's row gives 513 ps after it. After uncertainty 405 ps are left, which is 108 ps less than 513 ps. The class has −53.3 ps at 833 ps and needs 63.3 ps to reach the guard band. Taking off the 41 ps hold buffer of ``spare_beat[2]`` gives back 43.1 ps with the 1.05 derate and leaves −10.2 ps, so the new enable tree must gain at least 20.2 ps, and the plan gives no figure for it. For scale, one BUFx2 level is 27.6 to 29.2 ps at SS (20 ps slew, 5.76 fF).
     - The row reads 405 ps. The ready path needs a buffer tree for its 40 enables at least one level shorter than now, with the skid registers inside the F1 bound.
     - the grade's first clock tree, class report for ``m_axis_tready`` to the skid registers; sign-off setup at SS on the grade's final database
   * - F7
     - low
     - Static IR estimate. 45.3 mW × 941/833 is 51.2 mW, not 50.9 mW. The text says that the SRAMs' dynamic power grows by 13% and also that their 24 mW stays. The split behind 45.3 mW (70.4 − 24 − 1.031 − 0.047) adds the SRAM leakage to the specification's 3 mW a SRAM, although the Liberty's 3.0 mW already holds it (2 × 1.345 pJ a cycle at 1.0625 GHz is 2.86 mW, plus 0.129 mW of leakage). The same view gives 3.36 mW a SRAM at 1.2 GHz. The 1.46% is 10.2 mV of 0.7 V, while the SS supply is 0.63 V (1.62%). Recomputed with the cells at 52.4 mW, the SRAMs at 24 mW and SLVT leakage at the 28% limit at SS (1.14 mW), the total is 77.5 mW and the drop 1.61% of 0.7 V or 1.78% of 0.63 V. With the SRAMs at 3.36 mW it is 80.4 mW and 1.85% of 0.63 V. Every case stays under 3%, so only the figures are wrong.
     - The plan states the supply, counts 3 mW a SRAM as the specification does, and gives about 77.5 mW and 1.6% of 0.7 V (1.8% of 0.63 V).
     - sign-off power and IR check on the grade's routed database
