.. -----------------------------------------------------------------------------
.. verification.rst : top-level testbench, runs and checks
.. -----------------------------------------------------------------------------

===================================
Capricorn-FBC verification plan
===================================

1 Testbench
===========

The top-level testbench ``capricorn_fbc_tb`` holds one instance of
``capricorn_fbc``, named ``dut``, and plays the host on the pixel port, the
frame store on the frame-memory port and the processor on APB. It is
written from the Capricorn-FBC design specification, the Capricorn-FBC
interface specification and the reference model's test cases, and it sees
the block only at its ports. Every frame-memory write is checked against
the model's expected writes, and the status and interrupt registers are
checked at the end of every run.

The testbench files are given in the following table. The macro models of
``tb/macros`` and the kit's cell models are added by the build.

=====================================  ==========================================================
File                                   Content
=====================================  ==========================================================
``tb/fbc_tb_pkg.sv``                   register map, reset values and bench sizes
``tb/fbc_tb_grant.sv``                 frame-store grant generator
``tb/fbc_tb_port_checker.sv``          port protocol and reset assertions
``tb/capricorn_fbc_tb.sv``             clocks, host, APB master, scoreboard and runs
``tb/fbc_xcheck_tb.sv``                four-state check of the outputs after reset (section 8)
``tb/bench.mk``                        make targets ``bench``, ``sim`` and ``xcheck``
``tb/formal/fbc_registers_formal.sv``  formal harness of the register file (section 9)
``tb/formal/fbc_registers.sby``        proof and cover tasks of that harness
``tb/formal/formal.mk``                make target ``formal``
=====================================  ==========================================================

The clocks are applied as given in the following table. ``core_clk`` takes
its period from the plusarg ``+period_ns``, which the sign-off command adds
to every run. ``test_mode``, ``scan_en``, ``occ_two_pulses`` and
``scan_in`` are held at 0 in every run but test_mode (section 7).

==========  ===========  ==========================================================
Clock       Period (ns)  Note
==========  ===========  ==========================================================
core_clk    1.176        ``+period_ns``, default 1.176
fm_clk      1.000
px_clk      3.333        high 1.666 ns and low 1.667 ns, stops low when stopped
apb_clk     10.000
scan_clk    10.000       one pulse in each tester cycle, none in an idle cycle
==========  ===========  ==========================================================

Every input changes 100 ps after the rising edge of its clock, and every
output is sampled on the rising edge itself. The timescale is 1 ns / 1 ps.
The testbench overrides no parameter of the design, reads only the case
files (with ``$readmemh``) and writes no file.

2 Stimulus and expected results
===============================

2.1 Case files
--------------

Each run reads one folder of ``tests/cases``, whose files are specified in
the Capricorn-FBC test cases document, section 2. The run fails at once when
a file is missing, when ``meta.hex`` was made for another ENGINE_COUNT than
``fbc_pkg`` gives, or when the frame sizes of ``settings.hex`` do not add up
to the write counts of ``meta.hex``. Each frame of a case accounts for
H x L writes on every engine when ENABLE is set and none otherwise, with
L = ceil(W / 8E).

2.2 Settings
------------

The settings of frame 0 are written and committed before any beat is
offered. The settings of frame k are written and committed after
STATUS.LOAD_COUNT shows the load of frame k-1, and before the ``px_sof``
beat of frame k is offered. Each frame therefore takes a known set while the
frames still follow each other as closely as APB allows. A commit is
complete when COMMIT_PENDING reads 0. The host lowers ``px_valid`` only
while it waits for the next frame's settings, and otherwise holds every
beat until it is transferred.

Runs that reuse the frames of the after_reset case send a frame to a chosen
buffer. The base of the other buffer is then moved to an address with bit 23
inverted, which lies outside every expected address, so a frame written to
the wrong buffer fails at its first word.

2.3 Scoreboard
--------------

Each engine's expected writes form a queue, filled frame by frame as the
host starts each frame. A write (``fm_valid`` and ``fm_grant`` high at a
rising edge of ``fm_clk``) must have the address of the next word of an
engine's queue and that word's data. The word of a frame may be written
only after every word of the frame before it has been written, on every
engine (design specification, section 7). A frame whose end was zero-filled
after a ``px_rst_n`` is checked by address alone. The queues are emptied
when a datapath reset loses the frames in flight.

A frame whose LINE_PITCH is less than E x L is also written into a copy of
the frame store and checked against the words that ``store.hex`` of its
case lists for each address. Each write must be one of the words that the
slices addressing it write there. Once the frame is done on every engine,
every address must have been written as often as its slices address it,
an address that one slice alone addresses must hold exactly its word, and
an overlapped address must hold the last word there of one of its slices.
The run fails if the case has no ``store.hex``, or if no address of such a
frame was written with two different words.

At the end of a run every queue must be empty within the run's drain time,
STATUS must settle at the expected FRAME_COUNT, LOAD_COUNT and LAST_BUFFER
with COMMIT_PENDING clear, IRQ_STATUS must hold the expected bits with
``apb_irq`` high exactly when it is not 0 (IRQ_ENABLE is 0xF), and after
IRQ_STATUS is cleared by writing 0xF it must read 0 with ``apb_irq`` low.
No write may follow in the last 300 ns. A case run takes its expected values
from ``meta.hex``. A reset run counts them itself (section 6).

