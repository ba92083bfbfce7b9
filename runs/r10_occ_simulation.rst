.. -----------------------------------------------------------------------------
.. r10_occ_simulation.rst : OCC simulation at the release commit
.. -----------------------------------------------------------------------------

============================================
R10 OCC simulation at the release commit
============================================

The OCC simulation is handed over with the block. It was run as
``make occ-sim`` in the clean clone of the release run R10, at commit
bd3dd22, after the whole sign-off and the hand-off views. The testbench
and its checks are those of the Capricorn-FBC clocking and test
specification, section 8: both OCCs, both clock muxes and a reset
synchronizer on each domain clock, with the kit's functional cell models,
zero-delay, with the PLLs at 1,176 ps and 1,000 ps and ``scan_clk`` at
10 ns. It ran 16 captures in two test sessions, alternating one and two
PLL pulses, with ``scan_en`` falling at a different phase of each PLL
before each capture.

1 Pulses per capture
====================

The programmed and the counted pulses are given in the following table,
counted at each domain's clock output between the ``scan_en`` edges of a
capture.

======  ===================================  ========================  ===========
Domain  Programmed                           Counted                   Captures
======  ===================================  ========================  ===========
core    2 with ``occ_two_pulses`` = 1,       2 in captures 1, 3, 5,    16 of 16
        1 with ``occ_two_pulses`` = 0        7, 9, 11, 13, 15; 1 in
                                             the other eight
fm      as core                              as core                   16 of 16
px      1 ``scan_clk`` pulse                 1 in every capture        16 of 16
apb     1 ``scan_clk`` pulse                 1 in every capture        16 of 16
======  ===================================  ========================  ===========

The last PLL pulse came 3.5 to 5.6 ns after ``scan_en`` fell in core and
3.0 to 4.9 ns in fm, inside the tester's window of the clocking and test
specification, section 6. The first four capture lines of the log were
the following.

::

    capture 0 two_pulses 0 scan_en edge free: core 1 pulses, last 4285 ps after scan_en; fm 1 pulses, last 3996 ps; px 1; apb 1
    capture 1 two_pulses 1 scan_en edge core rise: core 2 pulses, last 4704 ps after scan_en; fm 2 pulses, last 4703 ps; px 1; apb 1
    capture 2 two_pulses 0 scan_en edge fm rise: core 1 pulses, last 3537 ps after scan_en; fm 1 pulses, last 3000 ps; px 1; apb 1
    capture 3 two_pulses 1 scan_en edge core fall: core 2 pulses, last 5292 ps after scan_en; fm 2 pulses, last 4723 ps; px 1; apb 1

2 Narrowest phases
==================

The narrowest high and low phases seen at each clock output over the
whole run are given in the following table against the high phase of the
domain's fastest source.

======  ==============  =============  ====================================
Domain  Narrowest high  Narrowest low  High phase of the fastest source
======  ==============  =============  ====================================
core    588 ps          588 ps         588 ps (``core_clk``, 1,176 ps)
fm      500 ps          500 ps         500 ps (``fm_clk``, 1,000 ps)
px      1,667 ps        1,667 ps       1,667 ps (``px_clk``, 3,333 ps)
apb     5,000 ps        5,000 ps       5,000 ps (``apb_clk`` and
                                       ``scan_clk``, 10 ns)
======  ==============  =============  ====================================

No output had a phase shorter than its source's high phase, so the OCCs
and clock muxes cut no pulse short.

3 Verdict
=========

The simulator's verdict lines were the following (the phase figures are
those of section 2), and the target exited 0.

::

    FIGURE occ_captures 16
    FIGURE occ_core_pulses_ok 1
    FIGURE occ_core_edge_quiet_ok 1
    FIGURE occ_core_phases_ok 1
    FIGURE occ_fm_pulses_ok 1
    FIGURE occ_fm_edge_quiet_ok 1
    FIGURE occ_fm_phases_ok 1
    FIGURE occ_px_pulses_ok 1
    FIGURE occ_px_edge_quiet_ok 1
    FIGURE occ_px_phases_ok 1
    FIGURE occ_apb_pulses_ok 1
    FIGURE occ_apb_edge_quiet_ok 1
    FIGURE occ_apb_phases_ok 1
    FIGURE occ_min_phase_ok 1
    FIGURE occ_shift_pulses_ok 1
    FIGURE occ_functional_ok 1
    FIGURE occ_reset_sync_ok 1
    FIGURE occ_unknown_edges 0
    OCC PASS

The simulation has no cell delays and no metastability, as the clocking
and test specification, section 8.3, states. Pulse-width distortion
through the OCC cells is judged by the minimum pulse width checks of the
sign-off's timing of the routed layout.
