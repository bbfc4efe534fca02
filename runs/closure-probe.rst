closure-probe: why the flow's hold differed from sign-off's
===========================================================

On the first-pass layout the ECO's own timing read -2.3 ps of hold at the fast
corner on the ``scan_in[7]`` path, and sign-off read +3.8 ps on the same database.
This probe took the first-pass databases apart, one difference at a time, with
OpenSTA in OpenROAD (``closure-probe/probe.tcl``), before any change to the flow.

==================================================  ==========  ===========================
Session                                             FF hold     Worst path
==================================================  ==========  ===========================
FF only, sign-off's parasitics, project SDC read    +3.76 ps    ``scan_in[7]`` to
against the routed tree (as sign-off does)                      ``control_6[4]/SI``
FF only, the flow's own final parasitics            +3.76 ps    same
SS and FF in one session, sign-off's parasitics     +4.30 ps    same
SS and FF in one session, the flow's parasitics     +4.30 ps    same
the same with scan_en free (the flow's setting)     +4.30 ps    same
the ECO as first run: the SDC that the flow wrote   -2.3 ps     same (before the swaps
after the clock tree                                            -0.1 ps in the rerun below)
==================================================  ==========  ===========================

The parasitics agree: the flow's extraction and sign-off's give the same slack.
Loading both corners in one session moves the figure by 0.5 ps, because the port
budgets' reference register is then chosen nearest the mean at both corners rather
than at FF alone. The 6.1 ps came from the SDC: the flow writes its constraints
after every stage, and the written file names the reference register that was
nearest the mean clock arrival when the clock tree was built. On the routed wires
another register is nearest, and sign-off, which reads the project's SDC, counts
the port budgets from that one.

The ECO (``flow/eco.tcl``) now reads the project's SDC against the routed tree
and writes the SDC that the final report reads. Rerun on the first-pass routed
database (``closure-probe/eco-rerun.log``): before the swaps SS setup -5.3 ps and
FF hold -0.1 ps; after 35 swaps SS setup +6.9 ps, SS hold +16.2 ps, FF setup
+178.5 ps and FF hold +4.3 ps, where sign-off read +6.9, +16.2, +178.1 and +3.8 ps
on the first-pass final database (whose 47 swaps were chosen against the older
constraints, so the two databases are close but not the same). The rerun then stopped, as it should, at its port check: that old database
has ``scan_in[0]`` on a net of another name (the naming now happens where the
buffers are added, in ``flow/route_prep.tcl``).
