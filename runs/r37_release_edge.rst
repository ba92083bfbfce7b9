.. -----------------------------------------------------------------------------
.. r37_release_edge.rst : runs R37 to R40, release 1.6 of all three levels
.. -----------------------------------------------------------------------------

==========================================================================
R37 to R40 Release 1.6: frames at the APB reset release, capture insertion
==========================================================================

1 Fault and mend
================

Release 1.5 put the frame writer's completed-frame backlog, its spacing
counter and the buffer of the last completed frame on the register
file's reset, which ``u_fm_event_reset_sync`` releases at the second
rising ``fm_clk`` edge after ``apb_rst_n`` rises. The writer sees a write
one cycle late through ``grant_q``, so a frame whose last word was written
at the first edge after the release finished in the cycle that ends at
the second edge, where the clear still acted: the frame was never
counted (STATUS 0x00000002, IRQ_STATUS 0). A frame written at the second
edge or later was counted, as the interface specification, section 5,
requires for every edge after the release.

The frame's completion and the buffer of its last word now pass one
register more (``frame_written``, ``written_buffer``) before they enter
the backlog, the buffer queue and the last-buffer flop. A write at edge k
enters at edge k + 2: a write at the first edge after the release enters
after the clear has ended, and one at the last edge before the release
meets it. The two registers clear only while both the datapath reset and
the register file's reset are asserted, as at power-up, since either
reset alone would drop a frame on one side of them. Without any reset
the RTL proof of the release outline's synthesis ended ``INCONCLUSIVE``
(budget exhausted at 300 s, 27,334 of 52,541 goals of the first ladder
step proved); with the joint clear it proves again. What release 1.5
mended still holds: the reset_done sweep (a frame just before a datapath reset is reported) and
the reset_apb_pulse sweep (a short ``apb_rst_n`` pulse reports nothing)
pass on the mended RTL.

The same cause was looked for in the other event sources. The input
framer registers an error at the edge that finds it and carries it to
its toggle at the next; an error registered at the second ``core_clk``
edge after the release or later reaches its toggle after the clear, which
meets the specification's "three or more ``core_clk`` cycles after the
release". The register file's event synchronizers carry level toggles
and are cleared with their sources, so a toggle that changes while they
are held is seen after the release.

2 Test
======

reset_apb_release, run inside reset_apb, holds a 12 x 2 frame's last word
at the port with ``fm_grant`` low while ``apb_rst_n`` is low for 50 to
146 ns, releases the pin halfway between two ``fm_clk`` edges and grants
the word at one of the three edges before or the four edges after the
release. The aim is an edge at which the store grants, and the
scoreboard is sampled at the aimed edge itself. STATUS and IRQ_STATUS
are read 300 ns later. A second part accepts a beat without ``px_sof`` at
one of the three ``px_clk`` edges before or the five after a release and
requires SOF_MISSING where it is accepted three or more ``core_clk``
cycles after the release.

=====================  ==========================================  ================
Point                  Release 1.5 RTL (commit 72636f5)            Mended RTL
=====================  ==========================================  ================
edges -2, -1, 0        not counted (as required)                   not counted
edge 1                 FAIL: STATUS 00000002, IRQ_STATUS 00000000  STATUS 00010000,
                                                                   IRQ_STATUS 1
edges 2 to 4           counted                                     counted
stray beat, edges      SOF_MISSING set from edge 0 on              the same
-2 to 5
=====================  ==========================================  ================

These verdicts are the four-state simulator's. Release 1.5's RTL was not
run in Verilator; the mended RTL passes there too, in the sign-off's
bench runs of reset_apb at all three levels. The aim check was seen to fail on a bench that released the
grant without regard to the store's grant phase: four of seven points
reported that the word was not written at the aimed edge.

3 Clock trees
=============

