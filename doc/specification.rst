.. -----------------------------------------------------------------------------
.. specification.rst : Capricorn-FBC design specification
.. -----------------------------------------------------------------------------

==========================================
Capricorn-FBC frame-buffer compressor
==========================================

1 Design
========

Capricorn-FBC takes the host image of a 2,880 x 1,800 tablet OLED panel at
120 Hz, renders it from the RGB stripe layout into the panel's RG/BG diamond
layout, and compresses it to 8 bits per pixel into an external frame store.
It is one flat block named ``capricorn_fbc`` on ASAP7, with five clocks,
three modes, about 48,000 cells and twelve SRAM macros at the chosen engine
count. Data flows west to east.

The host bursts each frame over eDP at four pixels per ``px_clk`` cycle
(1.2 Gpix/s) and then lets the link sleep. The block accepts the beats on a
valid/ready port, crosses them to ``core_clk`` through an asynchronous FIFO,
renders them two pixels per core cycle, and hands each rendered pixel to the
slice engine that owns its column. Every engine codes one pixel every two
core cycles and writes its coded lines through its own rate buffer to a
64-bit frame-memory port on ``fm_clk``. Registers are on APB.

The pipeline is given in the following table. Cell counts are those of the
first synthesis (section 14).

======  =============================================  ==========================  ==============================
Stage   Unit (module)                                  Clock                       Memories
======  =============================================  ==========================  ==============================
1       Pixel FIFO (``fbc_pixel_fifo``)                px_clk to core_clk          none, 8 x 122-bit flops
2       Subpixel renderer (``fbc_renderer``)           core_clk                    6 x fakeram_256x128
3       Slice engines (``fbc_slice_engine``)           core_clk                    1 x fakeram_256x128 each
4       Rate buffers (``fbc_rate_buffer``)             core_clk to fm_clk          1 x fakeregfile_128x64 each
5       Frame writer (``fbc_frame_writer``)            fm_clk                      none
side    Registers (``fbc_registers``)                  apb_clk                     none
side    Settings loader (``fbc_settings``)             core_clk                    none
side    Clocking and test (``fbc_occ`` and others)     all                         none
======  =============================================  ==========================  ==============================

``ENGINE_COUNT`` (written E below) is the sizing parameter of the package
``fbc_pkg``. It is 3 or 4, and is set to the value whose synthesized cell
count lies nearest 48,000 (section 14).

The ports and registers are specified in the Capricorn-FBC interface
specification. Clocking, the on-chip clock controllers and the reset
synchronizers are specified in the Capricorn-FBC clocking and test
specification.

2 Throughput
============

With E = 3 each engine owns a vertical slice of 960 columns and codes it in
1,920 core cycles a line, which is 1.275 Gpix/s at 850 MHz for the whole
block. The host delivers 2,880 pixels a line in 720 ``px_clk`` cycles
(2.4 us), which is 2,040 core cycles, so the engines keep up with 6% to
spare.

The renderer emits rendered row y-1 in raster order while input row y
arrives, at up to two pixels per core cycle, but each engine consumes only
its own slice at half a pixel per cycle. Each engine therefore buffers the
part of its slice that arrives faster than it codes. For a slice of W
pixels the peak backlog is W x (1 - 0.5 / 1.412) pixels, which is 620
pixels at W = 960 and 465 pixels at W = 720. The slice input ring of
section 6.2 holds 678 and 914 pixels.

The sustained workload of the testbench measures the accepted input rate
with ``px_valid`` held high and prints ``FIGURE throughput_mpix_s N``. The
figure must be at least 1,200.

3 Pixel and frame formats
=========================

3.1 Input pixels
----------------

A beat on ``px_data[119:0]`` carries four pixels, pixel 0 in bits 29:0 and
pixel p in bits 30p+29 to 30p. A pixel holds R in bits 29:20, G in bits
19:10 and B in bits 9:0, each 10 bits. Beat k of a line carries columns 4k
to 4k+3. ``px_sof`` marks the first beat of a frame and ``px_eol`` the last
beat of every line.

3.2 Frame size
--------------

The frame width W is a multiple of 4E from 4E to 2,880 and the height H
runs from 2 to 1,800. The slice width is W/E, so slice e covers columns
e x W/E to (e+1) x W/E - 1. Short frames serve the testbench.

