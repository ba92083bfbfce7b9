.. -----------------------------------------------------------------------------
.. r33_reset_faults.rst : runs R33 to R36, release 1.5 of all three levels
.. -----------------------------------------------------------------------------

===================================================================
R33 to R36 Release 1.5: three reset faults mended, all levels again
===================================================================

1 Faults and mends
==================

Three faults of release 1.4's RTL lay at reset boundaries. All three
levels share the RTL, so they were mended together and every level was
laid out again.

A frame completed just before a datapath reset was never reported. The
frame writer saw the store's write a cycle late and carried the
completion through its finish counts, backlog and spacing counter, all
cleared by the datapath reset, and flipped the frame-done toggle only
under ``emit & rst_n``. A reset 20 ps to about 2 ns after the edge that
wrote the last word lost the event, and the next frame went into the
buffer of the frame just completed. The backlog, the spacing and the
buffer of the last completed frame now belong to the register file's
reset, and the toggle no longer looks at the datapath reset. The first
frame after a datapath reset now takes its buffer in the frame writer,
from the last completed frame, so it avoids that buffer even while the
event is still on its way to LAST_BUFFER. The input framer's error
events had the same cause (hold-off and pending flag on the datapath
reset, ``fire & rst_n``); an error is now registered once on the datapath
side and carried to its toggle on the register file's reset.

A short ``apb_rst_n`` pulse reported events that never happened. The
register file's event synchronizers were never cleared and ``done_seen``
and ``error_seen`` had no reset, while the sending toggles cleared on
their own clocks. A toggle that stood at 1 was counted again after the
release. Both ends of each event crossing are now cleared by the same
pin.

``px_rst_n`` alone near a ``px_clk`` edge could half-update the pixel
FIFO, because it cleared ``px_ready`` at once and ``px_ready`` gates the
write pointer, the Gray pointer and the entry write enables, which that
reset does not clear. ``px_rst_n`` now clears ``px_ready`` at a
``px_clk`` edge. A datapath reset still clears it at once, together with
the pointers.

2 Tests
=======

Each fault has a test that fails on release 1.4's RTL (commit 50b4cda)
and passes on the mended RTL (commit 5083411).

================  ======================================  ======================================
Test              Release 1.4 RTL                         Mended RTL
================  ======================================  ======================================
reset_done        FAIL: reset 0 to 1.77 ns after the      pass (Verilator 1.5 s, simulator
                  last word for both resets, and all      2.9 s)
                  four two-frame cases
reset_apb_pulse   FAIL: every odd count of every kind,    pass (Verilator 2.3 s, simulator
                  pulses up to 7 ns between edges         4.1 s)
make reset-paths  FAIL: ``px_rst_n`` reaches the write    PASS
                  pointer and Gray pointer, the
                  datapath resets the frame-done toggle,
                  its buffer bit and the error toggles
================  ======================================  ======================================

On release 1.4's RTL, reset_done reads for example ``STATUS 00000102
(FRAME_COUNT 0, LAST_BUFFER 1), IRQ_STATUS 00000000, apb_irq 0; expected
STATUS 00010100`` and ``0 writes in buffer 1 (400000 to 400005) and 6
outside it, the first at 000800``, and reset_apb_pulse reads ``STATUS
00010002`` and IRQ_STATUS 0x1, 0x2, 0x9 or 0x4 after the pulse. The reset
path check prints::

    px_rst_n alone: 3 flops cleared asynchronously that can change, 12 more cleared on the next edge
      FAULT  reaches u_pixel_fifo.write_gray[4 bits]
      FAULT  reaches u_pixel_fifo.write_pointer[4 bits]
    core_rst_n alone: 245 flops cleared asynchronously that can change, 1430 more cleared on the next edge
      FAULT  reaches error_toggle[3 bits]
      FAULT  reaches frame_done_toggle (D)
      FAULT  reaches last_buffer (D)
    reset_paths: FAIL, 18 flops reached that the reset leaves running

and on the mended RTL ``reset_paths: PASS, 0 flops reached that the reset
leaves running``. The port checker's rule for ``px_ready`` under
``px_rst_n`` alone follows the documented change: ``px_ready`` may still be
high at the first ``px_clk`` edge after the assertion. All twelve earlier
runs pass unchanged, as do the register file's formal check, the
four-state reset checks and the OCC simulation.

3 Synthesis and clock trees
===========================

The first synthesis of the mended RTL missed its layout estimate at
``fm_clk`` and ``core_clk`` and built late gate forms after mapping,
which the RTL proof's ladder does not follow: ``make equiv`` ended
``INCONCLUSIVE`` (budget-exhausted, 52,551 compare points open). Synthesis
now builds no late forms (``tools/README.rst``, section 7). The release
outline's netlist has 48,731 cells and proves against the RTL in 12 s;
the grade's has 48,919 and proves through the release netlist.

The first layout from that netlist failed the own clock check in the
release outline: ``core_clk`` insertion 356.9 ps at SS in func mode
against 350 ps. The tree builder had given each PLL net a tree of its own,
15 and 16 buffers for the ten pins of its OCC, so the mode switch came two
or three buffers after the port. All OCC loads now hang on the buffer at
the port (``flow/cts.tcl``), and func insertion fell to 322.5 ps. In
capture mode the pulse also passes the OCC's pulse gate and scan
multiplexer, and the check still fails there:

