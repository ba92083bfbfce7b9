.. -----------------------------------------------------------------------------
.. clocking.rst : OCC, clock muxes, reset synchronizers and tester protocol
.. -----------------------------------------------------------------------------

================================================
Capricorn-FBC clocking and test specification
================================================

1 Clock structure
=================

``core_clk`` and ``fm_clk`` come from two PLLs and each passes an on-chip
clock controller (OCC, ``fbc_occ``) at the root of its tree. ``px_clk`` and
``apb_clk`` each pass a clock mux (``fbc_clock_mux``). In functional mode
the units pass their port clocks, and in shift they pass ``scan_clk``. In
capture the OCCs pass one or two pulses of their PLL clock while the clock
muxes pass ``scan_clk``.

The clocking units are given in the following table with their instances
in ``capricorn_fbc``.

===================  ===================  ==============  ======================  ===============================
Instance             Module               Output clock    Functional source       Test source
===================  ===================  ==============  ======================  ===============================
``u_core_occ``       ``fbc_occ``          core_clk tree   ``core_clk`` pin        ``scan_clk`` or PLL A pulses
``u_fm_occ``         ``fbc_occ``          fm_clk tree     ``fm_clk`` pin          ``scan_clk`` or PLL B pulses
``u_px_clock_mux``   ``fbc_clock_mux``    px_clk tree     ``px_clk`` pin          ``scan_clk``
``u_apb_clock_mux``  ``fbc_clock_mux``    apb_clk tree    ``apb_clk`` pin         ``scan_clk``
===================  ===================  ==============  ======================  ===============================

The ports of ``fbc_occ`` are given in the following table.

==============  =========  ============================================================
Port            Direction  Function
==============  =========  ============================================================
``pll_clk``     in         PLL clock (``core_clk`` or ``fm_clk`` pin)
``scan_clk``    in         tester clock
``test_mode``   in         static, 1 in shift and capture
``scan_en``     in         1 in shift, 0 in capture
``two_pulses``  in         ``occ_two_pulses`` pin, 1 for two PLL pulses a capture
``rst_n``       in         pin reset of the domain, active low, asynchronous
``clk_out``     out        root of the domain's clock tree
==============  =========  ============================================================

2 On-chip clock controller
==========================

2.1 Clock path
--------------

The PLL clock first passes a clock gate that is opened for one or two PLL
edges at each capture. A mux selected by ``scan_en`` then passes
``scan_clk`` in shift or the gated PLL clock in capture. A glitch-free
switch selected by ``test_mode`` finally chooses between the PLL clock and
this test clock. Each cell on the clock path is a kit cell instance with a
fixed name, as given in the following table, so that the constraints can
name its pins.

=========================  ========================  ===================================================
Instance in ``fbc_occ``    Cell                      Function
=========================  ========================  ===================================================
``u_pulse_gate.u_icg``     ICGx1_ASAP7_75t_R         capture pulse gate, ``SE`` tied low
``u_scan_select_inv``      INVx1_ASAP7_75t_R         inverts ``scan_en`` for the scan mux
``u_scan_mux``             AO22x1_ASAP7_75t_R        ``scan_clk`` (A1, A2 = ``scan_en``) or gated PLL
                                                     clock (B1, B2 = inverted ``scan_en``)
``u_mode_switch``          AO22x2_ASAP7_75t_R        PLL clock (A1, A2 = ``func_enable``) or test clock
                                                     (B1, B2 = ``test_enable``)
=========================  ========================  ===================================================

In functional mode the PLL clock reaches ``clk_out`` through
``u_mode_switch`` alone. The scan mux is a plain AO22 and is not
glitch-free by itself. It is safe because ``scan_en`` changes only while
both of its inputs are low, since the pulse gate is closed and the tester
holds ``scan_clk`` low around each ``scan_en`` edge (section 6).

2.2 Capture pulses
------------------

``scan_en`` is synchronized to the PLL clock by two flops, and a third flop
detects its falling edge. On the next rising PLL edge the pulse counter is
loaded with one or two pulses as ``two_pulses`` gives, and the gate then
passes that many rising PLL edges. The gate stays closed through shift and
until the next fall of ``scan_en``.

