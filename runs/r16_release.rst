.. -----------------------------------------------------------------------------
.. r16_release.rst : runs R16 and R17, release 1.2 of both outlines
.. -----------------------------------------------------------------------------

======================================
R16 and R17 Release 1.2
======================================

1 Runs
======

Both runs started from a clean clone with its build folder empty, at the
flow's 8 threads and the sign-off's 6. The steps are given in the
following table.

====================================  ==========  ======  ==============================================
Step                                  Commit      Time s  Result
====================================  ==========  ======  ==============================================
R16 ``make signoff``, ``--record``    2f88de6     2,449   SIGNOFF PASS capricorn_fbc: 28 passed; own
                                                          checks pass
R16 ``make handoff``                  2f88de6     194     14 views
R16 ``make check-handoff``            2f88de6     369     hand-off check PASSED
R17 release outline rebuilt           633e434     284     final DEF equal to R16's (2513fa9c...)
R17 ``make signoff OUTLINE=compact``  633e434     2,394   SIGNOFF PASS capricorn_fbc_compact: 28 passed;
                                                          own checks pass
R17 compact hand-off and its check    633e434     545     14 views; hand-off check PASSED
R17 release bars, release outline     633e434     2,045   SIGNOFF PASS capricorn_fbc: 29 passed,
                                                          record 18 of 18
R17 release bars, compact outline     633e434     1,738   SIGNOFF PASS capricorn_fbc_compact: 29
                                                          passed, record 18 of 18
====================================  ==========  ======  ==============================================

The sign-off command refuses ``--record`` beside ``--release``, so the
release bars ran after the records, on the same builds. Between R16 and
R17 only the compact outline's pin span changed (section 3), which leaves
the release outline's layout as it was.

2 Release outline
=================

The release outline's sign-off (R16) passed every check::

    PASS  power        7 of 7 items passed, 702 s
    PASS  ir           2 of 2 items passed, 1191 s
    PASS  clocks       27 of 27 items passed, 1600 s
    PASS  constrained  26 of 26 items passed, 1600 s
    PASS  drc          3 of 3 items passed, 1800 s
    PASS  mutants      2 of 2 items passed, 1862 s
    SIGNOFF PASS capricorn_fbc: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Its own checks passed: the clock check (``core_clk`` 40.8 ps and 238.8 ps
at SS in capture), the outline, chain and shift-exception checks (12,311
SE pins on the ``scan_en`` tree), the feed points (32 fed straps a net),
the scan shift simulation and the reset check on the routed netlist. The
figures against release 1.1 are given in the following table.

==================================  ===============  ===============
Figure                              1.1 (R13)        1.2 (R16)
==================================  ===============  ===============
Workload power                      85.78 mW         47.55 mW
Memories (views and fixed figures)  69.04 mW         36.85 mW
Clock network                       4.46 mW          3.52 mW
Sequential                          9.61 mW          5.21 mW
Combinational                       2.67 mW          1.98 mW
Leakage (in the groups above)       1.85 mW          2.00 mW
Idle power, without fixed figures   49.45 mW         8.32 mW
Idle power, with fixed figures      80.95 mW         39.82 mW
Cell area                           9,889.7 um2      8,992.0 um2
Hold-repair cells                   3,418            1,594
Hold-repair area                    272.5 um2        127.6 um2
Setup slack                         +90.7 ps         +112.9 ps
Hold slack                          +15.2 ps         +14.6 ps
Static IR drop, VDD and VSS         1.62%, 1.83%     0.58%, 0.64%
Wire length                         718,283 um       639,907 um
SLVT share                          3.4%             5.0%
Mutants, all and control            28 of 30, 20     28 of 30, 20
==================================  ===============  ===============

The hold cells of the release layout by the first pin that each delays
are given in the following table (``make hold-cells``).

======================  ==============  ==============
Hold cells reaching     1.1 (R13)       1.2 (R16)
======================  ==============  ==============
Scan inputs             1,035           189
Synchronizers           7               0
Data pins               1,366           492
Memory pins             573             477
Ports                   212             228
Other cells             225             208
Total                   3,418           1,594
======================  ==============  ==============

The ports keep their shift hold checks since R15 (the exception starts at
the registers), which explains the port cells. The idle figures are the
project's own script (power/README.rst) on the R16 netlist and the
sign-off's SS parasitics, and on the R13 netlist and parasitics for 1.1.

3 Compact outline
=================

The compact outline changed in one place since release 1.1 beyond the
shared netlist and flow: its pin groups stand on a half span of 10 um
about the band's middle in place of 15 um (commit 633e434). With the
gated netlist the pin placer had packed the 124 pixel pins at the north
end of the wider span, 5.7 um off the FIFO region's middle, and the
floorplan check failed in CI at commit 2f88de6 against its 5 um
tolerance. At 10 um they stand 2.7 um off it.

The compact outline's sign-off (R17) passed every check, and its own
checks passed: the clock check (``core_clk`` 32.4 ps and 231.5 ps at SS in
capture), the outline, chain and shift-exception checks, the feed points
(28 fed straps a net), the scan shift simulation and the reset check. The
figures against release 1.1 are given in the following table.

==================================  ===============  ===============
Figure                              1.1 (R13)        1.2 (R17)
==================================  ===============  ===============
Workload power                      85.82 mW         47.67 mW
Memories (views and fixed figures)  69.09 mW         36.88 mW
Clock network                       4.52 mW          3.58 mW
Sequential                          9.56 mW          5.20 mW
Combinational                       2.65 mW          2.02 mW
Leakage (in the groups above)       1.88 mW          2.03 mW
Idle power, without fixed figures   49.43 mW         8.39 mW
Idle power, with fixed figures      80.93 mW         39.89 mW
Cell area                           9,862.8 um2      9,063.6 um2
Hold-repair cells                   2,509            2,037
Hold-repair area                    200.2 um2        161.2 um2
Setup slack                         +129.1 ps        +147.0 ps
Hold slack                          +12.1 ps         +14.9 ps
Static IR drop, VDD and VSS         2.07%, 2.00%     0.75%, 2.05%
Wire length                         688,921 um       620,198 um
SLVT share                          3.8%             5.4%
Mutants, all and control            28 of 30, 20     28 of 30, 20
==================================  ===============  ===============

The hold cells by the first pin that each delays are given in the
following table.

======================  ==============  ==============
Hold cells reaching     1.1 (R12)       1.2 (R17)
======================  ==============  ==============
Scan inputs             104             245
Synchronizers           0               0
Data pins               1,597           359
Memory pins             527             1,100
Ports                   45              67
Other cells             236             266
Total                   2,509           2,037
======================  ==============  ==============

The data-pin cells of shift are gone, but the memory pins need twice the
cells of 1.1, because two renderer memories are clocked up to 29 ps
behind their 15 ps lead (R14). The VSS peak stands at a buffer of
``core_clk`` ahead of the OCC under the macro row (12.9 mV), as in 1.1
(12.6 mV), and the VDD peak fell with the rate buffers' clock power.

4 Release bars
==============

Both outlines passed the command's release bars at 633e434, on the builds
of R16 and R17, with nothing open and their records compared (18 of 18
figures within 2%)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc_compact: 29 passed; not applicable:
    frozen, antenna, rebuilt, levels, faults

CI ran ``make ci`` from a fresh clone of 633e434 in 629 s and passed.


5 Not checked
=============

- The hand-off views of the release outline were written and checked at
  2f88de6 (R16). The release outline's layout at 633e434 is the same
  file, so they were not written again.
- The idle power of the compact outline was measured once, on its R17
  layout; the release outline's on R16.
