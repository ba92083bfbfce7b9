.. -----------------------------------------------------------------------------
.. design_review.rst : design review findings and their coverage
.. -----------------------------------------------------------------------------

==============================
Capricorn-FBC design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it and were given only the statement of work and the plan. A second
reading of the plan and the statement of work gave six more cases (S1 to
S6), which were settled in the specification before the RTL was written.
Each finding is given in the following table with its failing case, its
severity, the fix, and the test or run that covers it. A test named in the
last column is a run of the top-level testbench (Capricorn-FBC
verification plan) unless it says otherwise. "Open" means that no test or
run covers the finding yet.

=====  ================================================  ========  ================================================  =============================================
ID     Failing case                                      Severity  Fix                                               Covered by
=====  ================================================  ========  ================================================  =============================================
R1     Back-to-back frames with a new base address:      high      A frame marker travels with the data and each     frames (settings change between back-to-back
       the last row of frame N leaves the renderer                 unit switches its own active copy when the        frames), minimum (back-to-back minimum-size
       after ``px_sof`` of N+1 and is filtered and                 marker reaches it. The FIFO holds the             frames)
       written with N+1's settings. A 12 x 2 frame                 ``px_sof`` beat until the pending copy has
       is shorter than one APB handshake                           loaded
R2     ``core_rst_n`` alone with ``px_valid`` high:      high      Crossing pointers and ``px_ready``,               reset_datapath, reset_px, reset_apb (each
       a synchronously reset ``px_ready`` accepts                  ``fm_valid``, ``apb_pready`` clear                reset alone in mid-traffic, port assertions,
       beats that are lost. A ``px_rst_n`` pulse with              asynchronously on every reset behind them         a first-cycle access after each release, a
       ``px_clk`` stopped leaves a Gray pointer                                                                      ``px_rst_n`` pulse with ``px_clk`` stopped)
       half reset
R3     A handshaking switch on ``scan_en`` ahead of      high      The PLL clock is gated first by a counter         OCC simulation (pulse count per capture in
       the pulse gate gives 0 PLL pulses at capture                started by the synchronized ``scan_en``; a        each domain, no pulse at ``scan_en`` edges,
       and swallows scan edges in core and fm only                 plain mux follows, switched only while both       narrowest phases); test_mode (a frame
                                                                   inputs are low; the glitch-free switch is         written in captures alone)
                                                                   selected by ``test_mode`` alone
R4     Engine logic under its own macros only would      high      Logic regions are sized by cell area, so the      placed run of the first trial netlist:
       be about 80% dense, the renderer's region 17%               engines start under the eastern renderer          density and congestion maps, per-region
                                                                   macros                                            utilization
R5     Macro row and rate-buffer column do not fit       medium    Rate buffers stand south of the last engine       floorplan check in CI (macros inside the
       at 4 engines; the 3-engine outline was 54.7%                macros as two facing columns; the outline is      core, no overlap, utilization and aspect)
       utilization                                                 computed at exactly 56%
R6     M6 and M8 are both horizontal, so an M8/M9        medium    Narrow vertical M7 straps at the M9 pitch         sign-off grid and ir checks with the bump
       mesh without M7 does not reach the M6 straps                join M6 to M8                                     feed points of the integration notes (R05:
                                                                                                                     ir passes)
R7     Every macro pin is on the west edge with the      medium    Macros are mirrored in y, never rotated, so       floorplan check in CI (orientation);
       clock pins at the top; unmirrored, the macro                the clock and control pins face the logic         clock script on the routed layout (R05: core
       clock pins sit farthest from the clock pins                                                                   insertion under 202 ps, skew under 25 ps)
       (about 40 ps of insertion)
R8     The channel keep-out forbids the read             low       Each channel is a partial placement blockage      floorplan check in CI (channel density)
       registers and hold buffers placed there                     that admits read registers, pin buffers, hold
                                                                   buffers and taps