3.3 Rendered pixels
-------------------

A rendered pixel has two 10-bit components. Component 1 is always green.
Component 0 is red where x + y is even and blue where x + y is odd, with x
the column and y the row in the frame. This is the panel's RG/BG diamond:
rows alternate RG, BG and the colours swap at every row. A rendered pixel
is written as the 20-bit value {c0, c1}, c0 in bits 19:10. Two rendered
pixels of columns x (even) and x+1 form a pair, the even pixel in bits
19:0.

4 Frame input and framing
=========================

The FIFO read side delivers beats to the input framer at the head of the
renderer. The framer is idle between frames. A beat with ``px_sof`` starts
a frame once the settings loader has loaded the next settings (section 9).
The framer then counts beats: W/4 beats a line and H lines a frame, as
given by the frame's own settings. The frame structure comes from these
counts alone. The flags are only checked, with the outcomes given in the
following table.

======================================  ==========================================================  ================
Case                                    Outcome                                                     Error bit
======================================  ==========================================================  ================
Beat without ``px_sof`` while idle      Beat is discarded                                           SOF_MISSING
Beat with ``px_sof`` inside a frame     Rest of the frame is completed with zero pixels, then the   SOF_EARLY
                                        beat starts the next frame
``px_eol`` missing on a last beat,      Flag is ignored, data is used as counted                    EOL_ERROR
or set on another beat
Frame with ENABLE = 0                   Its W x H / 4 beats are consumed and discarded, nothing     none
                                        is written, and it takes no frame-store buffer
======================================  ==========================================================  ================

Zero fill supplies input pixels with R = G = B = 0, which are rendered
like any others, at the renderer's input rate and without reading the FIFO.
A frame with ENABLE = 0 that is cut short is not filled: the framer ends it
at once and takes the new frame.
``px_eol`` is checked on every beat that the framer counts into a frame,
including the beats of a frame with ENABLE = 0, but not on discarded beats.
A frame with ENABLE = 0 counts one settings load (STATUS.LOAD_COUNT) and
nothing else: it raises no FRAME_DONE and changes neither FRAME_COUNT nor
LAST_BUFFER. The error bits are in IRQ_STATUS (interface specification,
section 4).

5 Subpixel renderer
===================

5.1 Filter
----------

Each rendered component is a 3x3 shift-add filter of one input channel
around the same column and row. Component 1 filters G with kernel KG.
Component 0 filters R with kernel KR where x + y is even, and B with
kernel KB where it is odd.

A kernel has nine taps t = 3(i+1) + (j+1) for row offset i and column
offset j in -1, 0, +1, so tap 0 is the upper left and tap 4 the centre.
Each tap is a 4-bit code. Code 0 and code 8 give weight 0. Otherwise bit
3 is the sign (1 is negative) and bits 2:0 give k from 1 to 7, for a
weight of 2^(1-k) (1, 1/2 down to 1/64). For channel values C the filter
computes::

    acc = sum over taps of (+/-) (C(x+j, y+i) << (7 - k))

    out = min(max((acc + 32) >>> 6, 0), 1023)

with ``>>>`` an arithmetic shift. acc fits in 21 signed bits. Outside the
frame the nearest pixel is used, so column -1 reads column 0, column W
reads column W-1, row -1 reads row 0 and row H reads row H-1.

After reset every kernel is the identity (code 1 on tap 4, 0 elsewhere).

5.2 Line buffer
---------------

The renderer keeps input rows y-1 and y-2 in six fakeram_256x128 macros,
four pixels of 30 bits in the low 120 bits of each word. Row buffer A
(macros a0 to a2) and row buffer B (b0 to b2) each take three macros, and
macro m of a row holds beats 240m to 240m+239. The two buffers swap roles
at each line. Input row y is written over row y-2 one word behind the
window, so each macro sees at most one access a cycle.

The window reads every stored word once. Rendered row y-1 is produced
while input row y arrives. After the last input row of a frame the last
rendered row is produced from the stored rows with the bottom row repeated.
The first row of the next frame may be stored meanwhile, over the older
row, but each of its words only after the last output row has read the
word that it replaces and the one after it, or has finished.

5.3 Output
----------

