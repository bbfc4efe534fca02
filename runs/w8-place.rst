w8-place: first placement of the full RTL
=========================================

The first placement of the full RTL at W = 8 missed 941 ps by more than the 47 ps
allowed at this stage. The worst classes, placed at SS with ideal clocks:

==========================================================  =========  ==========
Path class                                                  WNS (ps)   Endpoints
==========================================================  =========  ==========
agreement threshold product (``u_agree``)                   -119.5     many
ingest gain product into ``scaled`` (``u_ingest``)          -107.6     265
lane blend, weight to pixel                                 -48.0      few
==========================================================  =========  ==========

Diagnosis
---------

Each of the three was a full product followed by a carry-propagate add inside one
stage. At the slow corner a gate costs 35 to 50 ps in LVT, and a 26-bit
carry-propagate add alone takes about 420 ps, so no cell sizing could close them.

Fix
---

The RTL was changed rather than the flow. The products now leave their stage in
carry-save form (``psc_carry_save``), with only the low fraction resolved, and the
carry-propagate add moves into the next stage. The same flow settings then placed
the design with +8.5 ps of worst slack, on one agreement-count path, and the first
clock tree left -3.3 ps on one endpoint (run w8-place-cs in the table).

==========================  =========  ============
Placed WNS at SS (ps)       before     after
==========================  =========  ============
agreement                   -119.5     +8.5
ingest                      -107.6     > +100
blend                       -48.0      > +200
==========================  =========  ============

The tree needed 2,404 hold buffers, at scan inputs where a chain hopped between
clock-gate branches and at the SRAM pins. Run w6-clock takes that up.