R9     fakeram_256x128 has no GDS either                 low       Both macro types are black boxes at the merge,    sign-off routing, drc and lvs on the routed
                                                                   DRC and LVS; fill is kept out of them             GDS (R05, lvs without device extraction)
R10    Reset synchronizers and asynchronously            low       A scan mux ahead of each resettable flop          scan chain check of the routed layout, and
       cleared flops cannot be ASAP7 scan flops                    keeps it on a chain; synchronizers and OCC        the scan shift simulation of its netlist
                                                                   control flops are listed off the chains;          (chains, balance; excluded flops listed by
                                                                   ``test_mode`` holds every clear inactive          the scan swap stage)
S1     The last beat of a frame is accepted on edge      high      The FIFO entry and its Gray write pointer are     px_stop (``px_clk`` stops right after the
       E and ``px_clk`` stops: a port register that                written on the accepting edge, so the FIFO        last beat of a frame)
       needs edge E+1 strands it and the frame never               flops are the port registers
       completes
S2     A detailed line after flat lines codes above      high      Every slice line has a hard budget of 8 bits      stress (noise that drives the rate control
       8 bits a pixel and overruns the fixed line                  a pixel: the rate control's safe step bounds      into its safe step); the model's decoder
       pitch into the next slice                                   the worst case of every remaining group, and      checks every line's budget
                                                                   the line is padded to exactly L words
S3     An asynchronous clear from another domain is      medium    Resets are combined per destination clock and     reset_px, reset_datapath; crossing check of
       released on the wrong clock: ``px_ready`` can               released by a synchronizer on that clock          the sign-off command (reset scheme)
       go metastable when ``core_rst_n`` ends
S4     One active copy per unit mixes two                high      The renderer's input and output sides and each    frames
       back-to-back frames: N's last rows are                      frame-writer stream keep their own active
       filtered and addressed with N+1's settings                  copy; the pending copy reloads only after
                                                                   every unit has taken it
S5     ``px_sof`` between two APB writes applies a       medium    APB writes change a staged set, COMMIT copies     frames (a new set committed while the
       half-updated configuration                                  it whole into the committed set, and a COMMIT     previous frame streams); reset_apb (a
                                                                   during a load is deferred                         COMMIT during a load, deferred)
S6     FIFO pointers kept off the scan chains leave      medium    Every asynchronously cleared functional flop      scan shift simulation (FIFO and rate-buffer
       the FIFO untestable                                         gets a scan mux and joins a chain                 pointers shift on the chains)
=====  ================================================  ========  ================================================  =============================================

2 Review of the specification
=============================

The specification changed the plan in places (combined reset
synchronizers, the settings loader and its generations, disabled frames,
pad pairs, the hard budget of a slice line). It was reviewed in the same
way by a reviewer who had no part in it and was given the statement of
work, the plan, the first review and the specification. The findings are
given in the following table, with the fix now in the specification.

=====  ================================================  ========  ================================================  =============================================
ID     Failing case                                      Severity  Fix                                               Covered by
=====  ================================================  ========  ================================================  =============================================
C1     A ``px_rst_n`` pulse during a settings load       high      ``px_rst_n`` alone only holds ``px_ready``        reset_px (``px_rst_n`` pulse inside a load)
       empties the FIFO and takes the ``px_sof``                   low; the FIFO pointers clear with the datapath
       beat, so the new generation is never taken                  only
       and the datapath hangs
C2     With full-size frames back to back, stream 0      medium    A stream writes the first word of a frame only    frames (three full-width frames without
       starts frame N+2 in the buffer of frame N                   after the previous frame is done on every         blanking, write order and frame reports
       about 1,000 cycles before frame N+1 is done,                stream                                            checked at every boundary), workload
       and FRAME_DONE can come out of order
C3     An APB reset during a load: the core samples      medium    The sample is kept only if the synchronized       reset_apb (``apb_rst_n`` mid-frame, and in
       the committed set while it changes, because                 acknowledge is still high three cycles later      12 steps through a load)
       the acknowledge synchronizer lags
C4     A ``core_rst_n`` pulse during a load leaves       medium    After a datapath reset a request is raised        reset_datapath (``core_rst_n`` inside a load)
       the APB side mid-handshake, and the next load               only once the acknowledge has been low for
       trusts a stale acknowledge                                  three cycles
C5     A datapath reset flips the event toggles and      medium    The event toggles and their buffer bit belong     reset_datapath (no event during a datapath
       raises FRAME_DONE without a frame; an APB                   to the register file's reset, released by         reset), reset_apb (frames that end just
       reset sees a stale toggle                                   synchronizers on their own clocks                 before and after the release)
C6     The first frame after a datapath reset goes       medium    It goes to the buffer that LAST_BUFFER does       reset_datapath (buffer of the first frame
       to BASE0, even when BASE0 is on display                     not name; LAST_BUFFER resets to 1                 after a datapath reset)
C7     ``apb_rst_n`` held across a ``px_sof`` blocks     medium    Stated in the interface specification; a          reset_apb (``apb_rst_n`` held across a
       the pixel port, contrary to the reset table                 ``px_sof`` waits for the APB domain               ``px_sof``)
C8     The throughput pass mark equals the port's        low       The workload measures from its second row, at     workload (FIGURE throughput_mpix_s)
       maximum of 1,200 Mpix/s                                     a 3.333 ns ``px_clk``, so the pass needs no
                                                                   stall inside the frame after its load
C9     ``px_rst_n`` with ``px_clk`` stopped empties      low       As C1                                             px_stop, reset_px (pulse with ``px_clk``
       beats already accepted                                                                                        stopped while beats wait in the FIFO)
C10    The first row of a wider next frame waits for     low       The rule ends once the last output row has        frames (widths change between frames)
       a word that the last output row never reads                 finished
C11    The interface understates how long                low       Stated; a cut-short disabled frame ends at        malformed
       ``px_ready`` can stay low after an early                    once
       ``px_sof``
C12    Outcome of a load request and a COMMIT in one     low       The request is served first                       reset_apb (COMMIT in 24 steps across the
       ``apb_clk`` cycle is not stated                                                                               load request); the exact cycle by the
                                                                                                                     register file's formal check
C13    Pad-pair figure at E = 4, unit count, the         low       Corrected; the engine switches at the first       frames
       engine's switch point and the frame marker in               pair it codes and keeps the marker's ring
       the ring are unstated                                       position beside the ring
=====  ================================================  ========  ================================================  =============================================

3 Review of the power feed
==========================

The IR-drop check of the first routed layouts was fed at a 40 um
checkerboard of 16 um contacts, whose first contact was placed so that two
M9 straps of its net lay under every contact. A reviewer who had no part
in the plan read the statement of work, the plan and the built grid
against a flip-chip bump array at about 130 um pitch at its worst offset.
The findings are given in the following table, with the fix and the run
that covers each.

=====  ================================================  ========  ================================================  =============================================
ID     Failing case                                      Severity  Fix                                               Covered by
=====  ================================================  ========  ================================================  =============================================
P1     At a 130 um bump pitch the drop can't meet 3%:    high      The chip's upper layers feed the block's M9 at    R08: ir check at the worst offset of the
       M8 and M9 are as resistive as M7 in the kit                 16 um contacts on a 40 um checkerboard, which     pattern (1.62% VDD, 1.83% VSS); R09 (the
       (0.4 ohm a square), and a sheet model gives                 the integration notes state as a requirement      closure run)
       119 mV of lateral drop against 18.9 mV                      on the chip
P2     The grid stage listed contacts only north and     high      The worst offset is found by counting the fed     R08: strap counts over one period; check-feed
       east of the first one and dropped those near                straps of each net over one period of the         in make signoff fails unless the sign-off's
       the east and north edges, so other offsets                  pattern; contacts are enumerated in every         feed points are the layout's straps at an
       could leave a net with no source                            direction and kept where they overlap the die     offset of the fewest fed straps
P3     M8 is capped at 2.0 um, and the M7 straps, tied   medium    M8 and M9 go from a 10 um to a 6 um pitch at      R08: 12 to 32 fed straps per net at the
       to the M9 pitch, block signal tracks                        1.6 um; the M7 straps keep their 10 um pitch      worst offset, drop 2.97% to 1.83% (VSS)
                                                                   on a setting of their own
P4     The block's drop and the chip's add, so the       medium    None to the limit, which the specification        integration notes, section 5, with the figure
       chip's share is what the block leaves                       gives for the block; the integration notes give   of the release run
                                                                   the block's drop and the share it leaves
P5     Fed only at the north and south edges the         low       Not used: the chip's layers above M9 cover the    none needed
       lateral drop is 23.7 mV (3.8%)                              block
=====  ================================================  ========  ================================================  =============================================

4 Review of the compact derivative
==================================

The compact derivative puts the released netlist into a die of at most
36,100 um2. A reviewer who had no part in its plan read the statement of
work, the plan, the derivative's limits and the release's floorplan, grid
and run records, and recomputed the outline (core 229.2 x 153.1 um, die
36,091 um2), the strap and tap pitches, the pins per edge, the 16 chains
and the limits, which were found sound. The findings are given in the
following table, with the fix and the run or check that covers each.

=====  ================================================  ========  ================================================  =============================================
ID     Failing case                                      Severity  Fix                                               Covered by
=====  ================================================  ========  ================================================  =============================================
K1     The macro row is 206.5 um long and leaves 22.7    high      One column of rate buffers east of the macro      R11: floorplan candidates with their global
       um east of it, where two facing rate-buffer                 row, from the north edge down, pins east to the   route (57 routing cells over capacity for the
       columns need 32.7 um. An 8 um gap crowds about              frame writer, chosen over the columns set back    corner column against 405 for the columns in
       290 pins on 33.6 um, narrower renderer                      into the band; the floorplan stage and its check  the band) and IR check of each; the floorplan
       channels reach about 98% routing use, and the               take the placement from the setting               check (rate_columns) in CI and sign-off
       release's floorplan stage and check stop                    ``rate_layout`` of the compact outline
K2     A corner column lies 50 to 55 um from the         high      Strap count and IR check at the worst offset on   R11: 2.07% VDD, 1.82% VSS at the worst offset
       nearest fed point at the worst offset, with 28              each candidate before the choice; the corner      for the corner column (13.0 mV); R12: the
       fed straps a net in place of 32; scaling the                was kept because it met 3% there; the             compact sign-off's ir check at that offset;
       release's lateral drop gives 19 to 27 mV                    integration notes give the compact block's feed   integration notes, section 8
       against 18.9 mV                                             offsets, drop and the share it leaves
K3     The chains are stitched by placement before the   medium    The compact flow stitches the chains again by     R12: hold cells 3,216 to 2,207 on the trial
       clock trees, so an order by clock leaf needs a              clock leaf after the tree (scan_restitch), with   build, chain check (16 chains, 785/784) and
       re-stitch; a corner column adds about 40 ps of              balance, lockup latches and the end rule kept;    scan shift simulation of the compact
       ``fm_clk`` insertion                                        the clock check covers the insertion              sign-off; check-clocks for the insertion
=====  ================================================  ========  ================================================  =============================================

5 Review of the power and area recovery
=======================================

Release 1.2 adds clock gates on the memories and registers and takes the
shift-mode hold checks off the scan flops' D pins. A reviewer who had no
part in its plan read the statement of work, the plan, the released RTL,
constraints, flow and run records and the kit's Liberty, and worked the
exception, the gates at each ``scan_en`` edge and under the OCC's two
pulses, the held read data, the register gates' insertion (about 184 +
70 ps) and the 70 mW aim through, which were found sound. The findings are
given in the following table.

