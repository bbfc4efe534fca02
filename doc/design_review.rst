Design review
=============

The plan was reviewed against the requirements before any RTL was written, by working
concrete cases through it. Every finding below was confirmed on the plan, and the plan
carries its fix. A second reading of the plan added cases S1 to S3. Each high finding
has a bench run or a timing report that would show it.

========  ==========  =================================================  =====================================================  ==========================================
Case      Severity    Failing case                                       Fix                                                    Covered by
========  ==========  =================================================  =====================================================  ==========================================
R1        high        Lanes on row 4, input writing row 5 at one beat a   Read the two neighbour words singly, each in a cycle   bench run ``workload`` (pixels per cycle),
                      cycle. Rows 3 and 5 share the input's banks, and    in which the input's next beat leaves its bank free.   ``scripts/pixel_rate.sh`` at W = 6 and 12
                      reading their word ``k`` as a pair collides with
                      every beat when ``k - p`` is odd. With the refill
                      first, the input loses 16 to 24 cycles a row (1.83
                      to 1.88 pixels a cycle).
R2        high        A packet selecting four-frame mode follows a        Stream registers (black, gain, offset) apply in        bench run ``switch``
                      sixteen-frame strip at once. The lanes trail by     stream order. Strip registers are kept with each
                      about a row, so the old strip's last row would be   strip's first row and switch when the lanes start it.
                      computed in the new mode with the new thresholds.
R3        high        Output stopped, input valid always high. TREADY     A credit count from acceptance through ingest and the  bench runs ``long_stall`` and
                      falls with one FIFO entry left while three beats    FIFO drives the TREADY flop. TREADY falls a stage      ``reset_mid``
                      are still in ingest, and two are lost. A beat is    before the units enter reset.
                      also accepted on the edge where reset reaches
                      ingest.
R4        high        Beat A on the port, ``m_axis_tready`` low then      Only a two-entry skid buffer at the east edge samples  bench run ``random_stall``
                      high. A register loaded from a registered ready     ``m_axis_tready``, and the lanes see a registered
                      sends A twice, and the reverse sequence drops one.  ready.
R5        high        W = 8, the input stops in the frame-0 segment of    A read of row ``r+1`` waits until that word of frame   bench run ``gaps``
                      row ``r+1`` at site 31. The refill reads word 8 of  0 has been written. At the last row of a strip the
                      row ``r+1``, which still holds row ``r-3``.         row is mirrored instead.
R6        medium      W = 6, sites 126 and 127 sit in entries 0 and 1,    Slots are indexed by a site counter that runs on       ``scripts/pixel_rate.sh`` at W = 6 and 12,
                      and word 0 of the next row maps to entries 0 to 3,  across rows, taken modulo the depth.                  row changes in every bench run
                      so the lanes stop for three cycles every row.
R7        medium      Output back-pressure closes the lane clock gates    The piped reset opens every clock gate.                bench run ``reset_stall``,
                      with pixels inside, then reset is asserted. The                                                            ``scripts/four_state.sh``
                      scan flops have no reset pin, so the old pixels
                      leave after reset ahead of the new strip.
R8        medium      The kit's SRAM model ORs each write into the word   The project's own model of the macro, with the kit's   ``scripts/four_state.sh`` and the scan
                      and returns X after an idle cycle, so a reused      pins, is named as its model in every simulation.       shift simulation
                      row slot reads the OR of two rows.
R9        low         The operand bus can cross the SRAM column only on   Noted in the floorplan. LVT cells are allowed on the   one-cycle path report
                      M6, and at W = 12 the farthest bank's path is about bank select.                                           (``scripts/onecycle_paths.tcl``)
                      960 ps with RVT cells.
S1        high        Output stopped early in row 4, the input fills      A beat claims its banks only in a cycle in which it    bench run ``long_stall``
                      rows 5 and 6. The beat for row 7 must wait for      may be written, so a held beat never blocks a read.
                      row 3 to be read. The refill's read of row 3 waits
                      for a cycle in which that beat leaves its bank
                      free, so both wait for ever.
S2        high        Replicating the edge site puts the wrong Bayer      Borders are mirrored about the edge site, which keeps  bench run ``motion_edges``
                      colour into the fallback: at site 0 of a red area   the colour of every neighbour.
                      the interpolated green is 2750 instead of 1000,
                      with coloured lines every 128 sites.
S3        high        Only frame 0 of row ``r+1`` was checked before a    Every read waits until its word of its frame and row   bench run ``gaps``
                      read. With the input paused after frame 7 of row    has been written, by the writer's own position.
                      5, the refill loads frames 8 to 15 of row 5 from
                      slots that still hold row 1.
========  ==========  =================================================  =====================================================  ==========================================

The bank map was also checked and found sound: it is a bijection, and the two words of
a beat, the same word of consecutive frames and the two neighbour rows fall in
different banks.