If the first rising PLL edge after ``scan_en`` falls at the OCC is p1, the
first pulse is edge p4 and the second is p5. With one more edge for a
synchronizer that resolves late, the pulses therefore lie between 3 and 6.5
PLL periods after the ``scan_en`` edge, which is 3.5 to 7.7 ns for
``core_clk`` and 3.0 to 6.5 ns for ``fm_clk``. Each pulse has the full high
and low phase of the PLL clock because the gate's latch changes only while
the PLL clock is low.

``two_pulses`` is sampled without a synchronizer when the counter loads,
so it must be stable from one tester cycle before ``scan_en`` falls until
``scan_en`` rises again.

2.3 Mode switch
---------------

The switch is a handshake between a PLL side and a test side. Each side
has a two-flop synchronizer (``fbc_sync``) on its own clock, followed by a
flop on the falling edge of that clock that drives the enable pin of
``u_mode_switch``. An enable therefore changes only while its clock is low,
and one side opens only after the other has closed.

When ``test_mode`` rises, ``func_enable`` falls within four PLL periods.
The test side then opens on the falling edge of the second ``scan_clk``
pulse, so the first two pulses after the PLL side has closed do not reach
the domain. When ``test_mode`` falls, ``test_enable`` falls on the second
``scan_clk`` pulse, so the first two pulses still reach the domain, and
``func_enable`` rises within four PLL periods after that.

A pin reset with ``test_mode`` low clears the test side at once and the
synchronizer of the PLL side. ``func_enable`` has no clear and rises on the
next falling PLL edge, so the PLL clock reaches the domain within one PLL
period of the reset pin asserting and the reset synchronizers of the domain
see clock edges. The PLL branch never opens in the middle of a high phase.

2.4 Control flops
-----------------

Each OCC has eleven control flops, which are given in the following table.
All except ``func_enable`` are cleared asynchronously by ``rst_n``, because
the reset synchronizer of the domain needs the clock that these flops
pass. ``test_mode`` holds this clear inactive.

===============================================  ===================  ======================
Flops                                            Clock                After a pin reset
===============================================  ===================  ======================
``u_pulse_counter.u_scan_enable_sync`` (2)       PLL, rising          0
``u_pulse_counter.scan_enable_delayed``          PLL, rising          0
``u_pulse_counter.pulses_left[1:0]``             PLL, rising          0 (gate closed)
``u_func_stop_sync`` (2)                         PLL, rising          0
``func_enable``                                  PLL, falling         1 from the next edge
``u_test_start_sync`` (2)                        test clock, rising   0
``test_enable``                                  test clock, falling  0
===============================================  ===================  ======================

The OCC control flops are kept off the scan chains. Scanning them would let
shift data switch the clock that shifts the chains, and all but one need an
asynchronous clear that ASAP7's scan flop does not have.

2.5 Insertion delay
-------------------

The delay of the OCC counts inside the 350 ps insertion limit of
``core_clk`` and ``fm_clk`` in func and capture. The estimates in the
following table are taken from the kit's SS Liberty (0.63 V, 100 C) for a
4 fF load on ``clk_out`` and a 30 ps input slew, before placement.

=======  ===========================================  =========
Mode     Cells from the pin to ``clk_out``            Delay
=======  ===========================================  =========
func     ``u_mode_switch``                            55 ps
capture  ``u_pulse_gate.u_icg``, ``u_scan_mux``,      109 ps
         ``u_mode_switch``
shift    ``u_scan_mux``, ``u_mode_switch``            105 ps
=======  ===========================================  =========

The same tree serves func and capture, so capture sets the budget. The
wire from the pin to the OCC and the tree below it together have about
240 ps (350 - 109) for both clocks.

2.6 Clock trees
---------------

Each tree is built from its root behind the OCC or the clock mux, with
SLVT buffers, clock wires estimated on M5, and a bound of 60 ps on skew
that leaves 20 ps of the 80 ps limit to routing. Each memory clock pin is
driven by the clock gate of its port (specification, section 10.3). The
memory gates leave the root nets while the trees are built, because the
tree builder would clock the memories from an early tree of their own.
Each gate then stands at its pin and drives it through a BUFx12f, since an
ICGx1 on a 25 fF pin gives about 170 ps of delay and 200 ps of slew at SS.
The gate takes its clock through a branch buffer of its own, which stands
at a tap on the tree net, on the way from the nearest leaf buffer of its
root up to the net ahead of the root buffer. A gate with its pin buffer
takes about 75 ps and tree levels lie 15 to 40 ps apart, so the buffer is
chosen with the tap from SLVT, LVT and RVT sizes, which together span a
whole level. The tap and buffer whose arrival comes nearest to 15 ps
ahead of the leaf's flops are taken, and the choice is repeated over all
gates until none is more than 5 ps off, because each gate that leaves a
net moves the flops' arrival. A memory pin behind its flops would need
hold cells on all of its inputs, because the memory views ask for about
50 ps of hold at every corner. The memory pins stand within about 12 ps
of their aim on the routed trees (run R20). The constraints are read again after the trees, so that port
budgets count from the mean arrival at the port registers. The figures of
the routed trees are given in the run records.