=====  ================================================  ========  ================================================  =============================================
ID     Failing case                                      Severity  Fix                                               Covered by
=====  ================================================  ========  ================================================  =============================================
C1     An ICGx1 on a 25 fF memory clock pin gives        high      Each memory gate stands at its pin behind a       R14: memory pins 0 to 30 ps from their leaf's
       about 170 ps at SS and 200 ps of slew, so the               BUFx12f and is tapped up the tree by timing, 15   flops, core_clk skew 40.8 ps and insertion
       pin trails its flops by about 150 ps, insertion             ps ahead of its leaf's flops; the enables were    235.0 ps routed at SS; hold cells by kind
       reaches 334 ps and hold into about 1,430 memory             checked against the gates' setup on the first     (memory 1,429 before the lead, 478 after);
       inputs needs about 110 ps; the tree stage stops             placed run (203 ps spare)                         R16: sign-off clocks and slack, own clock
       on the gated net                                                                                              check per mode and corner
C2     The shift SDC holds ``scan_en`` at 1, so a        medium    The flow's test-mode repairs read a copy of the   R14: ``make check-shift-stop`` stopped on
       timer that passes no edge through a gate with               shift SDC that leaves the gates' test enables     6,790 unclocked pins with the gates shut; the
       SE held leaves the gated flops untimed in the               free, and stop on any unclocked register; the     layout tool's timer was seen to time gated
       flow's shift repairs while the sign-off times               sign-off keeps the case                           flops with the case held, OpenROAD's not;
       them                                                                                                          R16: shift hold at SS and FF in the sign-off
