.. -----------------------------------------------------------------------------
.. r26_fast_closure.rst : runs R26 and R29, the 1.0 GHz speed grade
.. -----------------------------------------------------------------------------

==============================================================
R26 and R29 Speed grade at 1.0 GHz (``capricorn_fbc_fast``)
==============================================================

1 Closure (R26)
===============

The grade builds the release's RTL in the release outline with
``make ... OUTLINE=fast`` in ``build/fast``, at commit 5310331, 8 threads.
The first of the plan's steps, synthesis to the 1.0 ns period with
register-gate enables timed against an 80 ps clock-gating setup check
(``clock_gate_lead``), closed it; Vt, placement and useful skew were not
needed, and no attempt missed. Figures of each stage:

=================================  ==========================  ==========================
Figure                             Release outline (R23)       Speed grade (R26)
=================================  ==========================  ==========================
Synthesized cells, SLVT share      48,437, 1.2% (569)          48,690, 2.3% (1,105)
Synthesis estimate, core_clk       n/a                         missed by 19 ps (fm_clk 28)
Placed slack after global route    n/a                         +50.3 ps
Flow's setup before timing ECO     n/a                         +43.8 ps, nothing to repair
Last global route overflow         8 tracks                    10 tracks (1.1: 14)
Spare islands                      103, 1,339 cells, 1.61%     86, 1,118 cells, 1.34%
=================================  ==========================  ==========================

The grade's spare lattice counts only points within 6 um of a logic cell
(``spare_logic_reach``, 9,635 of 12,154 points), so the empty north-east
corner beyond the frame writer gets no island; the farthest logic cell is
17.0 um from an island at the end of the flow.

No register clock gate was named back to synthesis (``clock_gate_except``
is empty): in the grade's sign-off, no gate enable fails.

2 Sign-off (R29)
================

``signoff run signoff/capricorn_fbc_fast.toml --record`` on the layout of
R26 in the working tree (every flow input as at commit 5310331; final DEF
SHA-256 0ea8088ec3da3cea...)::

    PASS  equiv        6 of 6 items passed, 149 s
    PASS  slack        60 of 60 items passed, 217 s
    PASS  bench        19 of 19 items passed, 601 s
    PASS  rtl          6 of 6 items passed, 628 s
    PASS  power        7 of 7 items passed, 789 s
    PASS  clocks       27 of 27 items passed, 835 s
    PASS  sdc          33 of 33 items passed, 836 s
    PASS  drc          3 of 3 items passed, 1011 s
    PASS  ir           2 of 2 items passed, 1109 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS capricorn_fbc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power check reads ``the workload test=workload runs core_clk at 1 ns,
and the mode func signs it off at 1 ns``. The IR check reads 0.68% (4.3 mV)
for VDD and 0.80% (5.04 mV) for VSS at the worst feed offset, with the
scaled memory figures.

=================================  ==========================  ==========================
Figure                             Release outline (R27)       Speed grade (R29)
=================================  ==========================  ==========================
Setup, worst of all modes (SS)     +77.5 ps at 1.176 ns        +38.3 ps at 1.0 ns
Shift setup (SS)                   +368.1 ps                   +349.0 ps
Hold, all modes (FF)               +14.3 ps                    +14.6 ps
core_clk skew, insertion (SS)      36.1 ps, 333.4 ps           48.1 ps, 347.7 ps (capture)
fm_clk skew, insertion (SS)        13.1 ps, 236.5 ps           26.1 ps, 230.2 ps
Throughput (bench)                 1,200.1 Mpix/s              1,200.1 Mpix/s at 1.0 ns
Placed cells, cell area            56,253, 9,073.1 um2         56,211, 9,060.1 um2
Utilization                        55.8%                       55.8%
Workload power (SS)                47.96 mW                    54.28 mW
Static IR drop, VDD and VSS        0.71%, 0.73%                0.68%, 0.80%
Coverage, mutants                  99.7% lines, 28/30, 20/20   99.7% lines, 28/30, 20/20
=================================  ==========================  ==========================

The power rise of 6.32 mW splits into the memories +5.29 mW (42.20
against 36.91 mW, mostly the scaled fixed figures), the clock network
+0.30 mW (4.13 against 3.83), leakage +0.05 mW (2.06 against 2.01, the
extra SLVT cells) and the other internal and switching power +0.68 mW.