2.4 Frame-store grant
---------------------

``fm_grant`` follows one of the patterns given in the following table. Each
pattern leaves at least three cycles without a grant after every grant.
In the test_mode run the tester grants writes from each test entry until
the functional reset after the exit (section 7).

=========  ============================================================================
Pattern    Grant
=========  ============================================================================
full       one cycle in four, in every run but the grant run
starved    one grant after every gap of 16 to 56 cycles, drawn at random
bursty     one in four for 64 to 256 cycles, then none for 200 to 1,200 cycles
=========  ============================================================================

2.5 Requests that meet
----------------------

The directed cases for requests that meet on one register or address
(interface specification, section 4.3) are given in the following table.
The COMMIT cases use frames 3 and 4 of the after_reset case, one image
under two sets of the same geometry with different bases, so the first
write of a frame names its set and the scoreboard then checks every word
against that set.

==============================  ===========================================  ==================================================
Case                            Stimulus                                     Expected
==============================  ===========================================  ==================================================
IRQ_STATUS clear against an     SOF_MISSING enabled alone and cleared by     ``apb_irq`` high in at least one cycle of every
event (malformed)               back-to-back writes of 1 while a stray       trial and IRQ_STATUS 0 after the writes. In one
                                beat raises it, in 8 trials 3.7 ns apart     trial at least, ``apb_irq`` stays high for the
                                                                             three cycles to the next clear, which only an
                                                                             event in the cycle of a clear gives
COMMIT during a load            COMMIT written once LOAD_COUNT shows the     COMMIT_PENDING reads 1 in COMMIT and STATUS. The
(reset_apb)                     load, with ``core_clk`` slowed to 20 ns      frame takes the old set, the next frame the new
                                for the load. KR_LO is staged wrong and      one, whole
                                mended while the COMMIT waits
COMMIT near a load request      COMMIT written from 56 ns before to 29 ns    The frame takes one whole set, the old one
(reset_apb)                     after a ``px_sof`` is offered, in 24 steps   whenever COMMIT_PENDING read 1 after the write.
                                of 3.7 ns                                    Both outcomes must occur
STATUS read against a frame     Frames 0 to 5 of the frames case, each to    A read whose ``apb_prdata`` is valid in the first
report (frames)                 the other buffer, with FRAME_DONE enabled    cycle with ``apb_irq`` high returns FRAME_COUNT
                                alone. STATUS is read back to back from      and LAST_BUFFER as they were before the report,
                                the frame's last word on, after 0, 1 or 2    and every later read the new values. A read in
                                idle cycles                                  that cycle and one in the next must both occur
Two slices on one address       The overlap case: 240 x 4 at LINE_PITCH =    Each overlapped address holds the last word there
(frames)                        L + 2, then 240 x 3 at (E - 1) L + L / 2,    of one of its slices, and every other address
                                checked in the store (section 2.3)           exactly its word
==============================  ===========================================  ==================================================

The first cycle with ``apb_irq`` high is the cycle of the change
(interface specification, section 4.2), and a read's data phase is its
second access cycle. Each transfer takes three cycles, so reads started 0,
1 or 2 cycles after the last word put a data phase on every cycle around
the report. LOAD_COUNT changes at an edge that no port shows, so no read is
aimed at the cycle in which it changes.

2.6 Frame reports
-----------------

The frames case ends with three full-width frames of 3, 2 and 4 rows that
follow each other with no blanking, the host offering each ``px_sof`` in the
cycle after the last beat of the frame before. Engine 0 then codes the first
slice line of a frame while the last engine is still on the frame before, so
the frame writer must hold its words until that frame is done. From the
frame before these three on, the frames run reads IRQ_STATUS and STATUS
without pause. 300 ns after the last word of each frame, FRAME_COUNT must
count it, LAST_BUFFER must name its buffer and FRAME_DONE must be set, and
FRAME_DONE is then cleared. None of the three may change until the last word
of the next frame is written. The run fails if the host waited for settings
between two of these frames. At each of their boundaries it prints how much
earlier engine 0 ended the frame before than the last engine, and the time
from the end of that frame to the next frame's first write.

3 Runs
======

The runs are given in the following table. Each is selected by ``+test=``
with the name in the first column. All twelve take about 9 s together in
Verilator. The steps of reset_datapath and reset_apb that sweep a reset
across an edge can also be run alone, as reset_done, reset_apb_pulse and
reset_apb_release.

===============  ============  =======  ==========================================================
Run              Case          Grant    Checks
===============  ============  =======  ==========================================================
workload         workload      full     a 2,880 x 6 frame at full input rate, the throughput
                                        figure (section 4) and the activity for power
frames           frames, then  full     back-to-back frames in which every register changes,
                 overlap                then three full-width frames without blanking,
                                        reported in frame order (section 2.6), STATUS read
                                        against six frame reports (section 2.5), then two
                                        frames with overlapping slices (section 2.3)
minimum          minimum       full     eight back-to-back frames of 4E x 2 pixels, then a
                                        4E x 200 frame whose slice lines are mostly pad pairs
malformed        malformed     full     stray beats, ``px_eol`` errors, a frame with ENABLE = 0,
                                        a frame cut short by an early ``px_sof``, then an
                                        IRQ_STATUS clear against an event (section 2.5)
