sram-check: the SRAM's setup and hold checks
=============================================

The SRAM has a typical-only view, and the constraints of both modes derate it with
``set_timing_derate -cell_delay`` (0.90 early, 1.10 late). That option reaches only
the macro's delay arc, clock to ``rd_out``. The setup and hold checks at its inputs
(a flat 50 ps each in the view, at every corner) are timing checks, which only
``-cell_check`` derates, so releases 1.0 and 1.1 time every SRAM input against the
view's 50 ps with no margin.

Case
----

OpenSTA with the LVT sequential view and the SRAM's view, one flop (DFFHQNx1)
driving ``ce_in`` and ``we_in`` of one fakeram_256x64, an ideal clock
of 1000 ps, the 5% OCV lines and the two ``-cell_delay`` lines, then the same with
``set_timing_derate -cell_check -early 1.10`` and ``-late 1.10`` on the macro::

                        -cell_delay only    with -cell_check 1.10
    library hold time   50.00               55.00
    library setup time  -50.00              -55.00

OpenSTA applies the early check factor to hold checks, so both factors are 1.10.

Release 1.0 timed with the checks derated
-----------------------------------------

Release 1.0's final database, rebuilt in this run at commit 7bd7355 (its ECO made
the same 161 swaps with the same before and after figures as run closure), was timed
at FF in one session with the sign-off libraries, its extracted parasitics and
``constraints/func.sdc``, once alone and once with the two ``-cell_check`` lines
added. The worst SRAM input hold is the same endpoint in both::

    Startpoint: u_row_buffer/u_row_store/gen_bank[5].address[7]$_DFF_P_
    Endpoint: u_row_buffer/u_row_store/gen_bank[5].u_sram/u_macro
       3.38  267.16 ^ u_row_buffer/u_row_store/gen_bank[5].u_sram/u_macro/addr_in[7] (fakeram_256x64)
       2.94  218.33 ^ u_row_buffer/u_row_store/gen_bank[5].u_sram/u_macro/clk (fakeram_256x64)
       8.00  226.33   clock uncertainty
     -21.19  205.13   clock reconvergence pessimism
      55.00  260.13   library hold time
               7.02   slack (MET)

With the view's 50 ps the same path has +12.02 ps, which is run closure's figure.

=======================================  ==========  ==============
Release 1.0, FF                          50 ps check  55 ps check
=======================================  ==========  ==============
worst SRAM input hold                    +12.0 ps     +7.0 ps
guard band of 8 ps                       met          missed by 1.0 ps
=======================================  ==========  ==============

Decision
--------

Releases 1.0 and 1.1 are signed off and rebuilt byte for byte, so their constraints
keep their commands and the documents now say that their SRAM checks carry no
derate, with the figure above. Release 1.1 was not timed this way, since its ECO was
not rebuilt in this run. The speed grade, which had not been signed off, derates
the checks in both of its modes (``constraints/fast/func.sdc`` and
``constraints/fast/shift.sdc``) and is laid out with them from synthesis on (run
fast-5, runs/fast.rst).