The renderer sends rendered pixels in raster order as pairs, one pair a
cycle, on one 40-bit bus shared by the engines, with a valid per engine and
a frame marker on the first pair that each engine receives in a frame.
Each slice line is followed by zero pad pairs up to a multiple of 16 pairs
(32 pixels), so that every slice line starts on a five-word block of the
engine's ring. At W = 2,880 and E = 3 there are no pad pairs, and at E = 4
there are 8 a slice line.

Flow control is by credit. Each engine returns one credit for every pair
slot it frees in its ring, and the renderer sends a pair only while it
holds a credit for that engine. The start credit is the ring's capacity in
pairs (section 6.2). The bus and the credit returns have fixed register
stages, one for about every 60 um of wire.

6 Slice engine
==============

6.1 Overview
------------

Engine e codes slice e of every row, one pixel every two core cycles, in
groups of four pixels. A group g is slice columns 4g to 4g+3, and a slice
line has G = W/(4E) groups. Each slice line is coded independently of the
other slices, and within a slice only from the slice's own previous
reconstructed line, so a decoder can decode every slice line on its own
given the line above.

Each group is coded in normal mode (prediction, quantization and a
variable-length code) or in text mode (indexes into a colour history). A
buffer-model rate control picks the quantizer for every group so that a
slice line never exceeds 8 bits a pixel.

6.2 Line store
--------------

Each engine has one fakeram_256x128 macro. Words 0 to R-1 hold the previous
reconstructed line and the remaining 256 - R words form the slice input
ring. Both regions pack pixels as a continuous stream of 40-bit pairs, pair
n in stream bits 40n+39 to 40n, with stream bit b in word b/128, bit b mod
128. Thirty-two pixels so fill exactly five words.

===============  ===========  ====================  ===========  =====================  ====================
E                Slice width  Reconstructed line R  Ring words   Ring capacity (pairs)  Ring capacity (pixels)
===============  ===========  ====================  ===========  =====================  ====================
3                960          150                   106          339                    678
4                720          113                   143          457                    914
===============  ===========  ====================  ===========  =====================  ====================

The ring is circular over its words. Because every slice line is a whole
number of five-word blocks (section 5.3), every line starts on a word.
The ring's capacity in pairs is the number of 40-bit pairs that fit in its
words, rounded down.

The reconstructed line is written in place while it is read. Each word of
row y-1 is read before the word of row y that replaces it is written.

6.3 Prediction
--------------

Each component is predicted on its own from reconstructed values of the
same slice. For slice column x in row y, let P(x) be the reconstructed
component at column x of row y-1, with P(x) = 512 in row 0 of the frame,
and let Q(x) be the reconstructed component at column x of row y. Then::

    a = Q(x-1), b = P(x), c = P(x-1)          for x >= 1

    a = b = c = P(0)                          for x = 0

and the prediction is the median-adaptive predictor::

    pred = min(a, b)   if c >= max(a, b)
    pred = max(a, b)   if c <= min(a, b)
    pred = a + b - c   otherwise

6.4 Quantization and reconstruction
-----------------------------------

The residual of a component is e = v - pred, with v the rendered value.
For the group's quantizer step q from 0 to 10 the quantized residual is::

    r = e                                          for q = 0

    r = sign(e) x ((|e| + 2^(q-1)) >> q)           for q >= 1

and the reconstructed value is min(max(pred + r x 2^q, 0), 1023). The
next pixel's prediction uses this value, which closes a loop of
prediction, quantization, reconstruction and clamp that is two core cycles
long.

6.5 Text mode and colour history
--------------------------------

Each engine keeps a history of eight 20-bit rendered pixel values, entry 0
the newest. At the start of each slice line every entry is 0. After every
pixel, in both modes, its reconstructed value {c0, c1} is looked up. If it
equals an entry the history is unchanged. Otherwise entries 0 to 6 move to
1 to 7, entry 7 is dropped, and the value becomes entry 0.

Let H(g) be the history after all pixels of groups 0 to g, and H(-1) =
H(-2) the start value. Group g is coded in text mode when TEXT_EN is set
and each of its four rendered values equals an entry of H(g-2). Each pixel
is then coded as the lowest index of an entry equal to it, and its
reconstructed value is its rendered value. Using the history of two groups
back lets the decision run ahead of the two-cycle loop without a stall.
Flat areas and the few colours of text and line art code this way at 13
bits a group.

6.6 Rate control
----------------

