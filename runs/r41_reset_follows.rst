.. -----------------------------------------------------------------------------
.. r41_reset_follows.rst : runs R41 to R44, release 1.7 of all three levels
.. -----------------------------------------------------------------------------

=====================================================================
R41 to R44 Release 1.7: a datapath reset after a frame's last word
=====================================================================

1 Fault and mend
================

Release 1.6 passed a frame's completion through one register more
(``frame_written``, with its buffer in ``written_buffer``) before the
frame writer's backlog, so that a frame whose last word is written at the
first rising ``fm_clk`` edge after the ``apb_rst_n`` release enters the
backlog after the register file's clear has ended. The two registers
cleared while both the datapath reset and the register file's reset were
asserted. The writer sees a write one cycle late through ``grant_q``, so
a write at the first edge after the release (E1) finishes the frame in
the cycle that ends at the second edge (E2), where
``u_fm_event_reset_sync`` still holds the register file's reset. A
datapath reset (``core_rst_n`` or ``fm_rst_n``) asserted between E1 and
E2 made the joint clear act at E2: the frame was never counted, STATUS
read 0x00000002 and IRQ_STATUS 0, and the next frame went to BASE0, over
the frame just completed there.

The clear now also needs no frame finishing at that edge
(``!rst_n & !event_rst_n & !frame_finished``). It still acts at
power-up, where both resets are held for many cycles and nothing
finishes, and no longer at the edge that carries a completion. What
releases 1.5 and 1.6 mended holds: a frame whose last word is written
before a datapath reset is reported (reset_done sweep), a frame written
at the first edge after the release or later is reported and one
written before it is not, and a short ``apb_rst_n`` pulse reports
nothing (reset_apb_pulse sweep). The RTL proof of the release outline's
synthesis of the mended RTL decides (``EQUIVALENT``).

The same cause was looked for wherever the RTL combines one reset's clear
with another's. The other combinations are the pin ANDs ahead of the
reset synchronizers (``px_rst_n`` with both datapath pins, and the two
datapath pins), which assert a clear when either pin asserts, and the
OCC's clear, which ``test_mode`` holds off. No other register clears on
two resets together, and none holds a clear against an event that
finishes at the same edge. The input framer's ``error_taken`` clears on
the datapath reset alone and hands its event on at the next edge
whatever that reset does, as release 1.6's record found.

2 Test
======

The release sweep of reset_apb_release (inside reset_apb) gains 48
points: the 12 x 2 frame's last word is written at the last ``fm_clk``
edge before the ``apb_rst_n`` release or at the first or second edge
after it, and ``fm_rst_n`` or ``core_rst_n`` (alternating) is asserted
0.13 to 1.88 ns after that edge in steps of 0.25 ns, low for 20 to
100 ns. 300 ns after the datapath reset ends STATUS and IRQ_STATUS are
read, the settings are written again and the next frame must go to the
buffer that LAST_BUFFER does not name, with FRAME_COUNT counting both
frames. The verdicts of the four-state simulator follow.

====================  ==============================================  =================
Point                 Release 1.6 RTL (commit ed74ba0)                Mended RTL
====================  ==============================================  =================
edge 0, every delay   not counted, next frame in BASE0 (as required)  the same
edge 1, reset 0.13    FAIL at 8 points (both pins): STATUS            STATUS 00010000,
to 0.88 ns after it   00000002, IRQ_STATUS 0, next frame over BASE0   IRQ_STATUS 1, next
                                                                      frame in BASE1
edge 1, reset 1.13    counted, next frame in BASE1                    the same
to 1.88 ns after it
edge 2, every delay   counted, next frame in BASE1                    the same
====================  ==============================================  =================

The earlier points of the sweep (edges -2 to 4 without a datapath reset,
the stray beats) pass on both. All twelve runs and the X check pass in
the four-state simulator on the mended RTL, and the sign-off's bench runs
(Verilator) pass at all three levels (section 3). Release 1.6's RTL was
not run in Verilator.

3 Layouts and sign-off (R41 to R43)
===================================

All three levels were synthesized again from the mended RTL and laid out
at commit 33bc0f3 with the scripts of release 1.6; no layout script
changed. Each level had a ``--record`` run of the figure checks (size,
placement, routing, bench, power, slack, constrained, exceptions), then
``make signoff SIGNOFF_FLAGS=--release`` (``OUTLINE=compact``,
``OUTLINE=fast``): both equivalence proofs, the whole sign-off with the
release bars and the own checks, one level at a time.

=============================  ======================  ======================  ======================
Result                         Release outline (R41)   Compact outline (R42)   Speed grade (R43)
=============================  ======================  ======================  ======================
Final DEF SHA-256              8b2f61c3033ea385...     31a3213674450b26...     83912ef5ca1d9539...
Sign-off, release bars         SIGNOFF PASS, 29        SIGNOFF PASS, 29        SIGNOFF PASS, 29
                               checks, record 18/18    checks, record 18/18    checks, record 18/18
Setup, hold (ps)               +117.6, +14.5           +76.2, +14.5            +59.0, +14.4
Synthesized cells              48,721                  48,721                  50,384
``core_clk`` insertion, SS,    301.2, 268.6            307.4, 274.9            310.9, 279.0
capture and func (ps)
``core_clk`` skew, SS (ps)     45.4                    40.6                    47.6
IR drop VDD, VSS               0.63%, 0.66%            0.78%, 0.75%            0.81%, 0.83%
Workload, idle power (mW)      47.89, 8.56             48.21, 8.78             54.35, 9.56
Coverage, mutants              99.7% lines, 28 of 30   99.7% lines, 28 of 30   99.7% lines, 28 of 30
                               and 20 of 20            and 20 of 20            and 20 of 20
