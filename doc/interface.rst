.. -----------------------------------------------------------------------------
.. interface.rst : Capricorn-FBC ports, registers and reset behaviour
.. -----------------------------------------------------------------------------

=======================================
Capricorn-FBC interface specification
=======================================

1 Ports
=======

The block has the ports given in the following table. Port names use the
prefix of their interface. Budgets count from the mean clock arrival at the
port registers, and every minimum delay is 0 ns.

================  =====  ===========================================  =========  ========  ==================
Interface         Edge   Port                                         Direction  Clock     Budget (ns)
================  =====  ===========================================  =========  ========  ==================
Pixel             west   ``px_valid``                                 in         px_clk    input 1.35
Pixel             west   ``px_data[119:0]``                           in         px_clk    input 1.35
Pixel             west   ``px_sof``, ``px_eol``                       in         px_clk    input 1.35
Pixel             west   ``px_ready``                                 out        px_clk    output 1.5
Frame memory      east   ``fm_valid``, ``fm_addr[23:0]``,             out        fm_clk    output 0.5
                         ``fm_data[63:0]``
Frame memory      east   ``fm_grant``                                 in         fm_clk    input 0.45
APB               south  ``apb_psel``, ``apb_penable``,               in         apb_clk   input 4.0
                         ``apb_pwrite``, ``apb_paddr[11:0]``,
                         ``apb_pwdata[31:0]``
APB               south  ``apb_prdata[31:0]``, ``apb_pready``,        out        apb_clk   output 4.0
                         ``apb_pslverr``, ``apb_irq``
Test              south  ``test_mode``, ``scan_en``,                  in         scan_clk  test modes
                         ``occ_two_pulses``, ``scan_in[15:0]``
Test              south  ``scan_out[15:0]``                           out        scan_clk  test modes
Clocks            south  ``core_clk``, ``fm_clk``, ``px_clk``,        in         none      none
                         ``apb_clk``, ``scan_clk``
Resets            south  ``px_rst_n``, ``core_rst_n``, ``fm_rst_n``,  in         none      asynchronous
                         ``apb_rst_n``
================  =====  ===========================================  =========  ========  ==================

``test_mode`` is 0 in functional operation. The test ports and the
tester's protocol are specified in the Capricorn-FBC clocking and test
specification.

2 Protocols
===========

2.1 Pixel port
--------------

A beat is transferred at a rising edge of ``px_clk`` at which ``px_valid``
and ``px_ready`` are both high. The host holds a beat and ``px_valid``
until the beat is transferred. ``px_ready`` comes from a register and can
fall in any cycle. The beat's pixel layout is given in the design
specification, section 3.

Every transferred beat reaches the frame store without further ``px_clk``
edges, because the FIFO entry and its Gray write pointer are written on
the edge that transfers the beat. The clock can therefore stop right after
the last beat of a frame.

``px_ready`` falls when the FIFO is full. This happens at a ``px_sof``
while the settings for the new frame load (about 80 ns), whenever the
engines fall behind the host, while an early ``px_sof`` waits for the zero
fill of the frame it cuts short (up to 4.1 ms for a full-size frame), and
while the APB domain is in reset at a ``px_sof``.

2.2 Frame-memory port
---------------------

A word is written at a rising edge of ``fm_clk`` at which ``fm_valid`` and
``fm_grant`` are both high. ``fm_grant`` must be high in at most one cycle
of any four consecutive cycles. ``fm_grant`` goes to a register only, so
``fm_valid``, ``fm_addr`` and ``fm_data`` stay unchanged in the cycle after
a write, which the store never grants. The next word is presented in the
cycle after that at the earliest. The block never withdraws a word that
it presents until the word is written.

``fm_addr`` is a 64-bit word address. The frame-store layout is given in
the design specification, section 7. Each engine writes the words of its
slice in address order, and the order between engines is free. If
LINE_PITCH is less than E x L the slices of one row overlap, and which
stream's word is kept is free as well.

2.3 APB
-------

The port is an APB slave with 12-bit byte addresses and 32-bit data. A
transfer has one wait state. ``apb_pready`` is low in the first cycle of
the access phase and high in the second, with ``apb_prdata`` and
``apb_pslverr`` valid in that cycle. ``apb_rst_n`` holds the register file
until the second rising ``apb_clk`` edge after the pin rises, and a
transfer whose setup phase is sampled at the first of these edges has two
wait states. A read returns the register as it stands in the first cycle
of its access phase. A write takes effect before the transfer completes.
An address that is not a multiple of 4 is outside the register map.
``apb_pslverr`` is high for an address outside the register map and for a
refused write. ``apb_irq`` is high while any bit of IRQ_STATUS is set
whose IRQ_ENABLE bit is set.

