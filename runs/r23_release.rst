.. -----------------------------------------------------------------------------
.. r23_release.rst : run R23, release 1.3 of the release outline
.. -----------------------------------------------------------------------------

=============================================
R23 Release 1.3, release outline
=============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone at commit
a760351 with an empty build folder: synthesis, the flow with the spare
islands, both equivalence proofs, the whole sign-off, the own checks, and
the ID revision ECO with its sign-off (R21). The final DEF has the SHA-256
digest 38bc515be6244051a809..., the same as the flow's in the working tree
and in a second clone at 780a977. An earlier layout of the same flow at
ce5a90b failed one check, from which a760351 followed::

    FAIL  crossings    13 of 14 items passed, 370 s
            fail synchroniser/g_engine[*].u_rate_buffer.read_gray:
            u_pixel_fifo.read_gray[0] to u_pixel_fifo.u_read_pointer_sync.first_stage[0]:
            stage 1 of 2 (u_pixel_fifo.u_read_pointer_sync.first_stage[0]) must feed
            one flip-flop of its own clock and nothing else

The chain re-stitch by clock leaf had put that first stage last among the
``px_clk`` elements of chain 15, so it also fed the lockup latch into the
``apb_clk`` tree. The stitches now keep first stages off tree crossings,
and the own chain check stops on such a hop, as it did on that layout. The
run at a760351 passed::

    PASS  crossings    14 of 14 items passed, 85 s
    PASS  slack        60 of 60 items passed, 356 s
    PASS  clocks       27 of 27 items passed, 1071 s
    PASS  ir           2 of 2 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1556 s
    PASS  mutants      2 of 2 items passed, 1607 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS capricorn_fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars, run next on the same build (``signoff run
signoff/capricorn_fbc.toml --release``, 12 threads), passed with nothing
open::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed: 16 lines of the clock check (core_clk 36.1 ps of
skew and 333.4 ps of insertion at SS in capture), the outline and chain
check (16 chains of 790 or 791), the shift-exception proof (12,414 SE
pins), the feed points, the scan shift simulation and the reset check.

2 Figures
=========

The figures of the release outline are given in the following table
against release 1.2 (R16). Cell area is the sign-off's, spares and hold
cells included.

=====================================  ==================  ==================
Figure                                 Release 1.2 (R16)   Release 1.3 (R23)
=====================================  ==================  ==================
Setup, worst of all modes (SS)         +112.9 ps           +77.5 ps
Hold, worst of all modes (FF)          +14.6 ps            +14.3 ps
core_clk skew, insertion (SS func)     51.3, 322.7 ps      36.1, 328.2 ps
fm_clk skew, insertion (SS func)       46.2, 238.7 ps      13.1, 229.0 ps
Workload power                         47.55 mW            47.96 mW
Cell area                              8,992.0 um2         9,073.1 um2
Spare cells                            none                1,339, 145.7 um2
Hold-repair cells                      1,594, 127.6 um2    1,486, 118.1 um2
Cell area without spares and holds     8,864.4 um2         8,809.3 um2
IR drop, VDD and VSS                   0.58%, 0.64%        0.71%, 0.73%
SLVT share                             5.0%                4.5%
Last global route overflow             108 tracks          8 tracks
Scan chains                            16 of 784 or 785    16 of 790 or 791
=====================================  ==================  ==================

The clock figures of release 1.2 are those of the corrected own check,
which reads the extracted wires (R20), on the layout of commit 427f0bc. The setup slack fell on the
engines' predictor loop, which the route stage's repair no longer saw
failing after the floorplan change of R19 and left in slower cells. The
103 islands, on an 18 um grid, hold 1.61% of the standard-cell area, and
the farthest logic cell is 12.9 um from its nearest island. Ten islands
stand in the empty corner east of the macro row, where no logic lies.

3 Worst paths
=============

The worst paths, timed by OpenROAD on the sign-off's extraction (``make
worst-paths``), are given below. The setup paths are at SS in func, per
capture clock and into the clock gates' enables, and the hold paths at FF
per mode::

    worst setup to core_clk   +77.54 ps  g_engine[1]...u_coder.stage_a_step[1]
                                         -> ...u_predictor1.loop_term[10]/D
    worst setup to fm_clk    +119.40 ps  g_engine[2].u_rate_buffer.head_valid
                                         -> g_engine[2].u_rate_buffer.read_gray[5]/D
    worst setup to px_clk    +642.80 ps  scan_in[14] -> u_pixel_fifo.entries[737]/SI
    worst setup to apb_clk   +832.80 ps  u_frame_writer.last_buffer
                                         -> u_registers.u_done_sync.first_stage[1]/D
    clock gate enable        +126.90 ps  g_engine[2].u_rate_buffer.head_valid
                                         -> ...u_regfile.u_read_clock_gate.u_icg/ENA
    clock gate enable        +140.90 ps  g_engine[0]...u_bit_packer.head -> clockgate$_61/ENA
    func hold (FF)            +14.29 ps  g_engine[1]...u_unpacker.phase[0]
                                         -> ...u_ring_reader.geometry_valid/SI
    capture hold (FF)         +14.29 ps  same path
    shift hold (FF)            +7.62 ps  scan_in[0]
                                         -> g_engine[1]...u_read_pointer_sync.first_stage[7]/D

The sign-off reads the worst shift hold at FF as +14.3 ps, and OpenROAD
+7.6 ps on a path from a scan input port. Both pass, and the difference,
on a path whose budget counts from the port reference, was not traced.

4 Picture
=========

.. image:: img/r23_routed.png
   :width: 480