2.7 Register clock gates
------------------------

The register clock gates of synthesis (ICGx2, 8 to 32 bits each) stay
sinks of the one tree of their clock, and the tree builder balances the
branches behind them against the other sinks, so the gated flops arrive
with the others. A gate drives its flops through one buffer of the tree.
The gate and that buffer add about 55 ps to the insertion delay at SS,
which stays inside the 350 ps limit through the OCC in func and capture.
A gate's enable must meet the gate's setup at its clock pin, which is
earlier than the flops' by the gate and its buffer.

Each gate's test enable (SE) is driven by ``scan_en`` through the scan
enable tree. In shift ``scan_en`` is 1, so every gate is open and every
flop shifts. In capture ``scan_en`` is 0, so the gates follow their
enables under the OCC's two pulses and the enables are tested like any
other logic. The memory gates and the OCC pulse gates have their test
enables tied low.

3 Clock muxes
=============

``fbc_clock_mux`` passes ``func_clk`` when ``test_mode`` is 0 and
``test_clk`` (``scan_clk``) when it is 1. It is a plain AO22
(``u_mux``, AO22x2_ASAP7_75t_R) with ``u_select_inv`` (INVx1_ASAP7_75t_R)
on its select, so the port clock passes one cell in functional mode.
Because ``test_mode`` is static and the mux has no reset, it is not a
glitch-free switch. A short pulse can reach ``px_clk`` and ``apb_clk``
flops when ``test_mode`` changes. This is harmless because shift loads
every flop after test entry and a functional reset follows test exit.

4 Reset synchronizers
=====================

``fbc_reset_sync`` asserts ``rst_out_n`` as soon as ``rst_in_n`` falls, with
no clock, and releases it on the second rising edge of ``clk`` after
``rst_in_n`` rises. It holds ``rst_out_n`` high while ``test_mode`` is 1, so
scan controls the flops behind it, and ``test_mode`` also holds the clear
of its two flops inactive. The synchronizer flops are an ``fbc_sync`` with
its input tied high and are kept off the scan chains, because they are
cleared asynchronously and their output is bypassed in test.

``fbc_sync`` is the only two-flop synchronizer of the design. Both flops of
each bit are cleared asynchronously by its ``rst_n``, which is tied high
where no clear is wanted. ``fbc_clock_gate`` is the only module that names
the kit's integrated clock gate.

5 Modes
=======

The pin values of each mode are given in the following table.

=========  =============  ===========  =========================================
Mode       ``test_mode``  ``scan_en``  Clock at the flops
=========  =============  ===========  =========================================
func       0              0            port clocks
shift      1              1            ``scan_clk`` in every domain
capture    1              0            PLL pulses in core and fm, ``scan_clk``
                                       in px and apb
=========  =============  ===========  =========================================

Paths between domains are not captured, because each OCC pulses only its
own domain while ``px_clk`` and ``apb_clk`` flops take a ``scan_clk`` pulse.

6 Tester protocol
=================

6.1 Tester cycle
----------------

The tester runs a 10 ns cycle. The events within a cycle are given in the
following table.

==========================================================  ==================
Event                                                       Time in the cycle
==========================================================  ==================
``scan_clk`` rises (pulse cycles only)                      0 ns
``scan_in``, ``occ_two_pulses``, functional inputs change   0 to 4.0 ns
``scan_clk`` falls                                          5.0 ns
``scan_en`` and ``test_mode`` change (idle cycles only)     7.5 ns
==========================================================  ==================

A pulse cycle carries one ``scan_clk`` pulse and an idle cycle carries none.
``scan_en`` and ``test_mode`` change only in an idle cycle that is followed
by another idle cycle. ``scan_clk`` is therefore low for at least 12.5 ns
on each side of such an edge.

6.2 Entry
---------