========================================  ==========  ==========  ==========
Own clock check, SS (ps)                  Release     Compact     Grade
========================================  ==========  ==========  ==========
core_clk insertion, func                  322.5       282.5       312.1
core_clk insertion, capture (limit 350)   366.5 FAIL  325.7       354.3 FAIL
core_clk skew                             58.0        41.0        49.6
fm_clk insertion, capture                 232.9       295.5       239.8
fm_clk skew                               19.8        32.7        18.2
========================================  ==========  ==========  ==========

::

    FAIL   insertion_core_clk_capture_slow   366.5 ps  limit 350.0  latest g_engine[2].u_slice_engine.u_recon_reader.u_unpacker.word[95]$_DFFE_PP_/CLK
    Error: check_clocks.tcl, 143 clock tree limits missed in capture mode at the slow corner

Release 1.4 gave at most 333.4 ps (release outline) and 347.7 ps
(grade). Faster cells in the OCC's capture path or a shallower register
tree were not tried, for lack of time; both misses are listed in the
README.

4 Layouts and sign-off (R33 to R35)
===================================

The release and compact outlines were laid out at commit bc044be and the
speed grade at commit 1766538 (whose change leaves the two outlines' DEFs
as they were). Each level had a ``--record`` run of the figure checks
(size, placement, routing, bench, power, slack, constrained, exceptions),
committed in 7177478, then the whole sign-off with the release bars, one
level at a time. The first whole run failed the design check, because the
sign-off allows at most 12 bench runs and the two sweeps were runs of
their own; they now run inside reset_datapath and reset_apb. The grade's
first whole run failed the electrical check (``port_buffers: scan_clk``),
because the tree builder had taken scan_clk's port buffer into its tree;
``flow/cts.tcl`` now gives such a port its buffer back, and the grade was
laid out again without a new record run.

=============================  ======================  ======================  ======================
Result                         Release outline (R33)   Compact outline (R34)   Speed grade (R35)
=============================  ======================  ======================  ======================
Final DEF SHA-256              bff10258f03f81b1...     2ba0fea6844b3ab4...     5b2ed2b04638f5bd...
Sign-off, release bars         SIGNOFF PASS, 29        SIGNOFF PASS, 29        SIGNOFF PASS, 29
                               checks, record 18/18    checks, record 18/18    checks, record 18/18
Setup, hold (ps)               +122.6, +14.7           +65.2, +14.4            +48.7, +12.1
Synthesized cells              48,731                  48,731                  48,919
IR drop VDD, VSS               0.70%, 0.79%            0.80%, 1.16%            0.69%, 0.88%
Workload, idle power (mW)      47.79, 8.49             47.89, 8.62             54.43, 9.71
Coverage, mutants              99.7% lines, 28 of 30   99.7% lines, 28 of 30   99.7% lines, 28 of 30
                               and 20 of 20            and 20 of 20            and 20 of 20
Both equivalence proofs        equal                   equal                   equal (through the
                                                                               release netlist)
Own checks                     clock check fails in    pass                    clock check fails in
                               capture, rest pass                              capture, rest pass
Overflow, last global route    25 tracks               51 tracks               31 tracks
=============================  ======================  ======================  ======================

Excerpt of the release outline's run::

    PASS  equiv        6 of 6 items passed, 379 s
    PASS  slack        60 of 60 items passed, 444 s
    PASS  clocks       27 of 27 items passed, 1024 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1529 s
    PASS  mutants      2 of 2 items passed, 1592 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of the other two::

    SIGNOFF PASS capricorn_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS capricorn_fbc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two surviving mutants are those that the verification plan, section
10, shows to change no output. The pictures are ``img/r33_routed.png``,
``img/r34_compact_routed.png`` and ``img/r35_fast_routed.png``.

5 Hand-off views and integration (R36)
======================================

``make check-handoff`` ran on each level's signed-off layout. Every view
reads back as the sign-off does: the abstract, the model comparisons and
the SDC views, whose worst slack in ps at each mode and corner is given
against the sign-off's in parentheses.

========  ======  ====================  ====================  ====================
Mode      Corner  Release, setup/hold   Compact, setup/hold   Grade, setup/hold
========  ======  ====================  ====================  ====================
func      SS      122.6 / 37.4 (same)   65.2 / 37.0 (same)    48.7 / 36.0 (same)
func      FF      292.6 / 14.7 (same)   279.2 / 14.4 (same)   243.7 / 14.6 (243.6)
shift     SS      365.3 / 41.5 (41.0)   356.9 / 37.0 (same)   366.3 / 36.5 (36.4)
shift     FF      421.4 / 14.7 (same)   414.3 / 14.4 (same)   422.0 / 15.0 (14.6)
capture   SS      138.2 / 37.4 (same)   65.2 / 37.0 (same)    48.7 / 34.7 (same)
capture   FF      400.8 / 14.7 (same)   397.4 / 14.4 (same)   394.9 / 12.9 (12.1)
========  ======  ====================  ====================  ====================

Each run ends ``hand-off check PASSED``; every figure lies within the
check's tolerance of the sign-off's. The grade's hold views read up to
0.8 ps above the sign-off (capture at FF, 12.9 against 12.1 ps).

``.ci/run`` from a clean clone with an empty build folder passed in 807 s
at 7177478 and in 788 s at 0ef153a.

6 What failed or went unchecked
===============================

- Own clock check: ``core_clk`` insertion in capture mode at SS, 366.5 ps
  (release outline) and 354.3 ps (grade) against 350 ps.
- The last global route leaves 25, 51 and 31 tracks of overflow, above
  the aim of release 1.1's 14 and 42. Detailed routing ends clean.
- The metal-only ECO rehearsals were not repeated on the new layouts.