text             text          full     text groups and the colour history, TEXT_EN on and off
stress           stress        full     noise, clamping kernels and the rate control's limits
reset_datapath   after_reset,  full,    ``core_rst_n`` and ``fm_rst_n`` alone, then either just
                 then minimum  1 in 4   after a frame's last word is written (section 6)
reset_px         after_reset   full     ``px_rst_n`` alone, also with ``px_clk`` stopped
reset_apb        after_reset   full     ``apb_rst_n`` alone, register field rules, settings
                                        loads that meet ``apb_rst_n`` or a COMMIT (section 2.5),
                                        frames that end during and after ``apb_rst_n``, short
                                        ``apb_rst_n`` pulses after events, frames and input
                                        errors at the edges around a release (section 6)
px_stop          minimum       full     ``px_clk`` stopped right after the last beat of every
                                        frame until the frame is written
grant            stress, then  starved  back-pressure from the frame store through the rate
                 text          bursty   buffers, engines and FIFO to ``px_ready``, then long
                                        gaps in the grant between bursts at full rate
test_mode        minimum       tester   a frame written in captures alone, then shift and
                                        capture on the tester's protocol, with a restart
                                        after each form of exit (section 7)
===============  ============  =======  ==========================================================

Every run starts in the same way. All four resets are asserted 10 ps after
time 0. ``apb_rst_n`` is released 1 ns after a rising edge of ``apb_clk``,
and the first transfer is set up in the first whole cycle after that
release. Every register is then read back at its reset value, IRQ_ENABLE is
set to 0xF and frame 0's settings are committed. The host offers the first
beat while the datapath resets are still asserted, and ``fm_rst_n``,
``core_rst_n`` and ``px_rst_n`` are released in that order a few ns apart.
The beat is therefore offered in the first cycle in which ``px_ready`` is
high. The grant run asserts all four resets again after its first case and
starts its second case in the same way.

Each run has a watchdog of 200 us of simulated time (1 ms for
reset_datapath and reset_apb, whose sweeps restart the bench at every
point) and ends after 20 errors. A run passes when its last line is
``BENCH PASS``. A failing run prints ``BENCH FAIL`` with its error count
after its first 20 errors.

4 Throughput
============

The workload run holds ``px_valid`` high from the first beat of its single
frame to the last, and prints::

    FIGURE throughput_mpix_s N

N is the number of input pixels accepted per microsecond within a window
that runs from the rising edge that accepts the first beat of the frame's
second row to the edge that accepts its last beat. With B beats accepted in
that window, N = 4 (B - 1) / T, with T the window's length in
microseconds. The first row is left out because the settings load holds
``px_ready`` low for about 80 ns at the frame's ``px_sof``. The run fails if
the host lowered ``px_valid`` inside the window, or if the pixels accepted
differ from the count in ``meta.hex``.

At one beat of four pixels per 3.333 ns the port's maximum is 1,200.1
Mpix/s. The window of 3,600 beats reaches the specification's 1,200 only if
no ``px_clk`` cycle inside it passes without a transfer. The run also
prints ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, the
window's ends, which can bound the power window.

5 Assertions
============

The port assertions are checked in every run, as given in the following
table. Unknown values fail only while the port's domain is out of reset,
because logic behind the reset synchronizers clears on a clock edge.

=====================================================================  ==================================
Assertion                                                              Checked
=====================================================================  ==================================
``px_ready`` is 0 while ``px_rst_n``, ``core_rst_n`` or ``fm_rst_n``   every ``px_clk`` edge, and 50 ps
is 0, except at the first ``px_clk`` edge after ``px_rst_n`` alone     after ``core_rst_n`` or ``fm_rst_n``
falls (interface specification, section 5)                             falls
``px_ready`` is high by the fifth edge after the last of those         ``px_clk`` edges after a release
resets is released (within four cycles)
``fm_valid`` is 0 while ``core_rst_n`` or ``fm_rst_n`` is 0            every ``fm_clk`` edge, and 50 ps
                                                                       after either falls
``apb_pready`` is 0 while ``apb_rst_n`` is 0                           every ``apb_clk`` edge, and 50 ps
                                                                       after it falls
A word that waits keeps ``fm_valid``, ``fm_addr`` and ``fm_data``      every ``fm_clk`` edge
until it is written
A written word stays on the port, with ``fm_valid`` high, for the      every ``fm_clk`` edge
cycle after its write
No two grants within four cycles (a check of the grant generator)      every ``fm_clk`` edge
Every APB transfer has exactly one wait state: ``apb_pready`` is 0     every ``apb_clk`` edge of an
in the first access cycle and 1 in the second                          access phase
``px_ready``, ``fm_valid``, ``apb_pready`` and ``apb_irq`` are         every edge of their clock
known, ``fm_addr`` and ``fm_data`` while ``fm_valid`` is high, and
``apb_pslverr`` at the end of a transfer
=====================================================================  ==================================

6 Reset runs
============

The reset runs send the three frames of the after_reset case (48 x 2,
96 x 2 and 24 x 3) in chosen orders and buffers. Each starts with those
three frames in buffers 0, 1 and 0, so LAST_BUFFER is 0 before the first
reset. A datapath reset that failed to clear a frame counter, or that sent
the next frame to BASE0 regardless of LAST_BUFFER, therefore writes to a
moved base. The expected outcomes are those of the interface
specification, section 5. The steps are given in the following table.