The budget of a slice line is 8 bits a pixel, 32 bits a group, B = 32G
bits. Let S(g) be the bits that groups 0 to g take, with S(-1) = S(-2) = 0.
The worst case of a group is 13 bits in text mode and 9 + 8 smax(q) bits in
normal mode, with smax given in the following table.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
q      0   1   2   3   4   5   6   7   8   9   10
smax   11  11  10  9   8   7   6   5   4   3   2
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

For group g the rate control uses what is known two groups back, so that
it runs ahead of the loop like the text decision::

    P = S(g-2)

    U = P + worst(g-1)              (U = P for g = 0)

    F = P - 32 max(g-1, 0)

    qmodel = min(max((F + RC_OFFSET) >>> RC_SHIFT, RC_QMIN), 10)

    qsafe = the least q with U + 9 + 8 smax(q) + 25 (G - 1 - g) <= B

    q(g) = max(qmodel, qsafe)

worst(g-1) is the worst case of group g-1 in its own mode and step. F is
the buffer model's fullness, the bits spent beyond the target. Because
qsafe exists for every group (q = 10 costs at most 25 bits), no slice line
ever exceeds its budget, whatever the image. q(g) is computed in text mode
too, and only its worst case is then 13.

6.7 Variable-length code
------------------------

Every group starts with a mode bit, 1 for text mode. A text group follows
with the four 3-bit indexes of pixels 0 to 3. A normal group follows with
the sizes s0 and s1 as 4-bit values, then for pixels 0 to 3 in order r0 in
s0 bits and r1 in s1 bits, as two's complement. The size sj is the least
width w for which every rj of the group lies in -2^(w-1) to 2^(w-1) - 1,
and 0 when all four are 0. All fields are sent most significant bit first.

A normal group costs 9 + 4(s0 + s1) bits and a text group 13 bits.

6.8 Bit packing
---------------

The bits of a slice line are packed into 64-bit words, the first bit of the
line in bit 63 of its first word. After the last group zero bits are added
up to L = ceil(W / (8E)) words, so every slice line takes exactly L words
(120 at W = 2,880 and E = 3). The engine writes the words to its rate
buffer in order. A full rate buffer stalls the engine.

7 Rate buffer and frame writer
==============================

Each engine's rate buffer is an asynchronous FIFO of 128 words of 64 bits
in a fakeregfile_128x64 macro, written on ``core_clk`` and read on
``fm_clk``, with Gray-coded pointers.

The frame writer drains the rate buffers to the frame-memory port. It
keeps one stream for each engine with its own word, line and frame counts
and its own active settings. Word k of the slice line of row y from engine
e goes to the word address::

    BASE + y x LINE_PITCH + e x L + k        (modulo 2^24)

where BASE alternates between BASE0 and BASE1 from one frame to the next,
counting only frames with ENABLE set. The first frame after a datapath
reset goes to the buffer that STATUS.LAST_BUFFER does not name when the
frame's settings load, so a reset never overwrites the frame on display.
The frame writer keeps the buffer of the last completed frame on the
register file's reset and chooses from it, so a frame completed just
before the reset counts even while its event is still on the way to
LAST_BUFFER. Once a frame's last word is written on every stream, its
event survives a datapath reset. LAST_BUFFER resets to 1, so after a
reset of the whole block the first frame goes to BASE0. Each stream writes its words in address order.
The order between streams is free (round robin in this design). A stream
writes the first word of a frame only after the previous frame is done on
every stream, so that a frame never lands in the buffer of the frame
before last while that frame is still the last complete one. A frame is
done when every stream has written its last word of the frame. The wait is
at most about 1,100 core cycles with full-size frames back to back, and the
rate buffer absorbs the words that queue meanwhile.

The port protocol is given in the interface specification, section 2.2.

8 Registers
===========

The APB register file runs on ``apb_clk`` and holds a staged set of
settings, a committed set, status and interrupt state. APB writes change
only the staged set. A write of COMMIT copies the staged set into the
committed set as one, so a frame always uses a complete set. The register
map is given in the interface specification, section 4.

9 Settings and frame markers
============================

A frame marker travels with the pixels from ``px_sof`` through the FIFO,
the renderer, each engine and the frame writer. Four kinds of unit keep
their own active copy of the settings that they use, and switch to the
pending copy when the marker of the next frame reaches them, as the
following table gives.

