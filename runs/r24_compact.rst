.. -----------------------------------------------------------------------------
.. r24_compact.rst : run R24, release 1.3 of the compact outline
.. -----------------------------------------------------------------------------

=============================================
R24 Release 1.3, compact outline
=============================================

1 Run
=====

``make signoff OUTLINE=compact SIGNOFF_FLAGS=--record`` ran on a clean clone
at commit c56d2fc with an empty build folder, with the sign-off at 12
threads: the flow with the spare islands, both equivalence proofs, the
whole sign-off, the own checks and the compact timing ECO with its
sign-off (R22). The final DEF has the SHA-256 digest 3017c3e1a778fd55e016...,
the same as the flow's in the working tree. A first run at 780a977 failed
one check::

    FAIL  exceptions   2 of 3 items passed, 897 s
            fail paths: 2 of 62 exceptions match no path in any mode:
            set_max_delay at constraints/func.sdc:154, set_false_path at constraints/func.sdc:156

Those two exceptions bound the scan crossing from the ``fm_clk`` tree to
the ``px_clk`` tree, whose only functional path runs from the lockup latch
into the SI pin of the first ``px_clk`` element. The re-stitch had put
``u_pixel_fifo.px_ready`` there, a clear flop whose scan mux ``scan_en`` = 0
cuts in func, so no path was left to bound. The re-stitch now puts a scan
flop behind each lockup latch, which left the release outline's order and
layout unchanged. The run at c56d2fc passed::

    PASS  slack        60 of 60 items passed
    PASS  exceptions   3 of 3 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 931 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS capricorn_fbc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars, run next on the same build (``signoff run
signoff/capricorn_fbc_compact.toml --release``, 12 threads), passed with
nothing open::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed: the clock check (core_clk 35.9 ps of skew and
318.7 ps of insertion at SS in capture, fm_clk 29.5 and 294.5 ps), the
outline and chain check (16 chains of 789 or 790), the shift-exception
proof, the feed points, the scan shift simulation and the reset check.

2 Figures
=========

The figures of the compact outline are given in the following table
against release 1.2 (R17). Cell area is the sign-off's, spares and hold
cells included.

=====================================  ==================  ==================
Figure                                 Release 1.2 (R17)   Release 1.3 (R24)
=====================================  ==================  ==================
Setup, worst of all modes (SS)         +147.0 ps           +133.3 ps
Hold, worst of all modes (FF)          +14.9 ps            +14.5 ps
core_clk skew, insertion (SS func)     47.4, 314.3 ps      35.9, 312.8 ps
Workload power                         47.67 mW            47.92 mW
Cell area                              9,063.6 um2         9,123.1 um2
Spare cells                            none                1,066, 116.0 um2
Hold-repair cells                      2,037, 161.2 um2    1,233, 95.7 um2
Memory-pin hold cells                  1,100               297
Cell area without spares and holds     8,902.4 um2         8,911.4 um2
IR drop, VDD and VSS                   0.75%, 2.05%        0.81%, 2.01%
SLVT share                             5.4%                4.5%
Last global route overflow             74 tracks           38 tracks
Scan chains                            16 of 784 or 785    16 of 789 or 790
=====================================  ==================  ==================

The 1.2 clock figures are those of the corrected own check on the layout
of commit 427f0bc (R20). The cell area without spares and hold cells is
9.0 um2 (0.1%) above release 1.2's, against the aim of no rise. The 82
islands hold 1.27% of the standard-cell area, and the farthest logic cell
is 12.9 um from its nearest island.

3 Worst paths
=============

The worst paths, timed by OpenROAD on the sign-off's extraction (``make
worst-paths OUTLINE=compact``), are given below. The setup paths are at SS
in func, per capture clock and into the clock gates' enables, and the
hold paths at FF per mode::

    worst setup to core_clk  +133.30 ps  u_renderer.u_sequencer.weights_odd[25]
                                         -> u_renderer.u_odd_first_kernel.sum_vector[7]/D
    worst setup to fm_clk    +139.90 ps  u_frame_writer.frame_quarter[3]
                                         -> u_frame_writer.frame_groups[7]/D
    worst setup to px_clk    +660.20 ps  scan_in[15] -> u_pixel_fifo.entries[765]/SI
    worst setup to apb_clk   +788.70 ps  u_frame_writer.frame_done_toggle
                                         -> u_registers.u_done_sync.first_stage[0]/D
    clock gate enable        +222.30 ps  g_engine[0]...u_bit_packer.head -> clockgate$_61/ENA
    clock gate enable        +230.40 ps  g_engine[1]...u_bit_packer.head -> clockgate$_42/ENA
    func hold (FF)            +14.48 ps  u_frame_writer.fm_valid
                                         -> u_frame_writer.frame_pitch[13]/SI
    shift hold (FF)           +14.48 ps  same path
    capture hold (FF)         +14.48 ps  same path

4 Picture
=========

.. image:: img/r24_routed.png
   :width: 480
