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