Both equivalence proofs        equal                   equal                   equal (through the
                                                                               release netlist)
Own checks                     pass                    pass                    pass
Overflow, global route         19 tracks (aim 14,      35 tracks (aim 42)      41 tracks (aim 14,
                               missed)                                         missed)
=============================  ======================  ======================  ======================

The own clock check (``make check-clocks``) ran on each layout before its
sign-off; every figure passes in both modes at both corners. Excerpt of
the release outline's run::

    PASS  equiv        6 of 6 items passed, 759 s
    PASS  slack        60 of 60 items passed, 838 s
    PASS  clocks       27 of 27 items passed, 1566 s
    PASS  ir           2 of 2 items passed, 1715 s
    PASS  drc          3 of 3 items passed, 2186 s
    PASS  mutants      2 of 2 items passed, 2256 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of the other two::

    SIGNOFF PASS capricorn_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS capricorn_fbc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks end ``check_shift_exception netlist: all passed`` and
``xcheck-netlist pass`` at each level, with SLVT shares of 5.2%, 5.2% and
5.3% of the placed cells. The two surviving mutants are those that
the verification plan, section 10, shows to change no output. The
pictures are ``img/r41_routed.png``, ``img/r42_compact_routed.png`` and
``img/r43_fast_routed.png``. The compact outline's worst setup path is
still the half-cycle path inside the ``fm_clk`` OCC, from
``test_enable`` to the first stage of ``u_func_stop_sync``, now at
+76.2 ps against +16.3 ps in release 1.6.

The global route's overflow (the count at the end of the route stage's
full global route, before repair) is 19 tracks in the release outline,
above the aim of 14 that release 1.6 met, and 41 in the grade (37 in
release 1.6). The router ends with each overflowed gcell edge one track
over its derated capacity, with free tracks left. In the release outline
the edges lie in the top rows of the logic band under the renderer's
memories (x 30 to 100 um, y 54 to 77 um), where run R19 found the same
overflow and read 12 to 19 tracks over four placer seeds with these
settings. One change was tried on the release outline at global route:
the compact outline's placement target of 0.55 in place of 0.62, since
the band's bottom rows stand emptier than its top. It gave 59 tracks,
and the route stage's setup after repair fell from +99.6 to +12.7 ps, so
it was not taken. In the grade 23 of the 41 edges lie along the west
edge of the first rate-buffer column (x 191 to 193 um, y 46 to 60 um),
where the column leaves gcells with 6 tracks. Detailed routing ends with
no violation at every level.

4 Hand-off views (R44)
======================

``make check-handoff`` ran on each level's signed-off layout. Every view
reads back as the sign-off does: the abstract, the model comparisons and
the SDC views, whose worst slack in ps at each mode and corner is given
against the sign-off's in parentheses where it differs.

========  ======  ====================  ====================  ====================
Mode      Corner  Release, setup/hold   Compact, setup/hold   Grade, setup/hold
========  ======  ====================  ====================  ====================
func      SS      117.6 / 36.7 (same)   76.2 / 36.1 (same)    59.0 / 35.8 (same)
func      FF      299.8 / 14.5 (same)   238.8 / 14.5 (same)   249.3 / 14.4 (same)
shift     SS      367.0 / 36.7 (same)   325.7 / 36.1 (same)   365.9 / 35.8 (same)
shift     FF      422.2 / 14.5 (same)   421.7 / 14.5 (same)   421.7 / 14.4 (same)
capture   SS      117.6 / 36.7 (same)   113.7 / 36.1 (same)   60.3 / 35.8 (same)
capture   FF      401.5 / 14.5 (same)   383.5 / 14.5 (same)   367.6 / 14.4 (same)
========  ======  ====================  ====================  ====================

Each run ends ``hand-off check PASSED``, and every SDC view reads the
sign-off's slack to 0.1 ps.

The grade's first check failed: its shift SDC read back at SS gave hold
39.5 ps against the sign-off's 35.8 ps, beyond the check's 3 ps. The
sign-off's worst shift hold there is a scan hop into a gated register
(``g_engine[2].u_slice_engine.u_coder.u_predictor1.recon[8]``), and
OpenROAD's timer, which passes no clock edge through a clock gate whose
test enable is held at 1, found no path through it with ``scan_en`` held
on its port. The check now reads the shift view back with ``scan_en``
held on the pins that it feeds except the gates' test enables (commit
e70276c), and all three levels were checked again with it; the table
gives that second run. The written views did not change.

``.ci/run`` from a clean clone with an empty build folder passed in 708 s
at 2b208b4.

5 What failed or went unchecked
===============================

- The release outline's global route overflow rose from 14 to 19 tracks,
  above the aim of 14 that release 1.6 met; the grade's 41 tracks miss
  the same aim (section 3). Detailed routing ends clean at every level.
- The grade's direct RTL proof was not run again; its proof goes through
  the release netlist, as in releases 1.5 and 1.6.
- The metal-only ECO rehearsals were not repeated on the new layouts.
- The hand-off check failed once on the grade's shift view, because of
  the read-back's timer, not the view (section 4).
- The new sweep points were run on release 1.6's RTL in the four-state
  simulator only, not in Verilator.
