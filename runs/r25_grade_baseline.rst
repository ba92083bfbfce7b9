.. -----------------------------------------------------------------------------
.. r25_grade_baseline.rst : run R25, release 1.3's layout timed at 1.0 GHz
.. -----------------------------------------------------------------------------

===============================================
R25 Release 1.3's layout timed at 1.0 GHz
===============================================

1 Run
=====

The routed release outline of release 1.3 (R23, final DEF 38bc515b...)
was timed with ``core_clk`` at 1.0 ns and 30 ps of setup uncertainty, at
SS in func and capture, on the sign-off's own extraction of that layout
and, for comparison, on the flow's. The script is
``flow/grade_timing.tcl`` (``make grade-timing``), at commit fba8fc2::

    make grade-timing GRADE_DEF=R23/signoff/full/layout/final.def \
        GRADE_SPEF=R23/signoff/full/parasitics/SS.spef \
        CORE_CLK_PERIOD_PS=1000 CORE_CLK_SETUP_UNCERTAINTY_PS=30

At 1176 and 35.3 ps on the same inputs it gives R23's worst ``core_clk``
setup, +77.54 ps, with no failing endpoint. It stops on a missing file, on
missing settings and on the extraction of another layout (82,681 loaded
drivers without parasitics), each seen once.

2 Results
=========

Failing setup endpoints of ``core_clk`` by unit, func at SS. The other
clocks meet 1.0 GHz: ``fm_clk`` +119.4 ps, ``px_clk`` +466.8 ps,
``apb_clk`` +796.9 ps (sign-off's extraction).

=============================  ==================  ==================  ==================
Unit                           Plan estimate       Sign-off's SPEF     Flow's SPEF
=============================  ==================  ==================  ==================
Worst, failing endpoints       -105 ps, 194        -93.2 ps, 108       -98.8 ps, 167
Coder and predictors           68, -105 ps         47, -93.2 ps        61, -98.8 ps
Bit packer (from ``head``)     105, -59 ps         57, -45.4 ps        88, -58.1 ps
Register gate enables          5, -47 ps           1, -29.8 ps         5, -46.9 ps
Ring reader                    12, -25 ps          3, -19.4 ps         9, -25.0 ps
Line store                     4, -12 ps           none                4, -10.9 ps
Total negative slack           n/a                 -2,396 ps           -3,944 ps
=============================  ==================  ==================  ==================

Capture at SS gives the same ``core_clk`` figures as func. The sign-off's
worst is R23's own worst path (``stage_a_step[1]`` to
``u_predictor1.loop_term[10]``), 170.7 ps below its 850 MHz slack: 176 ps
of period, less 5.3 ps of uncertainty. The plan's unit figures follow the
flow's extraction, which reads about 8% more wire capacitance; its worst
and count are not reproduced on either extraction by this timer (the
layout tool's timer reads up to 16 ps lower at SS, which was not checked
here). Of the coder's 47 endpoints, 21 are in the loop (``loop_term``,
``loop_prediction``), 17 are ``fetch_above_term`` from ``slot_cycle``
and 4 are ``next_*`` from the ring reader's unpacker. The worst path has
24 cells: 6 RVT (both flops, two inverters, an OA21x2, an FAx1), 12 LVT,
mostly FAx1, and 6 SLVT. That netlist was synthesized and repaired for
1.176 ns; its SLVT share is 1.17% at synthesis and 4.54% routed (860 of
its 2,555 SLVT cells in the clock trees, 538 repair buffers).