C3     The flow bars every ICG, the scan stitch wants    medium    The gate is freed by name for synthesis alone;    R14, R16: 16 chains of 784 and 785 flops, the
       each element's clock net to be a root net, and              both scan scripts step through a gate's clock     chain trace and the scan shift simulation on
       the leaf re-stitch walks up through pin A,                  pin, and a gated leaf is a leaf of its own        the routed netlist
       which an ICG lacks
C4     A gated net given to the tree builder as a root   medium    The gates stay sinks of the one tree of their     R14: skew per mode read on the first tree
       of its own is not balanced against the other                clock, which balances the branches behind them    (core_clk 61.5 ps at CTS, 40.8 ps routed);
       roots, and the 80 ps skew limit is at risk                                                                    R16: own clock check per mode and corner
=====  ================================================  ========  ================================================  =============================================

6 Review of the spare cells and the metal-only ECO
==================================================

Release 1.3 adds spare-cell islands to both outlines, a scripted metal-only
ECO stage and two rehearsals of it. A reviewer who had no part in its plan
read the statement of work, the plan, the released flow, constraints,
sign-off configuration and run records, and the sign-off command's notes
on the frozen check and on ECOs, and worked the islands, the stages after
them and the rehearsals through. The island size and count, the rise in
utilization, the reach of the grid, clocked spare flops in all three
modes, equivalence with unobserved spares and the route of the patches
beside the locked testbench were found sound. The findings are given in
the following table.