The own clock check of release 1.5 read ``core_clk`` insertion at SS in
capture mode of 366.5 ps (release outline) and 354.3 ps (grade) against
350 ps. The latest path of the release outline ran from the port at
x = 125 um through its root buffer at x = 210 um, the OCC's pulse gate
(ICGx1, RVT), scan multiplexer and mode switch, and back through the
tree's root buffer to its first branch at (122.6, 43.5) um: 17.4 ps of
wire after the mode switch alone. The placer had put the ``core_clk`` OCC
beside the ``fm_clk`` OCC, with which it shares its test nets, 85 um from
its own port. Behind the tree, the latest registers sit behind a register
clock gate (ICGx2, RVT).

Two changes, both to the layout scripts:

- After the timing-driven global placement each OCC's cells move
  together until their centre stands above their clock port, 5 um into
  the core (``occ_port_cells``, ``occ_port_rise``, ``flow/place.tcl``).
  A first version moved them in x alone; in the compact outline the
  placer had put the ``core_clk`` OCC at y = 123 um among the macros, so
  the port's wire to the root buffer stayed 123 um long and capture
  insertion read 354.6 ps at SS. With the move in y as well, the OCCs
  moved by (-37.7, +3.7) um (``core_clk``) and (+35.8, +3.9) um
  (``fm_clk``) in the release outline, (-29.1, -115.6) and (+64.2, -116.6)
  um in the compact outline and (-39.9, +3.7) and (+17.4, +3.0) um in the
  grade.
- Ahead of the tree builder the 281 register clock gates take ICGx2 in
  SLVT and the two OCC pulse gates ICGx1 in SLVT (``fast_clock_gates``,
  ``flow/cts.tcl``). The memory port gates keep theirs.

The grade's tree step then stopped in the scan re-stitch: the tree
builder had given a clone of the ``px_clk`` multiplexer its clock from
another leaf of the port's own tree, so the clone's inputs no longer
matched the root's. A root's clones are now recognised by their input
nets traced up through buffers.

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Own clock check, SS (ps)               Release     Release     Compact     Compact     Grade       Grade
                                       1.5 (R33)   1.6 (R37)   1.5 (R34)   1.6 (R38)   1.5 (R35)   1.6 (R39)
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
core_clk insertion, func               322.5       273.4       282.5       284.5       312.1       267.0
core_clk insertion, capture            366.5       307.2       325.7       317.5       354.3       300.1
core_clk skew                          58.0        49.2        41.0        42.8        49.6        46.5
fm_clk insertion, capture              232.9       218.3       295.5       251.4       239.8       216.1
fm_clk skew                            19.8        24.7        32.7        30.6        18.2        26.8
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

Every figure of the check passes at every level, in both modes and at
both corners.

The last global route leaves 14 tracks of overflow in the release outline
(aim 14), 33 in the compact outline (aim 42) and 37 in the grade (aim 14,
missed).

4 Layouts and sign-off (R37 to R39)
===================================

All three levels were synthesized again from the mended RTL and laid out
at commit 185316b. Each level had a ``--record`` run of the figure checks
(size, placement, routing, bench, power, slack, constrained, exceptions),
then ``make signoff SIGNOFF_FLAGS=--release``: both equivalence proofs,
the whole sign-off with the release bars and the own checks, one level at
a time. For the grade the same three steps ran as separate commands
(``make equiv equiv-final``, ``signoff run ... --release``, ``make
own-checks``).

=============================  ======================  ======================  ======================
Result                         Release outline (R37)   Compact outline (R38)   Speed grade (R39)
=============================  ======================  ======================  ======================
Final DEF SHA-256              30bac8ba1056547d...     05791acb637cff48...     ecff6c049f1228f6...
Sign-off, release bars         SIGNOFF PASS, 29        SIGNOFF PASS, 29        SIGNOFF PASS, 29
                               checks, record 18/18    checks, record 18/18    checks, record 18/18
Setup, hold (ps)               +120.3, +12.9           +16.3, +14.4            +68.2, +12.3
Synthesized cells              48,629                  48,629                  50,351
IR drop VDD, VSS               0.85%, 0.99%            0.87%, 0.78%            0.89%, 0.87%
Workload, idle power (mW)      48.09, 8.77             48.34, 8.92             54.40, 9.59
Coverage, mutants              99.7% lines, 28 of 30   99.7% lines, 28 of 30   99.7% lines, 28 of 30
                               and 20 of 20            and 20 of 20            and 20 of 20