The PLLs must run and be locked before test entry. ``test_mode`` and
``scan_en`` rise together in an idle cycle, one more idle cycle follows,
and then at least four pulse cycles (the preamble) are given before the
first shift cycle of the first pattern. The first two preamble pulses do
not reach ``core_clk`` and ``fm_clk`` (section 2.3), and the other two
leave a margin of two pulses for late synchronizers. The pin resets have
no effect while ``test_mode`` is 1.

Up to four PLL periods of edges can reach the core and frame-memory flops
after ``test_mode`` rises, so with ``scan_en`` high they shift the chains.
This is harmless before a shift, which loads every flop. A session of
captures alone, which keeps the functional state, must enter with
``scan_en`` low, raise it one idle cycle later once both OCCs have left
their PLLs, and never pulse ``scan_clk`` while ``scan_en`` is high. Its
first capture pulses take the place of the preamble.

6.3 Shift and capture
---------------------

Shift cycles are pulse cycles with ``scan_en`` high, and all domains take
each pulse. Each capture takes five cycles between the last shift cycle of
one pattern and the first shift cycle of the next, as given in the
following table.

=====  ===========  ============  ===========================================
Cycle  ``scan_en``  ``scan_clk``  Event
=====  ===========  ============  ===========================================
1      falls        idle          PLL pulses begin no earlier than 3.0 ns
                                  after the edge
2      0            idle          PLL pulses end no later than 7.7 ns
                                  after the edge
3      0            pulse         ``px_clk`` and ``apb_clk`` flops capture
4      rises        idle          scan muxes return to ``scan_clk``
5      1            idle          next shift cycle follows
=====  ===========  ============  ===========================================

``scan_en`` is low for 30 ns, which covers the PLL pulses of both OCCs
with a margin of 22 ns.

6.4 Exit
--------

``test_mode`` falls in an idle cycle with ``scan_en`` high and the pin
resets high, and at least four pulse cycles follow. The first two still
reach ``core_clk`` and ``fm_clk`` (section 2.3), after which both OCCs
return to their PLLs within four PLL periods. ``scan_en`` is then set low
and each domain is reset through its pin.

The tester can also hold the pin resets low before ``test_mode`` falls. The
OCCs then return to their PLLs on the next falling PLL edge without a short
pulse, provided that ``scan_clk`` is low, which an idle cycle gives.

6.5 Timing rules
----------------

The rules that the tester must follow are collected in the following table.

=====================================================  ============  ==========================================
Rule                                                   Value         Reason
=====================================================  ============  ==========================================
``scan_clk`` low around ``scan_en`` and ``test_mode``  12.5 ns min   scan mux and mode switch change only
                                                                     while their inputs are low
``scan_en`` low in a capture                           30 ns min     covers PLL pulses up to 6.5 PLL periods
``scan_clk`` capture pulse after ``scan_en`` falls     12.5 ns min   keeps it apart from the PLL pulses
Preamble after ``test_mode`` rises                     4 pulses min  two are taken by the mode switch
Pulses after ``test_mode`` falls                       4 pulses min  two reach the domain before the switch
                                                                     returns
``occ_two_pulses`` stable before ``scan_en`` falls     10 ns min     sampled without a synchronizer
PLLs running                                           whole test    capture pulses and the mode switch need
                                                                     them
=====================================================  ============  ==========================================

7 Constraints
=============

Case analysis on the clock path is given in the following table. Pins are
named in ``u_core_occ``, and ``u_fm_occ`` has the same pins. The enables of
``u_mode_switch`` come from flops, so their values are set on the pins
because they cannot be derived from ``test_mode``.

=======  ===================================  =====  ===================================================
Mode     Pin                                  Value  Reason
=======  ===================================  =====  ===================================================
func     ``test_mode`` port                   0      port clocks through both clock muxes
func     ``scan_en`` port                     0      pulse path through both OCC scan muxes
func     ``u_core_occ.u_mode_switch/A2``      1      PLL branch open after reset
func     ``u_core_occ.u_mode_switch/B2``      0      test branch closed
shift    ``test_mode`` port                   1      ``scan_clk`` through both clock muxes
shift    ``scan_en`` port                     1      ``scan_clk`` through ``u_scan_mux`` (B2 = 0)
shift    ``u_core_occ.u_mode_switch/A2``      0      PLL branch closed
shift    ``u_core_occ.u_mode_switch/B2``      1      test branch open
capture  ``test_mode`` port                   1      ``scan_clk`` through both clock muxes
capture  ``scan_en`` port                     0      gated PLL clock through ``u_scan_mux`` (A2 = 0)
capture  ``u_core_occ.u_mode_switch/A2``      0      PLL branch closed
capture  ``u_core_occ.u_mode_switch/B2``      1      test branch open
=======  ===================================  =====  ===================================================