The own clock check (``make own-checks OUTLINE=fast``, extracted wires)
passes in func and capture at both corners: ``core_clk`` skew 48.1 ps
and insertion 346.2 ps (func) and 347.7 ps (capture) at SS, 36.8 and
221.4 ps at FF; ``fm_clk`` 26.1 and 230.2 ps at SS. The ``core_clk``
insertion leaves 2.3 ps under the 350 ps limit at SS, against 16.6 ps in
the release outline: the grade's trees are built as the release's, with
more SLVT logic and more sinks on the late leaves.

Worst paths of R29's layout on the sign-off's extraction (``make
worst-paths OUTLINE=fast``), setup at SS in func per capture clock and
into the gate enables, hold at FF per mode::

    worst setup to core_clk   +38.28 ps  g_engine[1]...u_bit_packer.head
                                         -> ...u_bit_packer.word_data[10]/D
    next, the predictor loop  +39.02 ps  ...u_predictor1.fetch_value[1]
                                         -> ...u_predictor1.loop_term[10]/D
    worst setup to fm_clk    +148.60 ps  u_frame_writer.frame_quarter[0]
                                         -> u_frame_writer.frame_groups[7]/D
    worst setup to px_clk    +435.10 ps  scan_in[14] -> u_pixel_fifo.entries[488]/SI
    worst setup to apb_clk   +823.60 ps  u_settings.apb_request
                                         -> u_registers.u_request_sync.first_stage/D
    clock gate enable        +139.10 ps  g_engine[0]...u_bit_packer.head -> clockgate$_60/ENA
    clock gate enable        +147.50 ps  g_engine[0]...u_bit_packer.head -> clockgate$_61/ENA
    func, shift, capture
    hold (FF)                 +14.60 ps  u_frame_writer.g_stream[1]...next_line_address[0]
                                         -> ...next_line_address[4]/SI

The worst ``core_clk`` path has 25 cells: 15 SLVT (among them the launch
flop and the packer's shift logic), 4 LVT and 6 RVT (among them a hold
buffer and the capture flop). Its depth is 23 cells, 890.5 ps of cell
delay and 4.3 ps of wire. The gate enable that the review found at about
-30 ps at 1.0 GHz (``clockgate$_61``) is at +147.5 ps. In shift the script
now reads the flow's shift copy of the constraints and gives the
sign-off's worst shift hold, +14.60 ps, on the same path (release 1.3:
the script read +7.62 ps from ``scan_in[0]`` against the sign-off's
+14.29 ps, because with ``scan_en`` held at 1 its timer passed no clock
through the register gates and took another reference register for the
scan inputs' budgets, 23.4 ps earlier at FF).

Idle power by the own script (``make idle-power``, 2,000 ``core_clk``
cycles with ``px_clk`` stopped, SS): speed grade 9.55 mW without and
46.21 mW with its scaled fixed memory figures (36.66 mW); compact outline
(R28's layout) 8.64 and 40.14 mW; release outline 8.67 and 40.17 mW
(release 1.3). Hold-repair cells of the grade: 1,501 (118.4 um2), against
1,486 (118.1 um2) in the release outline.

3 Misses and weaknesses
=======================

- The project's own equivalence proof of the grade's synthesis against
  the RTL (``make equiv OUTLINE=fast``) ends INCONCLUSIVE, at 300 s and
  again at 1,200 s of budget (exit 2), which fails the rule. It names 26
  reference registers without partner, ring-writer ``assembly`` bits of
  all three engines among them that hold 0 after a first write and are
  never read; the grade's synthesis drops another set of them than the
  release's, whose proof ends equal. The sign-off's own equiv and rtl
  checks pass on the grade. Not fixed: keeping the release's registers in
  the grade's synthesis, as the ECO synthesis does, is the likely fix.
- ``core_clk`` insertion at SS is 347.7 ps in capture, 2.3 ps under the
  limit.
- ``make check-handoff OUTLINE=fast`` fails on the shift SDC view at FF
  (hold -3.6 ps against +14.6 ps); the abstract, the models and the other
  SDC cases pass. Not traced; the view is written from the shift SDC with
  ``scan_en`` held at 1, as the worst-path script was before its fix.
- The worst setup margin is +38.3 ps, half the release outline's.

4 Picture
=========

Cells of the routed grade coloured by unit (R26):

.. image:: img/r26_fast_routed.png
   :width: 480