3 Frame-store layout
====================

A frame of W x H pixels is stored as H rows. Row y holds E slice lines of
L = ceil(W / (8E)) words each. At 2,880 x 1,800 and E = 3 a row is 360
words and a frame 648,000 words (5.2 MB). Frames alternate between BASE0
and BASE1, so that the panel side can read one frame while the next is
written. STATUS.LAST_BUFFER gives the buffer of the last completed frame,
and the first frame after a datapath reset goes to the other buffer, as
LAST_BUFFER stands when the frame's settings load
(design specification, section 7).

4 Registers
===========

4.1 Register map
----------------

The registers are given in the following table. Offsets are byte
addresses, and every register is 32 bits wide. Bits that the table does
not name read 0 and ignore writes. A write to ID or STATUS is ignored,
without ``apb_pslverr``.

======  ============  ======  ===========  =========================================================
Offset  Name          Access  Reset        Fields
======  ============  ======  ===========  =========================================================
0x000   ID            RO      0x46424301   identification
0x004   CTRL          RW      0x00000003   [0] ENABLE, [1] TEXT_EN
0x008   FRAME_SIZE    RW      0x07080B40   [11:0] WIDTH, [26:16] HEIGHT
0x00C   LINE_PITCH    RW      0x00000168   [23:0] words from one row to the next
0x010   BASE0         RW      0x00000000   [23:0] word address of buffer 0
0x014   BASE1         RW      0x000A0000   [23:0] word address of buffer 1
0x018   RC            RW      0x00050000   [15:0] RC_OFFSET (signed), [19:16] RC_SHIFT,
                                           [27:24] RC_QMIN
0x020   KR_LO         RW      0x00010000   taps 0 to 7 of KR, tap t in bits 4t+3 to 4t
0x024   KR_HI         RW      0x00000000   [3:0] tap 8 of KR
0x028   KG_LO         RW      0x00010000   taps 0 to 7 of KG
0x02C   KG_HI         RW      0x00000000   [3:0] tap 8 of KG
0x030   KB_LO         RW      0x00010000   taps 0 to 7 of KB
0x034   KB_HI         RW      0x00000000   [3:0] tap 8 of KB
0x040   COMMIT        RW      0x00000000   write [0] = 1 to commit, read [0] COMMIT_PENDING
0x044   STATUS        RO      0x00000002   [0] COMMIT_PENDING, [1] LAST_BUFFER,
                                           [15:8] LOAD_COUNT, [31:16] FRAME_COUNT
0x048   IRQ_STATUS    W1C     0x00000000   [0] FRAME_DONE, [1] SOF_MISSING, [2] SOF_EARLY,
                                           [3] EOL_ERROR
0x04C   IRQ_ENABLE    RW      0x00000000   the bits of IRQ_STATUS
======  ============  ======  ===========  =========================================================

The registers from CTRL to KB_HI form the staged set. They read back as
written. The committed set has the same fields and the same reset values,
and is not readable. The reset values code a 2,880 x 1,800 frame with
identity kernels into two buffers, so the block works without any APB
access.

4.2 Field rules
---------------

- A write of FRAME_SIZE whose WIDTH is not a multiple of 4E from 4E to
  2,880, or whose HEIGHT is not from 2 to 1,800, is refused with
  ``apb_pslverr`` and leaves the register unchanged.
- An RC_QMIN above 10 acts as 10.
- A write of COMMIT with bit 0 set copies the staged set into the
  committed set in the next ``apb_clk`` cycle, unless a settings load is in
  progress. It then waits with COMMIT_PENDING set until the load ends, and
  copies the staged set as it stands at that time. Software should wait for
  COMMIT_PENDING to clear before it changes the staged set again.
- LOAD_COUNT counts settings loads modulo 2^8, one for every frame that
  starts, so software can tell when the set that it committed has been
  taken. A load is counted when its request reaches the APB domain, which
  fixes its set. A load that ``core_rst_n`` or ``fm_rst_n`` cuts short may
  or may not be counted, so software must not rely on its count.
  FRAME_COUNT counts completed frames modulo 2^16. FRAME_DONE is set once
  for every completed frame, after its last word has been written on every
  slice. A completed frame changes FRAME_COUNT, LAST_BUFFER and FRAME_DONE
  at the same ``apb_clk`` edge, and the cycle that this edge starts is the
  cycle of the change in section 4.3. If FRAME_DONE is the only bit enabled
  and was clear, ``apb_irq`` rises at that edge.