The timing exceptions of the three modes are given in the following
table. Every exception carries its reason in the SDC as well.

=========  ================================================  =====================  ===================================================
Mode       Paths                                             Exception              Reason
=========  ================================================  =====================  ===================================================
all        from the reset pins and ``occ_two_pulses``        max delay of the       asynchronous or static inputs, released by
                                                             fastest period, no     synchronizers or sampled while static
                                                             hold
func       between the asynchronous clock domains            max delay of the       Gray pointers, toggles and handshakes through
                                                             faster period, no      synchronizers
                                                             hold
func       scan lockup latches between trees                 max delay, no hold     scan data alone, deselected by ``scan_en`` = 0
shift      ``core_clk`` and ``fm_clk`` to ``scan_clk``       max delay, no hold     OCC control handshake into the test side's
                                                                                    synchronizer
shift      D pins of the scan flops (SDFH, SDFL)             no hold                ``scan_en`` is held at 1, so every scan flop
                                                                                    stores SI and D captures nothing
capture    between ``scan_clk``, ``core_clk``, ``fm_clk``    max delay, no hold     paths between domains are not captured
=========  ================================================  =====================  ===================================================

The shift exception on the scan flops' D pins is proved in two parts by
``make check-shift-exception``: from the kit's Liberty, every SDFH and
SDFL cell stores SI and not D while SE is 1, for every input value; and in
the routed netlist every scan flop's SE pin reaches ``scan_en`` through
buffers and inverter pairs alone, while the shift SDC holds ``scan_en`` at
1. The flops with an asynchronous clear take scan data through an AO22 on
D, so their D pins and the lockup latches keep their hold checks.

The flow's test-mode repairs read a copy of the shift SDC that holds
``scan_en`` on the pins that it feeds except the register gates' test
enables, and stop on any register that no clock reaches. OpenROAD's timer
finds no path into the flops of a gate whose test enable is held at 1, so
with the SDC as written a repair in it would leave those flops untimed,
while the sign-off times them. The layout tool's timer passes the clock
through such a gate, so there the copy changes no path. ``make
check-shift-stop`` shows that the repairs stop when the gates are shut.

``u_pulse_gate.u_icg/SE`` is tied low and needs no case analysis. The
gate's enable (``pulses_left[0]``) is launched on the rising PLL edge and
is checked at the gate's latch like any clock gate. The OCC control flops
on the PLL clock exist in every mode, so ``core_clk`` and ``fm_clk`` are
also created in the shift constraints, and the crossings of the mode
switch handshake are bounded as asynchronous.

In capture the fall of ``scan_en`` must settle at the scan flops of
``core_clk`` and ``fm_clk`` before the first PLL pulse reaches them, which
is at least three PLL periods (3.0 ns) after ``scan_en`` reaches the OCC.
``scan_en`` must therefore reach each scan flop no later than 2.5 ns after
it reaches the OCCs.

8 OCC simulation
================

8.1 Testbench
-------------

The testbench (``tb/occ``) connects both OCCs, both clock muxes and a
reset synchronizer on each domain clock as ``capricorn_fbc`` does, with the
kit's functional cell models on the clock path. ``make occ-sim`` runs it in
the simulator (the tools are listed in ``tools/``) and writes its log to
``build/occ``. The run is zero-delay, so every phase comes from the clock
sources and the tester. The PLLs run at 850 MHz (1,176 ps) and 1.0 GHz and
``scan_clk`` at 100 MHz, with ``px_clk`` at 300 MHz and ``apb_clk`` at
100 MHz.

The run starts with a functional reset, a functional run and a toggle of
``scan_en`` in functional mode. Two test sessions follow, with 12 and 4
patterns of 8 shift cycles and one capture each, following section 6.
Captures alternate between one and two pulses. Before pattern n the tester
waits (379 x n) mod 1,176 ps, so that ``scan_en`` falls at a different
phase of each PLL, and in 11 of the 16 captures ``scan_en`` falls on a
rising or falling edge of one of the PLLs. The pin resets are held low for
three patterns of the first session. The
first session ends with the clocked exit and the second with the exit
through the pin resets (section 6.4).

