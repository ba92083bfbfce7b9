.. -----------------------------------------------------------------------------
.. r15_first_signoff.rst : run R15, first sign-off of the gated release outline
.. -----------------------------------------------------------------------------

=================================================
R15 First sign-off of the gated release outline
=================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone at commit
1395d6a, whose release layout equals the trial of R14 (final DEF SHA-256
89ea31df...). A first attempt that combined ``--record`` with
``--release`` was refused by the sign-off command, which wants the record
written in a run of its own. The run took 2,959 s at 4 threads and
failed one check::

    FAIL  constrained  25 of 26 items passed, 2385 s
            fail port_hold: 171 ports are timed against a clock for setup,
            with hold cut (give an asynchronous one a set_max_delay):
            apb_paddr[0], apb_paddr[10], apb_paddr[11], apb_paddr[1],
            apb_paddr[2] and 166 more
    PASS  mutants      2 of 2 items passed, 2959 s
    SIGNOFF FAIL capricorn_fbc (not signed off): 27 passed; failed: constrained

In shift the functional inputs are driven by the tester on ``scan_clk``,
and their only endpoints are scan flop D pins, whose hold checks the new
shift exception had cut. The exception now starts at the registers
(``set_false_path -hold -from [all_registers] -to`` the scan flops' D
pins), so the ports keep their hold checks, and the early sign-off of the
trial placement passed constrained with 26 of 26 items (commit 2f4fb4b).
CI on commit 3a8061d failed on the same check and on
the placed-stage chain check, which stopped at a CKINVDCx20 that placement
repair had put on a scan hop; the check now passes clock inverters.

2 Figures
=========

Every other check passed, with the figures given in the following table
against release 1.1 (run R13, same outline). They are of a layout that
was not signed off, and R16 gives those of the release.

==================================  ===============  ===============
Figure                              1.1 (R13)        R15
==================================  ===============  ===============
Workload power                      85.78 mW         47.55 mW
Memories (views and fixed figures)  69.04 mW         36.85 mW
Clock network                       4.46 mW          3.52 mW
Sequential                          9.61 mW          5.21 mW
Combinational                       2.67 mW          1.98 mW
Leakage (in the groups above)       1.85 mW          2.00 mW
Cell area                           9,889.7 um2      8,980.9 um2
Setup slack                         +90.7 ps         +112.9 ps
Hold slack                          +15.2 ps         +14.6 ps
Wire length                         718,283 um       639,595 um
Static IR drop, worst rail          1.83%            0.64%
Mutants                             28 of 30         28 of 30
==================================  ===============  ===============

``make idle-power`` on this layout and its SS parasitics read 8.32 mW
without the specification's fixed memory figures (39.82 mW with them),
against 49.45 mW (80.95 mW) for release 1.1.
