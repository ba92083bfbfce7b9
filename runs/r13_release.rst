.. -----------------------------------------------------------------------------
.. r13_release.rst : run R13, release 1.1 of both outlines
.. -----------------------------------------------------------------------------

================================
R13 Release 1.1 of both outlines
================================

1 Run
=====

Release 1.1 was built from a clean clone at commit 73fbd08, with build/
empty, by the following steps, one after another::

    make signoff
    make signoff OUTLINE=compact
    make handoff OUTLINE=compact
    make check-handoff OUTLINE=compact
    signoff run signoff/capricorn_fbc_compact.toml --release --out build/signoff/release-compact -j 4

The times and the verdicts are given in the following table.

=================================  ========  ==========================================================
Step                               Time (s)  Verdict
=================================  ========  ==========================================================
``make signoff``                   2,409     SIGNOFF PASS capricorn_fbc: 29 passed, record 18 of 18;
                                             own checks pass
``make signoff OUTLINE=compact``   2,209     SIGNOFF PASS capricorn_fbc_compact: 29 passed, record 18
                                             of 18; own checks pass
``make handoff OUTLINE=compact``   139       14 views written
``make check-handoff``             290       hand-off check PASSED
``signoff ... --release``          1,814     SIGNOFF PASS capricorn_fbc_compact: 29 passed, release
                                             bars met, nothing open
=================================  ========  ==========================================================

2 Release outline
=================

The release outline rebuilt the layout of release 1.0. Its final DEF has
the SHA-256 digest
502daf877f1e2a67d61375f707476ec2a850b9f35e7bd0f48bacbaf548c91995, the
digest recorded for the clean-checkout ``make signoff`` at bd3dd22, and
its record check compared 18 of 18 figures with the release rows of
runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of R10: setup +90.7 ps, hold +15.2 ps, cell area
9,889.7 um2, 85.8 mW, IR drop 1.83% at the worst offset, no DRC violation,
99.7% lines and 99.3% branches, mutants 28 of 30 and 20 of 20. The own
checks passed: the clock check (core_clk 17.4 ps skew and 191.4 ps
insertion at SS in capture, fm_clk 15.4 ps and 153.8 ps), the outline and
chain check, the feed points (32 fed straps a net), the scan shift
simulation and the reset check, and both equivalence proofs.

3 Compact outline
=================

The compact outline rebuilt the layout of R12b (final DEF SHA-256
639696599e80f36b883efc0971e91a8706e7d3fd503428c88b7851a2496e7bda) and
passed every check of the sign-off command, its record against the R12
rows and the own checks::

    PASS  ir           2 of 2 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1677 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The IR check, fed at the worst offsets VDD (0.00, 24.00) and VSS (33.70,
24.00) um::

    drop/VDD 2.0717 % (at most 3), 13.1 mV at g_engine[1].u_rate_buffer.u_regfile.u_macro (212.836, 103.104)
    drop/VSS 1.9994 % (at most 3), 12.6 mV at clkbuf_4_3__f__013929_ (63.774, 69.12)

Its figures: die 36,053 um2 under the goal of 36,100 um2, setup +129.1 ps
(func, SS), hold +12.1 ps (capture, FF), cell area 9,862.8 um2, 67.06%
routed utilization, SLVT 3.8%, 85.8 mW, wire length 688,921 um, no DRC
violation on 77 of 384 windows, mutants 28 of 30 and 20 of 20. The own
checks passed: the clock check (the figures of R12), the outline and
chain check, the feed points (28 fed straps a net), the scan shift
simulation, the reset check and both equivalence proofs.

The views of ``make handoff OUTLINE=compact`` are given in the following
table.

=================================  ============
View                               Size (bytes)
=================================  ============
capricorn_fbc.gds                  100,409,558
capricorn_fbc.lef                  471,112
capricorn_fbc.v                    9,094,614
capricorn_fbc_ss.spef              127,604,078
capricorn_fbc_ff.spef              127,604,078
capricorn_fbc_func_ss.lib          866,100
capricorn_fbc_func_ff.lib          854,196
capricorn_fbc_shift_ss.lib         846,667
capricorn_fbc_shift_ff.lib         827,400
capricorn_fbc_capture_ss.lib       838,147
capricorn_fbc_capture_ff.lib       827,918
capricorn_fbc_func.sdc             154,714
capricorn_fbc_shift.sdc            158,613
capricorn_fbc_capture.sdc          155,538
=================================  ============

``make check-handoff OUTLINE=compact`` read the LEF against the routed
DEF (outline, 342 pins, supply straps on M8 and M9, obstructions on M1 to
M7), 346 model rows against the flat netlist, all within 2% or 3 ps, and
each SDC back in OpenROAD against the sign-off's slack::

    mode     corner      setup    signoff       hold    signoff  verdict
    func     ss          129.1      129.1       37.9       37.9  pass
    func     ff          348.4      347.8       14.4       14.4  pass
    capture  ff          391.8      391.8       11.7       12.1  pass
    hand-off check PASSED

The routed compact layout:

.. image:: img/r12_routed.png
   :width: 480

4 Not checked
=============

- The release run of the sign-off command on the release outline, and
  its hand-off views and OCC simulation, were not repeated: release 1.0
  (R10) holds them for the same layout, whose DEF digest this run
  reproduced.
- The figures that rest on the memories' typical-only views are
  estimates, and the memories are black boxes in the GDS, DRC and LVS, as
  in R10.