- SOF_MISSING, SOF_EARLY and EOL_ERROR are set by the input framer as the
  design specification, section 4, gives.
- ``apb_clk`` must run while a frame can complete or an input error can
  arise. Events cross to the register file as toggles, so two events of
  one kind that come while ``apb_clk`` is stopped cancel and are lost.

4.3 Requests that meet
----------------------

The outcomes where two requests meet on one register or resource are given
in the following table.

=============================================  ============================================================
Case                                           Outcome
=============================================  ============================================================
IRQ_STATUS write of 1 and an event on the      The bit stays set
same bit in the same cycle
Read of STATUS whose second access cycle is    The read returns the value before the change
the cycle that a count or LAST_BUFFER changes
COMMIT while a settings load is in progress    Deferred until the load ends (section 4.2)
Load request and COMMIT in the same cycle      The request is served first and the COMMIT waits
``px_sof`` at the FIFO head while a COMMIT     The frame takes the set that was committed when the load
waits or is written                            request reached the APB domain
Staged write while COMMIT_PENDING is set       The commit takes the staged set as it stands when it runs
Two streams on the frame-memory port           Round robin, order free
Two slices on one frame-store address          Order free (LINE_PITCH less than E x L only)
=============================================  ============================================================

5 Resets
========

Each reset pin is asserted asynchronously and released synchronously in
every domain that it clears (design specification, section 10.2). No port
accepts a transfer while the logic behind it is in reset. What each reset
does alone is given in the following table.

============  ===================================  ===================================  ===============================  ===========================================
Reset alone   Pixel port                           Frame-memory port                    APB                              Data and settings
============  ===================================  ===================================  ===============================  ===========================================
px_rst_n      ``px_ready`` low from the first      unaffected                           unaffected                       Unaffected. Beats already accepted are
              rising ``px_clk`` edge after                                                                               processed. A host that restarts a frame with
              assertion to release                                                                                       ``px_sof`` gets SOF_EARLY and a zero-filled
                                                                                                                         end of the old frame
core_rst_n    ``px_ready`` low from assertion to   ``fm_valid`` low from assertion;     unaffected; registers keep       Every frame in flight is lost, FIFO content
              release                              writes resume with the next frame    their values and no event is     too. A frame whose last word was written
                                                                                        raised, except for a frame       is reported. The datapath waits for a
                                                                                        completed before the reset       ``px_sof``, and the next frame goes to the
                                                                                                                         buffer that LAST_BUFFER does not name when
                                                                                                                         the frame's settings load
fm_rst_n      as core_rst_n                        as core_rst_n                        as core_rst_n                    as core_rst_n
apb_rst_n     a ``px_sof`` waits at the FIFO       unaffected                           ``apb_pready`` low from          Registers return to their reset values.
              head until the release, and                                               assertion to release             Frames keep their settings. A load that
              ``px_ready`` falls once the FIFO                                                                           meets the reset is repeated and takes either
              is full                                                                                                    the old or the reset set, never a mix
============  ===================================  ===================================  ===============================  ===========================================

``px_rst_n`` alone clears ``px_ready`` at a rising ``px_clk`` edge, the
first after assertion or, if the assertion falls within that edge's setup
time, the second. ``px_ready`` therefore changes only just after an edge,
as in normal operation, and a beat offered at an edge is transferred
exactly when ``px_ready`` was high before that edge. After a release,
``px_ready`` rises within four ``px_clk`` cycles if the FIFO has room, and
a beat offered in the first cycle with ``px_ready`` high is accepted. The first APB transfers after ``apb_rst_n`` are given in
section 2.3. A ``px_rst_n`` pulse with ``px_clk`` stopped leaves the FIFO
and its pointers as they are, and the clock may restart at any time after.

Events are reported from the release of ``apb_rst_n``. A frame whose last
word is written while ``apb_rst_n`` is low is not reported: after the
release FRAME_COUNT, LAST_BUFFER and the FRAME_DONE bit keep their reset
values until the next frame completes. A frame whose last word is written
at a rising edge of ``fm_clk`` after the release is reported as usual. An
input error found while ``apb_rst_n`` is low sets no IRQ_STATUS bit, and
one found three or more ``core_clk`` cycles after the release is reported.