=====  ================================================  ========  ================================================  =============================================
ID     Failing case                                      Severity  Fix                                               Covered by
=====  ================================================  ========  ================================================  =============================================
E1     A spare SDFHx1 with SE tied low is stitched by    high      Every spare flop is an SDFHx1 with D tied, SE on  R18: census after every stage, 16 chains of
       both scan scripts, loads its tied D in shift                ``scan_en`` and its domain's clock, stitched      790 or 791 (release) and 789 or 790 (compact),
       and breaks its chain; kept off the chains it                like any flop; spare gates, ties and tie nets     seven planted faults caught by
       fails the chain trace, and a plain spare flop               are dont_touch from creation, spare flops from    ``make check-spares-bad``; R23, R24: chain
       used by an ECO is a register on no chain; free              after the trees, and spare places are fixed from  scan shift simulation and shift-exception
       tie cells are merged by the layout's repair                 creation                                          check on both routed netlists
E2     Whole fan-in cones as the patch: the ID change    high      The patch is the difference between the routed    R21: spares used, islands, distances and
       needs 3 to 5 gates, but its cones reach 32                  netlist and the new synthesis, built from the     budget; the rehearsal's equivalence and
       registers, 46 gates and 8 to 12 islands, and                nearest spares and budgeted before routing by     timing in its sign-off
       two spare levels on a core_clk path miss                    spares per island and delay per level