===========================  =========================================  ================================================
Unit                         Settings                                   Switches at
===========================  =========================================  ================================================
Input framer                 ENABLE, WIDTH, HEIGHT                      the ``px_sof`` beat at the FIFO head
Renderer output              KR, KG, KB, WIDTH, HEIGHT                  its first output row of the frame
Engine e                     WIDTH, TEXT_EN, RC_OFFSET, RC_SHIFT,       the first pair of the frame that it codes
                             RC_QMIN
Frame writer stream e        BASE0 or BASE1, LINE_PITCH, WIDTH,         its first word of the frame
                             HEIGHT
===========================  =========================================  ================================================

The pending copy is one set in the core domain, held by the settings
loader, with a generation bit that toggles at every load. Every unit
records the generation that it took. When a ``px_sof`` beat reaches the
FIFO head while the framer is idle, the loader waits until every unit has
taken the current pending copy, then requests the committed set from the
APB domain with a four-phase handshake and loads it as the new pending
copy. Only then does the framer take the beat. A set with ENABLE = 0 is
loaded for the framer alone, without a new generation, because no other
unit sees that frame. Each engine keeps the ring position of the next
frame's first pair beside its ring, since the ring words have no spare
bit, and switches when its coder reaches that pair. The FIFO fills meanwhile and
``px_ready`` falls, so no frame starts with an old set.

The committed set is not changed while a load is in progress. A COMMIT
written during a load waits, with STATUS.COMMIT_PENDING set, and takes
effect when the load ends. A frame therefore uses the set that was
committed when its load request reached the APB domain. A load request
and a COMMIT in the same ``apb_clk`` cycle are ordered request first, so
the COMMIT waits. Resets on either side of the handshake are handled as
follows, so that a load never takes a mix of two sets:

- The core side samples the set once the synchronized acknowledge is
  high, and keeps the sample only if the acknowledge is still high three
  core cycles later (the synchronizer depth plus one). Otherwise it drops
  the sample and asks again.
- After a datapath reset the core side raises a request only once the
  synchronized acknowledge has been low for three core cycles, so that a
  handshake left open by the reset has ended on the APB side first.
- While the APB domain is in reset, no load can complete. A ``px_sof``
  then waits at the FIFO head and ``px_ready`` falls when the FIFO is
  full.

In steady state the load takes about 80 ns at the start of a frame and
costs no throughput, because all units have taken the previous set long
before. Back-to-back frames overlap in the renderer and the engines, each
unit running on its own copy.

10 Clocks, modes and resets
===========================

10.1 Clocks
-----------

The clocks are given in the following table. Each SDC clock is created on
the input port of the same name. Within the range of each functional clock
the block works and keeps up with a host that sends a beat in every
``px_clk`` cycle, and timing is closed at the top of each range.

=========  =================================  =========  ==================  ===========  =================  ==============
Clock      Source                             Frequency  Range               Period (ns)  Setup uncertainty  Modes
=========  =================================  =========  ==================  ===========  =================  ==============
core_clk   PLL A through ``u_core_occ``       850 MHz    800 to 850 MHz      1.176        0.0353             func, capture
fm_clk     PLL B through ``u_fm_occ``         1.0 GHz    600 MHz to 1.0 GHz  1.000        0.030              func, capture
px_clk     eDP receiver through a clock mux   300 MHz    up to 300 MHz       3.333        0.100              func
apb_clk    SoC fabric through a clock mux     100 MHz    80 to 100 MHz       10.000       0.300              func
scan_clk   tester                             100 MHz    test only           10.000       0.300              shift, capture
=========  =================================  =========  ==================  ===========  =================  ==============

The lower ends of ``core_clk`` and ``fm_clk`` are given for ``px_clk`` at
300 MHz and scale with it. ``core_clk`` must be at least 1,920 / 720 =
2.67 times ``px_clk``, so that the engines code a line in the time that the
host takes to send it (section 2). ``fm_clk`` must be at least twice
``px_clk``, because the E x L = 360 words of a full-width row take 1,440
``fm_clk`` cycles at one grant in four, and the host sends a row in 720
``px_clk`` cycles. Below these ratios the block still works, but
``px_ready`` throttles the host.