===============  =========================================================  ==================================================
Run              Step                                                       Expected
===============  =========================================================  ==================================================
reset_datapath   ``core_rst_n`` at the 24th of 48 beats of a frame          The frame is lost. No IRQ_STATUS bit is set and
                                                                            FRAME_COUNT and LAST_BUFFER stay as they were.
                                                                            The next four frames start from the buffer that
                                                                            LAST_BUFFER does not name.
reset_datapath   ``fm_rst_n`` after the third write of a frame whose        As above, with three frames following.
                 beats are all accepted
reset_datapath   ``core_rst_n`` 30 ns after a frame's ``px_sof`` is         As above, with two frames following. LOAD_COUNT
                 accepted, while its settings load runs                     is taken as it reads, which the interface
                                                                            specification, section 4.2, leaves free.
reset_px         ``px_rst_n`` at the 24th beat, the host holding the        The frame completes with its exact data.
                 next beat through the reset
reset_px         ``px_rst_n`` 10 ns after a ``px_sof`` is accepted, during  The frame completes with its exact data.
                 its settings load
reset_px         ``px_rst_n`` at the 24th beat, the host restarting with    SOF_EARLY is set. The cut frame completes and is
                 the next frame's ``px_sof``                                checked by address, and the next frame goes to
                                                                            the other buffer.
reset_px         ``px_rst_n`` pulse with ``px_clk`` stopped right after     The frame completes with its exact data without
                 a frame's last beat                                        ``px_clk``, and two more frames follow once it
                                                                            restarts.
reset_apb        ``apb_rst_n`` at the 24th beat of a frame, with a          The transfer does not complete, the registers
                 transfer set up and held during the reset                  read their reset values, the frame keeps its
                                                                            settings and the counts restart from 0.
reset_apb        ``apb_rst_n`` held while a frame's ``px_sof`` and          1 to 8 beats are accepted during the reset and
                 following beats are offered                                more after it. The frame loads the reset set
                                                                            (2,880 x 1,800) and is given up with
                                                                            ``core_rst_n``, and the next frame goes to BASE0.
reset_apb        ``apb_rst_n`` for two ``apb_clk`` cycles 0 to 91 ns after  The frame takes the old set and completes, and two
                 a ``px_sof`` is accepted, in 12 steps of 8.3 ns            stray beats then set SOF_MISSING, or it takes the
                                                                            reset set, whose ``px_eol`` flags are misplaced
                                                                            (EOL_ERROR), writes nothing and is given up with
                                                                            ``core_rst_n``. Both outcomes must occur.
reset_apb        ``apb_rst_n`` at the 24th of 48 beats of a frame, held     From the first transfer after the release, STATUS
                 until the frame's last word is written on every engine,    and IRQ_STATUS read their reset values, and
                 and released 0.3, 0.55 or 0.8 ns after the ``fm_clk``      FRAME_COUNT, LAST_BUFFER and IRQ_STATUS keep them
                 edge of that write (three frames)                          until the next frame is written, with ``apb_irq``
                                                                            low once IRQ_ENABLE is 0xF. That frame is
                                                                            counted alone, with FRAME_DONE set and
                                                                            LAST_BUFFER naming its buffer.
reset_apb        ``apb_rst_n`` at the 24th of 48 beats of a frame,          The frame is counted, with FRAME_COUNT 1,
                 released 0.55 ns after the ``fm_clk`` edge after which     FRAME_DONE set and LAST_BUFFER naming its buffer.
                 the engine furthest behind has two words of it left
reset_datapath   A 12 x 2 frame (LINE_PITCH 3, BASE1 0x400000), then        The frame is counted, FRAME_DONE is set with
                 ``core_rst_n`` or ``fm_rst_n`` for 50 ns from 0 to 8 ns    ``apb_irq`` high, LAST_BUFFER names its buffer,
                 after the ``fm_clk`` edge that writes its last word (0,    and the next frame goes to the other buffer.
                 every 0.25 ns from 20 ps, 2 and 8 ns)
reset_datapath   Two frames whose last words come within 40 ``fm_clk``      Both frames are counted, LAST_BUFFER names the
                 cycles, the reset 0.52 or 5.02 ns after the second's,      second's buffer, and the next frame goes to the
                 while its report waits                                     other buffer.
reset_apb        One or two events of one kind (a frame, a beat without     STATUS reads 0x00000002 and IRQ_STATUS 0 300 ns
                 ``px_sof``, a misplaced ``px_eol``, an early ``px_sof``),  after the pulse, with ``apb_irq`` low, until a new
                 then ``apb_rst_n`` for 0.5 to 10 ns, with and without an   event.
                 ``apb_clk`` edge inside
reset_apb        A 12 x 2 frame whose last word waits for its grant while   Written at an edge after the release: STATUS
                 ``apb_rst_n`` is low for 50 to 146 ns; the pin rises       0x00010000 (FRAME_COUNT 1, LAST_BUFFER 0) and
                 halfway between two ``fm_clk`` edges and the word is       IRQ_STATUS 0x1 300 ns later. Written at or before
                 written at one of the three edges before or the four       the last edge before it: STATUS 0x00000002 and
                 after it                                                   IRQ_STATUS 0.