Both equivalence proofs        equal                   equal                   equal (through the
                                                                               release netlist)
Own checks                     pass                    pass                    pass
Overflow, last global route    14 tracks               33 tracks               37 tracks
=============================  ======================  ======================  ======================

Excerpt of the release outline's run::

    PASS  equiv        6 of 6 items passed, 664 s
    PASS  slack        60 of 60 items passed, 918 s
    PASS  ir           2 of 2 items passed, 997 s
    PASS  clocks       27 of 27 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 2168 s
    PASS  mutants      2 of 2 items passed, 2246 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of the other two::

    SIGNOFF PASS capricorn_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS capricorn_fbc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks end ``check_shift_exception netlist: all passed`` and
``xcheck-netlist pass`` at each level, with SLVT shares of 4.7%, 6.5%
and 6.4% of the placed cells. The two surviving mutants are those that
the verification plan, section 10, shows to change no output. The
pictures are ``img/r37_routed.png``, ``img/r38_compact_routed.png`` and
``img/r39_fast_routed.png``. The compact outline's setup margin fell from +65.2 ps (R34) to +16.3 ps:
its worst path, func mode at SS, runs inside the ``fm_clk`` OCC from
``test_enable`` (a falling-edge flop) to the first stage of
``u_func_stop_sync``, half a cycle, after the OCC moved 117 um down to
its port.

5 Hand-off views (R40)
======================

``make check-handoff`` ran on each level's signed-off layout. Every view
reads back as the sign-off does: the abstract, the model comparisons and
the SDC views, whose worst slack in ps at each mode and corner is given
against the sign-off's in parentheses where it differs.

========  ======  ====================  ====================  ====================
Mode      Corner  Release, setup/hold   Compact, setup/hold   Grade, setup/hold
========  ======  ====================  ====================  ====================
func      SS      120.3 / 37.8 (same)   16.3 / 37.9 (same)    68.2 / 35.6 (same)
func      FF      299.2 / 14.3 (12.9)   199.6 / 14.4 (same)   253.4 / 14.6 (same)
shift     SS      365.7 / 37.8 (same)   365.5 / 37.9 (same)   360.8 / 36.0 (35.6)
shift     FF      421.6 / 14.6 (14.3)   421.4 / 15.0 (14.4)   419.5 / 15.0 (14.6)
capture   SS      120.3 / 37.8 (same)   114.5 / 37.9 (same)   68.7 / 35.6 (same)
capture   FF      399.2 / 14.3 (same)   320.9 / 14.4 (same)   403.1 / 13.1 (12.3)
========  ======  ====================  ====================  ====================

Each run ends ``hand-off check PASSED``; every figure lies within the
check's tolerance of the sign-off's. The views read hold up to 1.4 ps
above the sign-off (the release outline's func at FF, 14.3 against
12.9 ps).

``.ci/run`` from a clean clone with an empty build folder passed in 759 s
at 185316b and in 735 s at 9258bd8.

6 What failed or went unchecked
===============================

- Release 1.6's first RTL (``frame_written`` and ``written_buffer``
  without reset, commit aeeb568) left the RTL proof of the release
  outline's synthesis undecided; it was mended before any layout was
  signed off (section 1).
- The first layouts of this release moved the OCCs in x alone, and the
  compact outline's capture insertion read 354.6 ps (section 3); they
  were not signed off.
- The speed grade's last global route leaves 37 tracks of overflow,
  above the release outline's aim of 14. Detailed routing ends clean.
- The grade's direct RTL proof was not run again; its proof goes through
  the release netlist, as in release 1.5.
- The metal-only ECO rehearsals were not repeated on the new layouts.
- The message of commit 0876dcf says that the sweep fails on release
  1.5's RTL in Verilator as well; it was run on that RTL in the
  four-state simulator only (section 2).
- The compact outline's setup margin is +16.3 ps, on a half-cycle path
  inside the ``fm_clk`` OCC that the move to the port lengthened
  (section 4).