Events cross to ``apb_clk`` as toggles, and the register file takes three
``apb_clk`` cycles to settle one (two synchronizer stages, then the cycle
that registers the change and the buffer bit beside the frame-done
toggle). Each toggle must therefore stay unchanged for three ``apb_clk``
periods. Frame-done toggles change at least 40 ``fm_clk`` cycles apart,
and the input framer's hold-off keeps the error toggles of one kind at
least 32 ``core_clk`` cycles apart. ``apb_clk`` must be at least 3/40 of
``fm_clk`` and 3/32 of ``core_clk``, which is 80 MHz at the top of their
ranges, and 94 MHz for the 1.0 GHz speed grade's ``core_clk``.

Hold uncertainty is 0.010 ns on every clock. All functional clocks are
asynchronous to each other. The modes are func, shift and capture, each
with its own SDC.

10.2 Resets
-----------

Each functional domain has an active-low reset pin. A reset is asserted
asynchronously and released through a synchronizer on the clock of the
flops that it clears. Where flops must clear on the reset of another
domain, the resets are combined before a synchronizer of the destination
clock, so every release is timed against the clock of the flops released.
The synchronizers are given in the following table.

=========================  ===========  ======================================  ============================================
Synchronizer               Clock        Asserted by                             Clears
=========================  ===========  ======================================  ============================================
u_px_reset_sync            px_clk       px_rst_n, core_rst_n, fm_rst_n          px_ready alone, at a px_clk edge
u_px_fifo_reset_sync       px_clk       core_rst_n, fm_rst_n                    FIFO write pointer, its Gray copy, the
                                                                                read pointer's synchronizer and
                                                                                px_ready, at once
u_core_reset_sync          core_clk     core_rst_n, fm_rst_n                    FIFO read side and its pointer, framer,
                                                                                renderer, engines, settings loader,
                                                                                rate-buffer write sides
u_fm_reset_sync            fm_clk       core_rst_n, fm_rst_n                    frame writer, rate-buffer read sides,
                                                                                fm_valid
u_core_event_reset_sync    core_clk     apb_rst_n                               error event toggles
u_fm_event_reset_sync      fm_clk       apb_rst_n                               frame writer's completed-frame backlog,
                                                                                done spacing, buffer of the last
                                                                                completed frame, frame-done toggle and
                                                                                its buffer bit
u_apb_reset_sync           apb_clk      apb_rst_n                               register file, apb_pready
=========================  ===========  ======================================  ============================================

The core and frame-memory domains form one datapath and are reset together,
because the rate buffers and the frame writer's counts must agree with the
engines. ``px_rst_n`` alone only holds ``px_ready`` low: the FIFO keeps the
beats that it has accepted, and its pointers clear only with the datapath,
so no accepted beat is lost and no load in progress loses its ``px_sof``
beat. It clears ``px_ready`` at a ``px_clk`` edge, never between edges,
because the write side that ``px_ready`` gates is not in that reset. The toggles that carry events to the register file belong to the
register file's reset, so a datapath reset raises no event and an APB reset
restarts both ends of every event crossing together. The sending toggles
clear at the first edge of their own clock after ``apb_rst_n`` falls, and
the register file's synchronizers stay clear until its release, so
``core_clk`` and ``fm_clk`` must run while ``apb_rst_n`` is asserted.
Those clears end at the second rising edge after the pin rises. A frame's
completion passes one register more before it enters the frame writer's
backlog, so a frame whose last word is written at the first ``fm_clk``
edge after the release, or later, is counted, also when a datapath reset
follows it within the next ``fm_clk`` cycle, and one written at an edge
before it is not. An input error registered at the second ``core_clk``
edge after the release, or later, reaches its toggle after the clear
(interface specification, section 5).
Logic behind the synchronizers uses synchronous reset. Both pointers of
every crossing and the handshake outputs ``fm_valid`` and ``apb_pready``
clear asynchronously, as does ``px_ready`` on a datapath reset, so no port
accepts a transfer after a reset asserts and no pointer pair is left half
reset, even with a clock stopped. A flop cleared asynchronously reaches
through logic only flops that the same reset pin clears, or data
registers that no reset clears and that cleared state qualifies.
Otherwise one edge could take part of a transfer. What each reset does alone, seen at the ports, is given in the
interface specification, section 5.

10.3 Clock gates
----------------

