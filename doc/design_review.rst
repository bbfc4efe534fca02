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