E3     The ID change is on apb_clk with 9 ns of slack,   medium    A second rehearsal, a timing ECO on core_clk in   R22: the compact rehearsal's sign-off (frozen,
       so the ECO's timing repair never runs, and the              the compact outline: hold margin at FF on the     timing at SS and FF in every mode), own clock,
       compact outline gets no rehearsal                           worst hold endpoints and setup gained on a        chain and scan-shift checks
                                                                   near-critical path, with spares alone
E4     The sign-off's lock wants each configuration to   medium    Limits locked as ``capricorn_fbc_eco`` and        R21, R22: the lock check of each rehearsal's
       include locked limits of its own name, and only             ``capricorn_fbc_compact_eco``, each equal to      sign-off
       the outlines' were locked                                   its outline's
=====  ================================================  ========  ================================================  =============================================

7 Review of the 1.0 GHz speed grade
===================================

Release 1.4 adds a third level, ``capricorn_fbc_fast``: the release's RTL
and testbench closed with ``core_clk`` at 1.0 GHz in the release outline.
A reviewer who had no part in its plan read the statement of work, the
plan, the grade's limits against the release's, the released README, run
records and mode constraints, and the sign-off command's notes on the
bench, timing and levels. The engine capacity, the loop budget, the port
budgets, the power estimate, the SLVT room, the bench's period argument
and the crossing bounds were found sound. The findings are given in the
following table.

=====  ================================================  ========  ================================================  =============================================
ID     Failing case                                      Severity  Fix                                               Covered by
=====  ================================================  ========  ================================================  =============================================
F1     The shared configuration's shift entry holds      high      The mode files take ``core_clk``'s period and     R29: the grade's sign-off in shift
       ``core_clk`` at 1.176 ns and 35.3 ps, so the                uncertainty from two settings; mode entries and   (constraints and slack pass); R27, R28: the
       grade's constraint check fails in shift; the                ``core_clk``'s shift entry move into each         850 MHz levels' sign-off on the same files
       mode entries sit in that shared file too                    level's own configuration
F2     An RTL change for the grade moves the released    high      No RTL change; the 850 MHz levels build from      R27, R28: final DEF digests 38bc515b... and
       layouts and breaks both ECO rehearsals                      the same inputs as release 1.3                    3017c3e1..., both rehearsals SIGNOFF PASS
F3     The IR share left to the chip no longer adds up   medium    The grade's limits scale the memory figures to    R29: the grade's IR check; integration notes,
       at 1.0 GHz, and the memory figures are those of             their clocks (3.53 and 1.63 mW); the grade has    drop table
       850 MHz                                                     a row of its own in the integration notes
F4     Useful skew bounded only by the skew cap breaks   medium    No useful skew was used: the grade met timing     R29: own clock check per mode and corner
       the 350 ps insertion cap                                    without it, and its trees are built as the
                                                                   release's
F5     A gate whose enable fails once the tree is        medium    Synthesis times gate enables with an 80 ps        R26, R29: worst paths into the gate enables
       built is kept, since synthesis sees an ideal                clock-gating setup check; gates that still fail   in the grade's record
       clock                                                       after the trees can be named back
=====  ================================================  ========  ================================================  =============================================

8 Checked and found sound
=========================

The reviewers recomputed the following and found no fault: 1,920 against
2,040 core cycles a line, ring capacities of 678 and 914 pixels against
peaks of 620 and 465 (the specification's capacity in whole pairs), the
single-port load of the engine and renderer macros, frame-memory use of
159 M of 250 M writes a second, the port budgets after uncertainty, the
SRAM clock-to-output with its 10% derate, the pin counts per edge, and a
``core_clk`` insertion estimate of 300 to 320 ps.