Every memory port is clocked through a clock gate of its own
(``fbc_memory_clock_gate``, an ICGx1 with its test enable tied low),
opened by that port's access enable: one gate for each fakeram_256x128
macro, and one each for the write and read port of each
fakeregfile_128x64 macro. A memory so sees a clock edge only in a cycle
with an access, in every mode. Its read data then holds after an idle
cycle instead of turning unknown, and the design never relies on this,
because every reader takes a memory's read data only in the cycle after
the read.

Synthesis turns register enables into clock gates (ICGx2) where at least
8 register bits share an enable, with at most 32 bits behind one gate, and
keeps the multiplexer of smaller sets and of enables that are late or have
no timing. Each such gate's test enable is driven by ``scan_en``, so every
flop is clocked in shift and the enables are tested in capture. The gates
are sinks of the one balanced tree of their clock, and the gated flops are
balanced against the others. How the trees take the gates is given in the
clocking and test specification, section 2.7.

11 Timing budgets
=================

Setup is closed at SS 0.63 V 100 C with 5% OCV, and hold at SS and FF. The
budgets that shape the RTL are the following.

- The engine loop of prediction, quantization, reconstruction and clamp
  takes two cycles (2.35 ns). It is the only path class allowed SLVT
  beyond the clock tree, and SLVT stays at most 28% of cells.
- ``fm_grant`` arrives 450 ps into a 1.0 ns cycle and goes to one flop near
  the east pins.
- The 120-bit line-buffer reads are registered beside each macro before the
  window logic.
- The renderer's bus to the engines has a register stage about every
  60 um.
- ``core_clk`` and ``fm_clk`` have skew under 80 ps and insertion delay
  under 350 ps from the pin through the OCC, in func and capture.

12 Test
=======

All flops are on sixteen scan chains whose lengths differ by at most one
flop, except the OCCs' control flops and the reset synchronizers, which
are listed with their reasons by the scan script. ASAP7's scan flop has no
asynchronous clear, so every asynchronously cleared functional flop gets a
scan mux in front of a resettable flop and stays on a chain, which keeps
the FIFO and rate-buffer pointers testable. ``test_mode`` holds every
asynchronous clear inactive. A lockup latch is placed wherever a chain
passes from one clock tree to another. Flops are swapped after synthesis
and chains stitched by location after the first global placement, by the
project's own layout scripts (Capricorn-FBC clocking and test
specification, section 9). Once the trees stand the chains are stitched
again in order of clock leaf, where the output of a register clock gate
counts as a leaf of its own, so that few shift hops cross from one leaf
to another.

13 Floorplan
============

The die is 250.56 x 166.86 um, with the core 1.62 um inside it east and
west and 1.08 um north and south. The core was sized at 56% starting
utilization on the scan netlist of the RTL freeze and stays at that size
(flow setting ``frozen_core``). The netlist of release 1.2, whose clock
gates replace most enable multiplexers, starts at 54.1% in it, and at
62.7% in the compact outline, which was sized at 65%. The nine fakeram_256x128 macros stand
in one row along the north edge of the core, the six of the renderer from
the west and the three line stores of the engines east of them, with
routing channels between facing pin edges. The three rate buffers stand
south of the last line store as two facing columns. The logic fills the
band south of the macro row, in regions from west to east in the order of
the data (pixel FIFO, renderer, engines 0 to 2, frame writer), each as wide
as its cell area needs at the placement density. The regions order the
first placement only, and the timing-driven placement goes on without them.

Two corners of the core hold only taps and the power grid: the corner
east of the macro row and north of the rate buffers (about 18 x 55 um
from x = 231 um and y = 111 um) and the corner under the renderer's logic
at the south-west (about 48 x 19 um). They stay empty because nothing that
could be placed there shortens the wires that load the band between them.
The band's routing demand comes from the wires between the engines and
their line stores above and the rate buffers east of them, and spreading
the logic does not shorten those. A placement at a density of 0.56 in
place of 0.62 (run R08) moved a little logic into the south-west corner
(13% density there, 3% in the north-east one), left the band's routing use
at global route unchanged (78.9% in the mean and 91.4% at the 90th
percentile of its routing cells, against 79.4% and 91.7%), and raised the
routing cells over capacity at that global route from 12 to 37. Its density
map is given in the run record. The routed layout has no overflow and no
router violation at 0.62, so the density stays there and the corners stay
empty.