8.2 Checks
----------

The testbench prints one line for each capture and one line for each
figure, then ``OCC PASS`` or ``OCC FAIL``, and ends with a non-zero exit
status on failure. The figures are given in the following table, where D
is ``core``, ``fm``, ``px`` or ``apb``.

===============================  ===============================================================  =========
Figure                           Check                                                            Pass
===============================  ===============================================================  =========
``occ_captures``                 captures run                                                     16
``occ_D_pulses_ok``              rising edges between the ``scan_en`` edges of each capture       1
                                 equal the programmed count (1 for px and apb)
``occ_D_edge_quiet_ok``          no edge at the clock output within 2.5 ns of a ``scan_en``       1
                                 edge
``occ_D_min_high_ps``            narrowest high phase at the clock output                         report
``occ_D_min_low_ps``             narrowest low phase at the clock output                          report
``occ_D_phases_ok``              no phase shorter than half the period of the domain's source     1
``occ_min_phase_ok``             no phase at any output shorter than 500 ps (the high phase of    1
                                 ``fm_clk``)
``occ_shift_pulses_ok``          all domains take each shift pulse                                1
``occ_functional_ok``            each output equals its port clock in functional mode,            1
                                 including during reset
``occ_reset_sync_ok``            synchronizer outputs assert at once, release on the second       1
                                 edge and stay high in test mode
``occ_unknown_edges``            unknown values at the clock outputs                              0
===============================  ===============================================================  =========

Phases of ``px_clk`` and ``apb_clk`` are not measured from a change of
``test_mode`` until the end of the preamble or of the exit pulses
(section 3). The OCC outputs are measured through the whole run.

8.3 Results
-----------

The figures of the run are given in the following table. All other
figures pass.

======  ==============  =============  ==================================
Domain  Narrowest high  Narrowest low  Pulses per capture
======  ==============  =============  ==================================
core    588 ps          588 ps         1 or 2 as programmed, 16 of 16
fm      500 ps          500 ps         1 or 2 as programmed, 16 of 16
px      1,667 ps        1,667 ps       1, 16 of 16
apb     5,000 ps        5,000 ps       1, 16 of 16
======  ==============  =============  ==================================

The simulation does not model cell delays or metastability. Distortion of
the pulse width through the OCC cells is covered by the minimum pulse
width checks of the timing analysis, and a late synchronizer is covered by
the extra PLL period in the rules of section 6.5.

9 Scan chains
=============

9.1 Chains
----------

The flow stitches sixteen chains by location after the first global
placement. Scan flops are ordered tree by tree (core, fm, px, apb) in a
serpentine over stripes of ten rows, and the order is cut into sixteen
chains of equal length, so at most three chains pass from one tree to the
next. A lockup latch (``DLLx1``, open while the launching clock is low) is
placed at each such passage. A chain that would end on a synchronizer's
first stage has its last two flops swapped. The flow writes each chain's
length, lockup latches and trees to its scan chain report.

Once the trees stand, the chains are stitched again in order of clock
leaf, the lockup latches, tree order, port buffers and balance staying
those of the first stitch. A leaf is found up through the tree's buffers
and through the clock pin of a register clock gate, and each gate's output
net is a leaf of its own, so that a shift hop seldom crosses from one leaf
to another and needs a hold cell.

ASAP7's scan flop has only an inverted output, so the data inverts at
every flop. A chain's output is therefore its input inverted once for each
flop and each inverter that repair put on the chain.

9.2 Shift simulation
--------------------

``make scan-sim`` checks the chains of the routed netlist in two steps. A
script traces every chain backwards from its ``scan_out`` through buffers,
inverters, lockup latches and scan muxes to its ``scan_in``, checks its
length and lockup latches against the scan chain report, and finds that no
scan flop is on two chains or on none. A zero-delay simulation of the
netlist with the kit's cell models then follows the tester protocol of
section 6: functional reset, entry, preamble, and 2,355 shift cycles on all
chains at once with a 0011 flush as long as the longest chain followed by
random data. Every chain must return its input, with the inversion that the
trace found, after exactly its length, and an unknown value fails. The pin
resets are held low for 100 shift cycles, which test mode must ignore.

``make xcheck-netlist`` runs the four-state reset check of the RTL on the
routed netlist. Capture is not simulated on the netlist, and lockup latch
timing and shift hold are left to the timing analysis in shift mode.