reset_apb        The same frame written at the last edge before or the      Written after the release: STATUS 0x00010000 and
                 first two after the release, then ``fm_rst_n`` or          IRQ_STATUS 0x1 300 ns after the reset ends; with
                 ``core_rst_n`` low for 20 to 100 ns from 0.13 to 1.88 ns   the settings written again the next frame goes to
                 after that edge (every 0.25 ns, both pins, 48 points)      BASE1 and FRAME_COUNT reads 2. Written before it:
                                                                            STATUS 0x00000002 and IRQ_STATUS 0, and the next
                                                                            frame goes to BASE0.
reset_apb        A beat without ``px_sof`` accepted at one of the three     Accepted three or more ``core_clk`` cycles after
                 ``px_clk`` edges before or the five after an               the release: SOF_MISSING set 300 ns later. Earlier
                 ``apb_rst_n`` release                                      beats are only noted.
===============  =========================================================  ==================================================

In the datapath and ``px_rst_n`` steps a beat is already offered when the
reset ends (the next frame's first beat, or the beat that the host holds),
so it is accepted in the first cycle in which ``px_ready`` is high. The
first APB transfer after ``apb_rst_n`` is set up in the first whole
``apb_clk`` cycle after the release. The steps that release ``apb_rst_n``
near a frame's last word send frame 1 of the after_reset case, followed by
frame 2 where a next frame is needed, and their frames end in both buffers.
The reset_apb run also checks the field rules of the interface
specification, section 4.2: refused FRAME_SIZE values with
``apb_pslverr``, bits that no field names, and addresses outside the
register map.

A zero-delay simulation cannot show a reset that asserts within the setup
time of an edge and reaches flops through paths of different delays, so
``make reset-paths`` checks the structure instead. It elaborates the RTL
to single-bit gates and flops and, for each reset pin alone with the test
inputs low, lists the flops that the pin clears asynchronously and that
can change. It fails where such a flop reaches, through logic, a flop or
macro that another reset clears but this pin does not, since one edge can
then catch a transfer half way. Data registers and macros that no reset
clears are counted, not failed, because cleared state qualifies them (the
FIFO entries behind the write pointer, for example). ``make
reset-paths-bad`` runs the check on a pixel FIFO whose ``px_ready`` is
cleared at once by ``px_rst_n``, and passes only if the check fails there
and names the write pointer.

7 Test mode
===========

The test_mode run follows the tester protocol of the Capricorn-FBC clocking
and test specification, section 6. The tester cycle is 10 ns long and
starts 7.9 ns after time 0, and ``scan_en`` and ``test_mode`` change 7.5 ns
into an idle cycle that is followed by another idle cycle. The run holds a
capture session and a scan session. Each ends with one of the two exits of
that specification, section 6.4, and is followed by a functional restart.

In a netlist every flop is a scan flop, and any clock edge that reaches it
while ``scan_en`` is high shifts the chains, so the state of the block
becomes chain data. The RTL has no scan and keeps its state. In the capture
session no clock edge meets ``scan_en`` high until the exit, so the session
behaves alike in the RTL and in every netlist. In the scan session nothing
that depends on the state of the block is checked from its entry until the
functional reset after its exit. The testbench marks the time from the
first clock edge with ``scan_en`` high until the functional reset, and none
of the assertions of section 5 is checked in it.

7.1 Capture session
-------------------

The protocol raises ``scan_en`` with ``test_mode``, and the PLL clocks
still reach the core and frame-memory flops for up to four PLL periods
after that (Capricorn-FBC clocking and test specification, section 2.3),
which would shift a netlist. The capture session therefore raises
``test_mode`` with ``scan_en`` low, and raises ``scan_en`` one idle cycle
later, once both OCCs have left their PLLs. No preamble is given. The PLL
pulses of the first captures open the OCCs' test side in its place and do
not reach the domains. The steps are given in the following table.

=====  ==================================================================  ==================================================
Step   Stimulus                                                            Expected
=====  ==================================================================  ==================================================
1      Functional start as in every run, frame 0 of the minimum case       Frame written to buffer 0
2      ``test_mode`` rises with ``scan_en`` low, ``scan_en`` rises in      No check of its own
       the next idle cycle
3      Captures back to back, five tester cycles each: ``scan_en`` falls   APB transfers complete with one wait state, frame
       in cycle 1, ``scan_clk`` pulses in cycle 3 and ``scan_en`` rises    1's staged set reads back, and frame 1 is written
       in cycle 4. Odd captures have two PLL pulses and a sixth, idle      to buffer 1 with its exact data
       cycle. APB and the host run on ``scan_clk``, and frame 1 is
       programmed and sent
4      In every eighth capture, which has one PLL pulse, the tester        The word that ``fm_valid`` showed before the
       holds ``fm_grant`` high from cycle 1 to cycle 4                     capture is written, and no other
5      All four pin resets held low for 400 ns during frame 1              No effect: registers keep their values and the
                                                                           frame completes
6      Further captures after frame 1                                      STATUS and IRQ_STATUS show frame 1
7      Clocked exit: ``test_mode`` falls with ``scan_en`` high, four       The block restarts as in every run, and frame 0
       pulse cycles follow, then ``scan_en`` falls and all four pin        goes to BASE0
       resets are asserted
=====  ==================================================================  ==================================================

``px_clk`` and ``apb_clk`` keep running through the session. A capture
that gives the core or frame-memory domain no PLL pulse stops frame 1, and
one that gives the frame-memory domain more than one pulse while the grant
is held writes more than one word, which the scoreboard fails. The sixth
cycle of odd captures makes the time between ``scan_clk`` pulses alternate
between 50 and 60 ns. If ``apb_clk`` reached the APB flops in test mode,
every transfer would then lose its wait state or take a second one. With
captures of equal length the leaked edges can reproduce the wait state by
chance. Of the assertions of section 5, only those on APB and on unknown
values of ``px_ready`` are checked until the exit.

7.2 Scan session
----------------

The steps of the scan session are given in the following table. Shift and
capture follow the Capricorn-FBC clocking and test specification, sections
6.2 and 6.3, with random ``scan_in`` data.

=====  ==================================================================  ==================================================
Step   Stimulus                                                            Expected
=====  ==================================================================  ==================================================
8      ``test_mode`` and ``scan_en`` rise, one idle cycle, four pulse      No check
       cycles
9      Three patterns of 16 shift cycles, each followed by a capture of    No check
       five cycles with one or two PLL pulses in turn
10     The pin resets fall in an idle cycle, ``test_mode`` falls 7.4 ns    The block restarts as in every run, frame 0 goes
       later, and ``scan_en`` falls in the next idle cycle                 to BASE0, and the end-of-run checks pass
=====  ==================================================================  ==================================================

From each entry until the functional reset after its exit the tester owns
``fm_grant``. The pulse count of each capture at the OCC outputs is checked
by the OCC simulation, and the chains by the shift simulation
(Capricorn-FBC clocking and test specification, sections 8 and 9.2).

8 Four-state check after reset
==============================

``fbc_xcheck_tb`` runs in the four-state simulator. It asserts all four
resets, releases them with every clock running, waits 500 ns, programs a
4E x 2 frame and sends it. From the release on, ``px_ready``, ``fm_valid``,
``apb_pready`` and ``apb_irq`` must be known at every edge of their clock,
``apb_pslverr`` when a transfer completes, and ``fm_addr`` and ``fm_data``
while ``fm_valid`` is high. The run fails if the frame makes no write within
6 us, because the data outputs would then be unchecked. It prints
``XCHECK PASS`` as its last line, or ``XCHECK FAIL`` and exits with a
non-zero status.

9 Formal check of the register file
===================================

The register file ``fbc_registers`` is checked alone with SymbiYosys where
a settings load and a COMMIT meet, which the testbench cannot place to the
cycle from the ports. The harness ``fbc_registers_formal`` holds the unit
as ``dut``, sees it only at its ports and constrains its inputs by
assumptions. Its properties are taken from the Capricorn-FBC design
specification, section 9, and the Capricorn-FBC interface specification,
sections 2.3, 4.2 and 4.3. The harness is read with the slang front end of
Yosys, because the package's reset set is written as a named assignment
pattern.

9.1 Timing
----------

The check counts ``clk`` edges, and every input is sampled at an edge.
The harness keeps its own two-flop copy of ``load_request``, the
synchronized request, and uses the following rules.

- A load request reaches the APB domain at the second edge at which
  ``load_request`` is sampled high.
- A load is in progress in every cycle in which the synchronized request or
  ``load_acknowledge`` is high. It starts in the cycle after the request
  reaches the APB domain and ends at the edge at which the acknowledge
  falls.
- A write takes effect before its transfer completes. The harness places
  this at the edge that ends the wait state.
- A COMMIT (a write of COMMIT with bit 0 set) is due from the cycle after it
  takes effect. It is copied at the edge that ends its first due cycle in
  which no load is in progress, and it takes the staged set as it stands at
  that edge, including a write that takes effect at the same edge.

A COMMIT in the same cycle as a load request is thus a COMMIT that takes
effect at the edge at which the request reaches the APB domain.

9.2 Assumptions
---------------

The inputs of the unit are constrained as given in the following table.
Every other input is free in every cycle.

==============================================  ====================================================
Input                                           Assumption
==============================================  ====================================================
``rst_n``                                       low in the first two cycles and high after them
``apb_psel``, ``apb_penable``                   ``apb_psel`` low in reset. A setup cycle is followed
                                                by access cycles with ``apb_penable`` high until
                                                ``apb_pready`` is high, and ``apb_penable`` is low
                                                in every other cycle
``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``   held from the setup cycle until the transfer
                                                completes, otherwise free
``load_request``                                low in reset. It rises only in a cycle in which
                                                ``load_acknowledge`` is low and falls only in one
                                                in which it is high
==============================================  ====================================================

The core side is modelled by the last row alone. ``core_clk`` is much
faster than ``apb_clk``, so the request may change in the first cycle that
the acknowledge allows.

9.3 Assertions
--------------

The assertions are given in the following table. They hold in every cycle
from the release of ``rst_n``. Assertions 1 and 3 check the committed set
at the port, and assertion 2 checks it against the set that the COMMITs
give by the rules of section 9.1.

===  ========================================================================
No.  Assertion
===  ========================================================================
1    ``committed`` keeps the value of the load's first cycle in every cycle
     in which a load is in progress
2    ``committed`` equals the reset set after reset and changes only where
     a COMMIT is copied, to the staged set of that edge
3    In every cycle in which ``load_acknowledge`` is high, ``committed`` is
     the set of the load's first cycle
4    A COMMIT that takes effect one edge before the request reaches the APB
     domain is copied at that edge, so the load takes the new set
5    A COMMIT that takes effect at the edge at which the request reaches the
     APB domain, or one edge later, is still due in every cycle of the load
6    A read of COMMIT or STATUS returns COMMIT_PENDING as 1 when a COMMIT
     was due in both cycles of its access phase, and as 0 when none was.
     A write of COMMIT completes without ``apb_pslverr``
7    Every transfer has exactly one wait state
8    ``load_acknowledge`` rises only while the synchronized request is high,
     falls only while it is low, and follows it within one cycle
===  ========================================================================

Assertion 6 leaves out reads whose access phase sees COMMIT_PENDING
change, because the interface specification does not say which of the two
cycles a read samples. A FRAME_SIZE write is taken as refused when its
transfer completes with ``apb_pslverr`` high, so the refusal rule itself is
left to the reset_apb run (section 6).

9.4 Cases and covers
--------------------

Each case of a COMMIT near a load request has a cover, as given in the
following table. Step 0 is the first cycle, and steps 0 and 1 are in
reset. Every cover was reached within the 24 steps of the cover task.

=====  ====================================================================  =====
No.    Cover                                                                 Step
=====  ====================================================================  =====
1      COMMIT one edge before the request reaches the APB domain, and the    8
       load takes the new set
2      COMMIT at the edge at which the request reaches the APB domain        4
3      COMMIT one edge after that edge                                       4
4      As 2, with COMMIT_PENDING read as 1 while the acknowledge is high     7
5      As 2, with a staged write during the load and the COMMIT copied at    8
       its end, changing the committed set
6      As 2, with the COMMIT copied at the edge at which a BASE0 write       8
       takes effect
7      As 3, with the COMMIT copied after the load, changing the committed   8
       set
=====  ====================================================================  =====

9.5 Proof
---------

The assertions are proved for every reachable state, with no bound, by
the property-directed reachability engine of ABC (``abc pdr``).
k-induction does not close, even at a depth of 20, because a state in
which the unit's staged set or waiting COMMIT differs from the harness's
copy can last for any number of cycles without showing at a port.
Assertion 2 is split by field into three tasks, each of which also proves
every other assertion, because one proof of all 229 bits takes several
times longer. The tasks are given in the following table with their times
on four threads.

=========  ===================================================  =============  ========
Task       Fields of assertion 2                                Engine         Time (s)
=========  ===================================================  =============  ========
kernels    KR, KG, KB                                           ``abc pdr``    22
addresses  LINE_PITCH, BASE0, BASE1                             ``abc pdr``    15
others     ENABLE, TEXT_EN, WIDTH, HEIGHT, RC_OFFSET,           ``abc pdr``    32
           RC_SHIFT, RC_QMIN
cover      none                                                 smtbmc, yices  1
=========  ===================================================  =============  ========

The four tasks run in parallel and take 33 s together. A task that
fails, stays undecided or passes its timeout of 300 s fails the check, and
so does a cover that is not reached.

The check was seen to fail on a copy of the unit in which a waiting COMMIT
was held back by the acknowledge alone, not by the synchronized request,
so that the COMMIT wins over a request that reaches the APB domain at the
same edge. The three proof tasks failed within 4 s. The others task gave a
trace of 9 cycles in which a COMMIT takes effect at the edge at which the
request reaches the APB domain and ``committed`` changes at the next edge,
failing assertions 1, 2 and 3 at step 8. The kernels and addresses tasks
failed assertion 6 at step 7. An unchanged copy of the unit passed.

9.6 Limits
----------

The check does not cover the following.

- A reset after the first two cycles. A reset that meets a load or a
  waiting COMMIT is left to the reset_apb run.
- A request that falls before it is acknowledged, as a datapath reset can
  make it. The assumption of section 9.2 rules it out.
- The synchronizer's metastability and the core side's sampling of the set.
  The synchronizer is taken as two ideal flops, so each edge at which the
  real one can pass a request is one of the cases of section 9.4.
- The interrupt, the status counts, ``displayed_buffer`` and every read
  value but COMMIT_PENDING.

10 Open points
==============

The following are not checked by these runs.

- ENGINE_COUNT = 4.
- Function across the shifting test entry of the Capricorn-FBC clocking
  and test specification, section 6.2. That entry shifts the core and
  frame-memory flops of a netlist, so the capture session uses the entry
  with ``scan_en`` low that the same section gives for captures alone.

Two mutants of the sign-off command's draw over all modules survive every
run, and the command could not decide within its time that they change no
output. Neither can change an output, for the following reasons.

- The colour history cleared at the last pixel of a slice line whether or
  not the pixel is valid. The flag that marks the last pixel holds only
  until the next valid pixel, and the history is already empty while it
  holds, so the extra clears change nothing.
- Bit 4 of the even pixel that the reconstructed-line writer holds for
  its pair, inverted at the register's output and so also on its hold
  path. An engine delivers a pixel every second core cycle, so the
  register holds for exactly one cycle between an even pixel and its odd
  partner, and the two inversions cancel.

11 Running
==========

The make targets of ``tb/bench.mk`` and ``tb/formal/formal.mk`` are given
in the following table. They run from the project's root. The testbench
targets use at most two threads and write to ``build/tb``, and ``formal``
uses at most four and writes to ``build/formal``. The simulator's command
is defined in ``tools/``.

=========  ==========================================================================
Target     Action
=========  ==========================================================================
bench      builds the testbench in Verilator (``--binary --timing``) and runs the
           twelve runs, printing one verdict line each
sim        runs the twelve runs in the four-state simulator
xcheck     runs the four-state check of section 8
formal     runs the proof and cover tasks of section 9 and prints ``FORMAL PASS``
           only when every task passed
=========  ==========================================================================

Every memory is clocked through a clock gate opened by its access enable,
so a memory model sees no edge in an idle cycle and its read data holds
instead of turning unknown. To show that no reader takes read data after
an idle cycle, the four-state runs are repeated with a simulation model of
``fbc_memory_clock_gate`` that leaves the memory clock ungated
(``verify/``), so the memory models turn idle read data unknown again.
The targets are given in the following table. They write to
``build/tb/open-gates``.

=================  =========================================================================
Target             Action
=================  =========================================================================
sim-open-gates     runs the twelve runs of ``sim`` with the memory clocks ungated
xcheck-open-gates  runs the four-state check of section 8 with the memory clocks ungated
=================  =========================================================================

Both pass on the RTL of release 1.2, as do ``bench``, ``sim`` and
``xcheck`` with the gates. They were seen to fail on a copy of the RTL in
which the rate buffer's output register takes the macro's read data
cycles after the read: ``sim-open-gates`` failed the workload and grant
runs with unknown ``fm_data``, while the gated ``sim`` passed them.
``xcheck-open-gates`` makes only six writes and does not reach that fault.

A run's verdict is its last line, which must be the pass line, with no
failure line and a zero exit status. A log that grows past 100 MB ends its
run.

12 Checks of the routed layout
==============================

Beside the sign-off command, the project judges the routed layout with the
checks given in the following table (``make own-checks``, and ``make
check-handoff`` for the hand-off views). Each passed on the layouts of
release 1.3 (runs R23 and R24), and was seen to fail on the bad input
named in the table. The clock check, the outline and chain check and the
scan shift simulation also run on each metal-only ECO's layout and netlist
(``make eco-checks``), and passed on both rehearsals (runs R21 and R22).

=================  ===========================================  =========================================
Check              What it judges                               Seen to fail on
=================  ===========================================  =========================================
check-clocks       skew under 80 ps and insertion under         the placed layout without clock trees
                   350 ps of core_clk and fm_clk, from the      (skew 9,108 ps); the check without its
                   pin through the OCC, in func and capture     SPEF read back (59,257 drivers of loaded
                   at SS and FF, on extracted wires             nets without parasitics)
check-final        outline and aspect, utilization, SLVT        the grid's layout before placement, whose
                   share, macros, channels, pins, routing       chains are not stitched; for the compact
                   layers, 16 chains balanced to one flop,      outline, the band candidate's layout and a
                   with no clock tree cell on a scan hop;       layout with engine 1's rate buffer turned
                   rate buffers in facing columns, or in the    to face west; the release 1.2 layout, whose
                   compact outline in one column east of the    scan hop through a CKINVDCx20 it now stops
                   macro row facing east                        on
check-spares-bad   the spare census, which runs after every     seven faults planted in the placed
                   stage of the flow and stops it when a        database: a spare gate moved by one site,
                   spare is removed, moved, resized or          resized, its output on a logic net, its
                   connected (specification, section 13.2)      input on a logic net, a spare flop's D
                                                                untied, an unlisted spare, a spare removed
scan-sim           every chain traced and shifted on the        one SI moved to another chain, and one
                   routed netlist (clocking and test            SE tied low
                   specification, section 9.2)
xcheck-netlist     no unknown control output after reset,       the ``px_ready`` output buffer's input
                   on the routed netlist                        left open
check-feed         the IR check's feed points are the layout's  the former feed points, and an offset
                   M9 straps at an offset of the chip's         that feeds 42 straps against the
                   contacts that feeds the fewest of them       fewest, 32
equiv-final        routed netlist equal to the RTL in two       one AND2 changed to an OR2 (undecided
                   chained proofs, three for the speed grade,   after the budget, so failed), also in
                   whose chain goes through the release         the grade's netlist
                   outline's netlist
check-shift-       every SDFH and SDFL cell of the kit stores   a Liberty copy in which D matters at SE =
exception          SI and not D at SE = 1 (all inputs); every   1, SI does not, a function is cut short
                   scan flop's SE pin reaches ``scan_en``       or a cell is missing; netlist copies with
                   through buffers and inverter pairs, and      one SE pin tied low, driven by logic or
                   the shift SDC holds ``scan_en`` at 1         inverted; an SDC without the case
                                                                (``make check-shift-exception-bad``)
check-shift-stop   the flow's test-mode repairs stop on a       (the probe itself passes only when the
                   register that no clock reaches               repairs' check stops, with the register
                                                                gates shut: 6,790 unclocked pins)
idle-power         power of the waiting block between bursts    a missing SPEF, an empty or short idle
                   on the routed netlist and the sign-off's     window, a DEF that the sign-off did not
                   SS parasitics (power/README.rst)             extract, parasitics of another layout
check-handoff      LEF against the routed DEF; each model       a model without the hold arc of
                   against the flat netlist within 2% or        ``px_data[3]``, a LEF without the VDD M8
                   3 ps; each SDC read back in OpenROAD         shapes, an SDC naming an unknown pin, a
                   within 2% or 3 ps of the sign-off's slack    readback 4 ps off the sign-off's setup
=================  ===========================================  =========================================