13.1 Compact outline
--------------------

The compact outline puts the same netlist in a die of 232.63 x 154.98 um
(36,053 um2) around a core of 229.39 x 152.82 um, sized at 65% starting
utilization. The macro row keeps the release's order, orientation and
channels, so it is 206.5 um long and leaves 22.9 um east of it. The band
under the row is 68.6 um tall, against 80.4 um in the release.

The channel widths are set from the pins they carry and the release's
congestion map. Each shared channel carries the pins of two facing macros,
518 between two renderer macros, 526 between the last renderer macro and
the first line store, and 534 between two line stores. In the release's
global route the two renderer channels were the most used (65.8% and 55.9%
of their routing capacity in the mean), because the 120-bit reads are
registered there before the window logic, and the other two were used
about 50%. The renderer's channels therefore keep 12 um, the widest in the
row. The other two keep 12 um too, since they carry as many pins and the
22.9 um east of the row is just enough for the rate buffers without them.
The west margin of 8 um serves the first macro's pin edge alone (47% used
in the release). The halo stays 0.54 um, two rows, because the memories'
pins are on M4 and need no more to be reached.

Two facing columns of rate buffers need 32.7 um and don't fit east of the
row. The rate buffers therefore stand in one column east of the last line
store, from the north edge of the core down (engine 2's at the top, engine
0's lowest and so nearest the band), 0.54 um from the line store's edge,
which has no pins, and 0.54 um apart, since each memory is moved onto its
pin tracks after it is placed. Their pins face east into a strip 13.8 um
wide, where the frame writer lies between them and the frame-memory pins.
The frame writer's region is that strip with the part of the band under
the column. The logic regions of the other units are sized from the band
west of the column in the order of the data, as in the release, and the
pin edges and pin order are the release's.

This placement was chosen over the release's facing columns set back into
the band (run R11). The columns in the band took 2,300 um2 of the band's
area, and the global route left 405 routing cells over capacity, against
57 with the corner column; the IR drop at the worst feed offset was also
higher in the band (2.58% against 2.07%).

13.2 Spare cells
----------------

Both outlines carry islands of spare cells, so that a change of function
after the masks are made needs new metal layers alone. An island holds ten
gates, one scan flop and its own tie cells, in one row, as the following
table gives. The kinds are those that the synthesized netlist uses most,
or that build them with an inverter (AND2 and OR2), at the size and
threshold voltage that most of its cells have.

=====================  ==========  =================================================
Cell                   Per island  Use in a patch
=====================  ==========  =================================================
INVx1                  2           inversion, with NAND2 or NOR2 an AND2 or OR2
NAND2x1                2           two-input logic
NOR2x1                 2           two-input logic
AOI22x1, OAI22x1       1 each      two-level logic, a multiplexer with an inverter
XOR2x2                 1           parity, a changed constant under a condition
BUFx2                  1           a hold delay or a split of a net's loads
SDFHx1                 1           a register, scanned like every other flop
TIELOx1, TIEHIx1       1 each      constants for the island's spare inputs
=====================  ==========  =================================================

The islands stand on an 18 um grid over the part of the core that no
macro covers, one for each grid tile that is at least half free, with more
added where a free site is still over 14 um from every island. The free
core is about 27,300 um2 in the release outline, so a 15 um grid would
need some 137 islands (2.2% of the standard-cell area). The 18 um grid
needs about 100 and leaves every logic cell within about 13 um of an
island, the distance that a patch's wires must bridge.

The islands are created after the first global placement with their
inputs tied low and their outputs open, and are fixed on free sites, so
that no later placement moves them. Spare gates, tie cells and tie nets
are dont_touch from then on, and the spare flops once the clock trees
stand, because a dont_touch flop stops the tree builder. Each spare flop
has its D tied, SE on ``scan_en`` and the clock of the domain of the
flops around it, is a sink of that tree and is stitched into the chains
like every other flop. An ECO that uses it rewires only D and the loads on
its output. A census of the spares by kind and island after each stage of
the flow stops the flow when a spare was removed, moved, resized or
connected, other than a flop's clock, SE, SI and scan output.

14 Sizing
=========

The cell counts of the first synthesis at both engine counts, and the
choice of ENGINE_COUNT, are recorded in the run table (runs/) with the run
that made them.
