.. -----------------------------------------------------------------------------
.. integration.rst : notes for chip integration of the block
.. -----------------------------------------------------------------------------

====================================
Capricorn-FBC integration notes
====================================

1 Block
=======

``capricorn_fbc`` is a flat hard block on ASAP7 with a rectangular die of
250.56 x 166.86 um (aspect 1.5). Data flows west to east. The pixel
receiver is expected to abut the west edge and the frame store to sit
across a channel to the east, while APB, test, clocks and resets enter on
the south edge.
The block has five clocks, three modes (func, shift, capture) and twelve
SRAM macros. The same netlist is also delivered in a compact outline of
232.632 x 154.980 um, whose differences are given in section 8. Its ports, budgets and registers are specified in the
Capricorn-FBC interface specification, and its clocking and test in the
Capricorn-FBC clocking and test specification.

1.1 Views
---------

``make handoff`` writes the views given in the following table.

=========================================  ==================================================================
File                                       Content
=========================================  ==================================================================
``capricorn_fbc.gds``                      Layout of the routed block. Both memory types
                                           (``fakeram_256x128`` and ``fakeregfile_128x64``) are black boxes,
                                           cells of their type names with outline and pins only
``capricorn_fbc.lef``                      Abstract with the outline of 250.56 x 166.86 um, signal pins on
                                           M4 and M5, obstructions on M1 to M7, and VDD and VSS pins on the
                                           M8 and M9 straps
``capricorn_fbc.v``                        Routed netlist without fill and tap cells
``capricorn_fbc_<corner>.spef``            Parasitics of the sign-off's extraction, one for each corner
                                           (ss, ff)
``capricorn_fbc_<mode>_<corner>.lib``      Timing models, one for each mode (func, shift, capture) at each
                                           corner, six in all
``capricorn_fbc_<mode>.sdc``               Constraints of each mode, three in all
=========================================  ==================================================================

``make check-handoff`` compares every view with the routed layout. Each
model must agree with the flat netlist within 2% or 3 ps, whichever is
larger.

1.2 Timing models
-----------------

Each model is written in a separate session for one mode at one corner,
from the routed netlist with the SPEF of that corner and the constraints
of that mode. It contains the following:

- setup and hold arcs of every input against every clock that captures it,
- early and late clock-to-output arcs of every output,
- the capacitance of every port,
- the minimum and maximum insertion delay of each clock tree.

The models are written without the port drivers of the block's
constraints. A driver inside the model would add its delay to every arc
and make hold at the top level look better than it is, so the top level
sets its own drivers. The setup and hold arcs already contain the block's
5% OCV derate. The clock-to-output arcs do not, so the top level must
derate the model's delays by 0.95 early and 1.05 late.

Path exceptions are not in the models. The resets and ``occ_two_pulses``
carry recovery and removal arcs, written as setup and hold arcs, against
every clock whose domain they reach. The block's constraints bound these
ports to 1 ns from the pin with no hold check, because each is
synchronized or static inside the block. Ports that a mode holds by case
analysis have no arcs in that mode's model. These are ``test_mode`` and
``scan_en`` in every mode, ``scan_clk`` in func, and ``px_clk`` and
``apb_clk`` in shift and capture. In func and capture the scan ports are
timed against ``core_clk`` with a nominal 100 ps only to keep them
constrained, and those arcs carry no function.

1.3 Constraints
---------------

Each SDC is written from the mode's constraints on the routed netlist. It
names the block's ports and a few leaf pins of that netlist, namely the
pins of the OCC mode switches that the mode sets by case analysis and the
clock pin of the register to which each port budget refers. Port budgets
count from the mean clock arrival at the port registers, and the SDC gives
that arrival as the clock pin of one register. In shift mode that
register is chosen with the register clock gates passing the clock, as
the sign-off times them, and the SDC then holds ``scan_en`` on its port.
Read with the netlist and
the SPEF of a corner, an SDC times the block as the sign-off does, and
``make check-handoff`` reports its slack beside the sign-off's for every
mode and corner. A timer that passes no clock edge through a clock gate
whose test enable is held at 1, as OpenROAD's does, leaves the gated
registers untimed in shift mode with ``scan_en`` held on its port. The
check therefore holds ``scan_en`` on the pins that it feeds except the
gates' test enables when it reads the shift SDC back, and a top level
timed with such a timer must do the same.

The top level must give each port the budget of the interface
specification, section 1, and no more. The port drivers and loads in the
SDCs are the block's assumptions and name no library, so the top level
replaces them with its own. The exceptions are those of the block's mode
constraints, where each carries its reason.

2 Pins
======

The signal pins are given in the following table, as the LEF abstract
places them. A position is the centre of the pin shape along its edge,
measured from the die origin at the south-west corner (y on the west and
east edges, x on the south edge). Every pin is 0.024 um wide and 0.084 um
deep at the die edge, at a pitch of 0.096 um or more. The north edge has
no pins. The floorplan and the pin placement are fixed, so these positions
hold for every layout of the block.

=====  ======================  =====  =====  =========  =========  =================================
Edge   Port                    Dir    Layer  From (um)  To (um)    Bit order from west or south
=====  ======================  =====  =====  =========  =========  =================================
West   ``px_ready``            out    M4     26.220
West   ``px_data[119:0]``      in     M4     26.316     56.076     by connection
West   ``px_sof``              in     M4     26.412
West   ``px_eol``              in     M4     26.508
West   ``px_valid``            in     M4     27.180
South  ``px_clk``              in     M5     19.980
South  ``px_rst_n``            in     M5     30.060
South  ``apb_pwdata[31:0]``    in     M5     104.652    110.412    by connection
South  ``apb_rst_n``           in     M5     107.340
South  ``apb_pwrite``          in     M5     107.436
South  ``apb_prdata[31:0]``    out    M5     110.508    113.772    by connection
South  ``apb_pslverr``         out    M5     110.700
South  ``apb_psel``            in     M5     110.892
South  ``apb_pready``          out    M5     110.988
South  ``apb_penable``         in     M5     113.868
South  ``apb_paddr[11:0]``     in     M5     113.964    115.020    9 to 1, 11, 10, 0
South  ``apb_irq``             out    M5     115.116
South  ``apb_clk``             in     M5     115.212
South  ``scan_clk``            in     M5     125.004
South  ``core_rst_n``          in     M5     125.100
South  ``core_clk``            in     M5     125.196
South  ``scan_in[15:0]``       in     M5     125.292    126.732    0, 10 to 15, 1 to 9
South  ``scan_en``             in     M5     128.268
South  ``test_mode``           in     M5     140.460
South  ``scan_out[15:0]``      out    M5     163.788    165.228    9 to 1, 15 to 10, 0
South  ``occ_two_pulses``      in     M5     165.324
South  ``fm_clk``              in     M5     220.524
South  ``fm_rst_n``            in     M5     230.604
East   ``fm_valid``            out    M4     47.532
East   ``fm_grant``            in     M4     47.628
East   ``fm_data[63:0]``       out    M4     47.724     55.884     by connection
East   ``fm_addr[23:0]``       out    M4     50.412     56.076     by connection
=====  ======================  =====  =====  =========  =========  =================================

The bits of a bus are not placed in index order. Most follow the logic
behind them, and three follow the string order of their names, so the top
level must take the position of each bit from the LEF. Single pins can
lie inside the span of a bus (``apb_rst_n`` among the ``apb_pwdata``
bits, for example).

The abstract obstructs M1 to M7 over the block. M8 and M9 carry only the
block's VDD and VSS straps, which are its supply pins (section 5).

3 Clocks
========

The clocks are given in the following table. Each enters at the port of
the same name, where the SDCs of its modes create it. The functional
clocks are asynchronous to each other.

============  ====================  ===========  ==============  ===========================
Clock         Source                Period (ns)  Modes           Root of the tree
============  ====================  ===========  ==============  ===========================
``core_clk``  PLL A                 1.176        func, capture   OCC ``u_core_occ``
``fm_clk``    PLL B                 1.000        func, capture   OCC ``u_fm_occ``
``px_clk``    eDP receiver          3.333        func            clock mux ``u_px_clock_mux``
``apb_clk``   SoC fabric            10.000       func            clock mux ``u_apb_clock_mux``
``scan_clk``  tester                10.000       shift, capture  all four of the above
============  ====================  ===========  ==============  ===========================

The PLLs keep running in shift, where they clock only the OCC control
flops, so ``core_clk`` and ``fm_clk`` are also created in the shift SDC.

The trees of ``core_clk`` and ``fm_clk`` must be balanced with the
controller's other blocks on the same PLLs. Their insertion delay, the
latest arrival at a register or memory clock pin measured from the block
pin through the OCC and the clock gates on the extracted layout, and their
skew are given in the following table (run R41, the project's own clock
check).

============  =======  ===============  ============  ===============  ============
Clock         Mode     SS latest (ps)   SS skew (ps)  FF latest (ps)   FF skew (ps)
============  =======  ===============  ============  ===============  ============
``core_clk``  func     268.6            45.4          171.8            43.7
``core_clk``  capture  301.2            45.4          190.5            43.7
``fm_clk``    func     182.0            25.0          116.6            27.2
``fm_clk``    capture  215.1            25.0          135.6            27.2
============  =======  ===============  ============  ===============  ============

The port budgets of every clock count from the mean clock arrival at the
registers behind the ports. That arrival, as the sign-off reads it with
the block's port drivers and its 5% OCV derate, is given in the following
table for each clock, mode and corner (run R41). The models carry the
earliest and the latest arrival of each tree at SS and FF.

============  =======  ==========  ==========  ==========
Clock         Mode     SS (ps)     TT (ps)     FF (ps)
============  =======  ==========  ==========  ==========
``core_clk``  func     227.3       173.5       145.1
``core_clk``  shift    21.7        16.3        13.5
``core_clk``  capture  257.5       195.7       162.7
``fm_clk``    func     159.6       122.3       102.2
``fm_clk``    shift    20.8        15.6        12.8
``fm_clk``    capture  190.2       144.6       119.9
``px_clk``    func     108.3       81.6        67.2
``apb_clk``   func     139.8       104.8       86.3
``scan_clk``  shift    232.2       175.1       145.0
``scan_clk``  capture  156.3       120.4       100.9
============  =======  ==========  ==========  ==========

For ``core_clk`` and ``fm_clk`` in func and capture, the design
specification, section 11, limits the skew to 80 ps and the insertion
delay to 350 ps from the block pin through the OCC. These are the block's
limits, and the top level can rely on them when it balances the PLL
trees. The OCC cells count inside the 350 ps (Capricorn-FBC clocking and
test specification, section 2.5).

4 Resets
========

Each reset pin is asynchronous and active low. It is asserted at once,
without a clock, and released through a synchronizer on the second rising
edge of each clock whose flops it clears, so the top level needs no reset
synchronizer for this block. The domains that each reset reaches and what
it does alone are given in the following table. The full behaviour at the
ports is specified in the Capricorn-FBC interface specification, section 5.

==============  ==========================  ==================================================
Reset           Released on                 Alone
==============  ==========================  ==================================================
``px_rst_n``    px_clk                      ``px_ready`` is low from the first rising
                                            ``px_clk`` edge after assertion until the release;
                                            a beat offered at that edge is taken if
                                            ``px_ready`` was high before it. Accepted beats
                                            are kept and processed
``core_rst_n``  px_clk, core_clk, fm_clk    The datapath is reset. Frames in flight and the
                                            FIFO content are lost, ``px_ready`` and
                                            ``fm_valid`` are low, and the registers keep their
                                            values
``fm_rst_n``    px_clk, core_clk, fm_clk    As ``core_rst_n``
``apb_rst_n``   apb_clk, core_clk, fm_clk   The registers return to their reset values and
                                            ``apb_pready`` is low. A ``px_sof`` waits at the
                                            FIFO head until the release
==============  ==========================  ==================================================

The resets need no order. Each can be asserted and released at any time,
alone or with the others. ``core_clk`` and ``fm_clk`` must run while
``apb_rst_n`` is asserted, so that the event toggles clear with the
register file (design specification, section 10.2). A release completes
only once the clocks it reaches are running, because it takes two of their
edges, and ``px_ready``
rises within four ``px_clk`` cycles of the release if the FIFO has room.
The register reset values code a 2,880 x 1,800 frame, so the block works
after reset without any APB access.

While ``test_mode`` is 1 the pin resets have no effect. After test mode
every domain must be reset through its pin before functional operation.

5 Power
=======

5.1 Supply and grid
-------------------

The block has one supply pair, VDD and VSS. It is signed off at 0.63 V,
the supply of the SS corner, and the IR-drop limit is taken at the same
voltage. The grid is given in the following table. VDD and VSS alternate
on every strap layer.

=====  =========================================  ==========  ====================
Layer  Shapes                                     Width (um)  Pitch per net (um)
=====  =========================================  ==========  ====================
M1     followpin rails                            0.018       0.54
M2     followpin rails                            0.018       0.54
M5     vertical straps over the core              0.120       5.4
M5     vertical straps over each memory           0.120       1.08
M6     horizontal straps                          0.288       5.4
M7     vertical straps joining M6 to M8           0.288       10.0
M8     horizontal straps, supply pins             1.6         6.0
M9     vertical straps, supply pins               1.6         6.0
=====  =========================================  ==========  ====================

The M9 straps of VDD are centred at x = 6.62 + 6n um and those of VSS at
x = 3.62 + 6n um (n = 0 to 40), 41 for each net.

5.2 Feed from the chip
----------------------

The chip's upper layers and pads, which this kit does not have, must feed
the block's M9 straps through contacts of 16 um at a 40 um pitch, VDD and
VSS in a checkerboard. The pattern may lie at any offset against the
block. Each contact lands on every M9 strap of its net whose centre line
lies under it, along the 16 um of the strap that it covers.

The feed must be this fine because the kit's M8 and M9 are as resistive
as M7, about 0.4 ohm a square in the sign-off's extraction. A coarse bump
array can't hold the 3% limit. At a 130 um pitch a sheet model gives
about 119 mV of lateral drop against the 18.9 mV that 3% of 0.63 V
allows. A feed at the north and south edges alone gives a lateral drop of
23.7 mV (3.8%).

5.3 Drop
--------

The sign-off feeds the block at the worst offset of the pattern. This is
the offset at which a net's contacts land on the fewest of its straps,
counted over one period of the pattern, where a strap counts once for
every contact over it. At the worst offset each net has 32 such landings,
against 40 to 43 at the best offsets.

The static drop is limited by the specification to 3% of the rail for the
block alone. The drops of the block and of the chip add, so the chip's
drop up to the contacts must stay within the share of the rail that the
block leaves. Both figures are given in the following table (run R41, VDD
fed at the worst offset (54.70, 12.00) um and VSS at (14.70, 12.00) um,
the position of the first VDD contact from the die origin). Both peaks
stand at a clock leaf buffer beside the rate buffers, at (226.2, 53.2) um
for VDD and (226.2, 53.5) um for VSS. Release 1.2 dropped 0.58% and 0.64%
and release 1.1 1.62% and 1.83% at the same offsets.

===============================================  ==========  ==========
Figure                                           VDD         VSS
===============================================  ==========  ==========
Worst drop of the block at the worst offset      0.63%       0.66%
                                                 (4.0 mV)    (4.2 mV)
Share of the rail left to the chip               2.37%       2.34%
                                                 (14.9 mV)   (14.8 mV)
===============================================  ==========  ==========

The speed grade at 1.0 GHz (``capricorn_fbc_fast``, run R43) has the
release outline, abstract and feed pattern, with the memory figures
scaled to their clocks (3.53 mW for each 256x128 macro, 1.63 mW for each
128x64 macro). At the same worst offsets its drop and the share it leaves
to the chip are as follows. A chip that may take either grade budgets the
smaller share of each rail: 2.19% VDD and 2.17% VSS.

===============================================  ==========  ==========
Figure, speed grade (R43)                        VDD         VSS
===============================================  ==========  ==========
Worst drop of the block at the worst offset      0.81%       0.83%
                                                 (5.1 mV)    (5.2 mV)
Share of the rail left to the chip               2.19%       2.17%
                                                 (13.8 mV)   (13.7 mV)
===============================================  ==========  ==========

The speed grade takes ``core_clk`` at 1.0 ns from the same PLL tree, with
30 ps of setup uncertainty in func, shift and capture and two capture
pulses at 1.0 GHz; its insertion from the pin through the OCC is 279.0 ps
at SS in func and 310.9 ps in capture, and its skew 47.6 ps (run R43, the
project's own clock check). The other four clocks, the port budgets and
the pins are those of the release outline. Its workload power at SS is
54.35 mW. Its hand-off views (``make handoff OUTLINE=fast``, in
``build/handoff-fast``) take the grade's constraint settings, and their
check (``make check-handoff OUTLINE=fast``) passes (run R44).

5.4 Consumption
---------------

The block's power at SS on the sign-off's workload (a burst of frames at
the full pixel rate) and while it waits between bursts (``px_clk``
stopped, ``make idle-power``) is given in the following table for the
release outline (run R16) against release 1.1 (run R13). The memory
figures hold the specification's fixed 3.0 mW for each 256x128 macro and
1.5 mW for each 128x64 macro (31.5 mW in all), which do not depend on
activity. Figures through the memories are estimates, because their
views are typical-only.

==================================  ============  ============  ============  ============
Group (mW)                          Workload 1.1  Workload 1.2  Idle 1.1      Idle 1.2
==================================  ============  ============  ============  ============
Memories, with the fixed figures    69.04         36.85         68.57         33.05
Clock buffers and gates             4.46          3.52          4.11          2.89
Flops and latches                   9.61          5.21          8.06          3.67
Other logic                         2.67          1.98          0.22          0.22
Total                               85.78         47.55         80.95         39.82
Total without the fixed figures     54.28         16.05         49.45         8.32
==================================  ============  ============  ============  ============

Release 1.7 draws 47.89 mW on the same workload (run R41), the spare
islands and their clocked spare flops included. Leakage is included in
every group (2.0 mW in all at workload). The
memories' clock pins are charged only in cycles with an access, and the
gated flops only when their enables are set.

6 Test
======

6.1 Modes
---------

``test_mode`` and ``scan_en`` select the mode as given in the following
table. Functional operation holds both low.

=========  =============  ===========  =========================================
Mode       ``test_mode``  ``scan_en``  Clock at the flops
=========  =============  ===========  =========================================
func       0              0            port clocks
shift      1              1            ``scan_clk`` in every domain
capture    1              0            one or two PLL pulses in core and fm,
                                       one ``scan_clk`` pulse in px and apb
=========  =============  ===========  =========================================

The tester runs a 10 ns cycle with ``scan_clk`` at 100 MHz. The PLLs must
run and be locked for the whole session. ``scan_en`` and ``test_mode``
change only while ``scan_clk`` has been low for 12.5 ns and stays low for
12.5 ns more. The session follows the steps below.

- Entry. ``test_mode`` and ``scan_en`` rise together, and at least four
  ``scan_clk`` pulses follow before the first shift, because the OCC mode
  switches take the first two. A session of captures alone, which keeps
  the functional state, enters with ``scan_en`` low, raises it one idle
  cycle later and never pulses ``scan_clk`` while ``scan_en`` is high.
- Shift. Every flop shifts on each ``scan_clk`` pulse while ``scan_en`` is
  high.
- Capture. ``scan_en`` falls and stays low for at least 30 ns. Each OCC
  passes its PLL pulses 3 to 6.5 PLL periods after the fall, which is
  3.5 to 7.7 ns for ``core_clk`` and 3.0 to 6.5 ns for ``fm_clk``. The one
  ``scan_clk`` pulse of the px and apb domains comes at least 12.5 ns after
  the fall.
- Exit. ``test_mode`` falls with ``scan_en`` high and at least four
  ``scan_clk`` pulses follow. ``scan_en`` then falls and every domain is
  reset through its pin. Pin resets held low before ``test_mode`` falls
  serve as well.

``occ_two_pulses`` sets the pulse count of both OCCs, two pulses a capture
when it is 1 and one when it is 0. It is sampled without a synchronizer,
so it must be stable from at least 10 ns before ``scan_en`` falls until
``scan_en`` rises again. Paths between domains are not captured. These
rules hold at the block's pins, so the chip's paths from the tester must
keep them. The tester cycle and the reasons for each rule are given in the
Capricorn-FBC clocking and test specification, section 6.

6.2 Scan chains
---------------

The block has sixteen scan chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and a lockup latch is placed where a chain passes from
one clock tree to the next. The chains are given in the following table,
12,654 flops in all with the 103 spare flops (section 9), so a full load
takes 791 shift cycles.

==========  ======  ===================================
Chains      Flops   Lockup latch
==========  ======  ===================================
0 to 11     791     none
12          791     one, core_clk tree to fm_clk tree
13          791     one, fm_clk tree to px_clk tree
14          790     none
15          790     one, px_clk tree to apb_clk tree
==========  ======  ===================================

ASAP7's scan flop has only an inverted output, so the data inverts at
every flop and at every inverter on the chain. The inversion of each chain
must be taken from the trace of the released netlist that the scan shift
simulation makes (Capricorn-FBC clocking and test specification,
section 9.2). ``test_mode`` holds every asynchronous clear inactive.

The register clock gates that synthesis made (281 ICGx2) take their test
enable from ``scan_en``, so every gate is open in shift and every flop
shifts, and in capture the gates follow their enables. ``scan_en`` must
therefore reach the gates as early as the scan flops in capture (clocking
and test specification, section 7).

Thirty-six flops are kept off the chains. These are the eleven control
flops of each OCC, because scanning them would let shift data switch the
clock that shifts the chains, and the two flops of each of the seven reset
synchronizers, which are cleared asynchronously and bypassed in test.

7 Memories
==========

The block contains the memories given in the following table.

======================  =====  ==================================================
Type                    Count  Use
======================  =====  ==================================================
``fakeram_256x128``     9      six line buffers of the renderer and one line
                               store in each slice engine, on core_clk
``fakeregfile_128x64``  3      one rate buffer for each engine, written on
                               core_clk and read on fm_clk
======================  =====  ==================================================

Each memory port is clocked through a clock gate (ICGx1) opened by its
access enable and buffered at the pin, so a memory sees a clock edge only
in a cycle with an access, in every mode, and its read data holds after an
idle cycle. The gates' test enables are tied low. The design takes a
memory's read data only in the cycle after a read.

The kit has no layout for either type. Both are black boxes in the
block's GDS, and the top level's DRC and LVS must treat them as black
boxes too.

The kit ships typical-only timing for both types, so every timing and
power figure that depends on them is an estimate. The sign-off derates
their cell delays by 10% (0.90 early and 1.10 late), and the block's SDCs
carry the same derate. No port arc of the timing models starts or ends at
a memory. The following figures of this document are estimates for this
reason:

- the insertion delays and skew of section 3, because the memories'
  clock pins are sinks of the trees and load them with the typical view's
  capacitance,
- the drop figures of section 5, because each memory draws the power of
  its typical view, to which the sign-off adds the specification's 3.0 mW
  for each 256x128 macro and 1.5 mW for each 128x64 macro.

8 Compact outline
=================

The compact outline is the same netlist in a smaller die, for products
that need the lower die cost. Its views are written by ``make handoff
OUTLINE=compact`` into a folder of their own under the same file names,
and the LEF macro keeps the name ``capricorn_fbc``. Everything in sections
1 to 7 holds for it except what this section gives.

8.1 Outline and pins
--------------------

The die is 232.632 x 154.980 um (36,053 um2, aspect 1.5010) around a core
of 229.392 x 152.820 um, again 1.62 um inside the die east and west and
1.08 um north and south. The rate buffers stand in one column east of the
macro row, near the north-east corner (design specification, section
13.1). The pins keep the edges, layers and slots of the release, in the
same order along each edge. Within a slot the pin placer orders them by
connection, as in the release. Their positions are given in the following
table (the compact LEF, run R12).

=====  ======================  =====  =====  =========  =========
Edge   Port                    Dir    Layer  From (um)  To (um)
=====  ======================  =====  =====  =========  =========
West   ``px_data[119:0]``      in     M4     20.652     50.220
West   ``px_eol``              in     M4     45.324
West   ``px_sof``              in     M4     45.516
West   ``px_valid``            in     M4     47.148
West   ``px_ready``            out    M4     47.244
South  ``px_clk``              in     M5     18.540
South  ``px_rst_n``            in     M5     27.852
South  ``apb_irq``             out    M5     69.804
South  ``apb_paddr[11:0]``     in     M5     69.900     73.932
South  ``apb_prdata[31:0]``    out    M5     70.956     92.460
South  ``apb_pwdata[31:0]``    in     M5     72.684     95.340
South  ``apb_pslverr``         out    M5     90.828
South  ``apb_pwrite``          in     M5     91.020
South  ``apb_psel``            in     M5     92.172
South  ``apb_penable``         in     M5     92.364
South  ``apb_pready``          out    M5     92.556
South  ``apb_clk``             in     M5     96.300
South  ``apb_rst_n``           in     M5     98.508
South  ``core_rst_n``          in     M5     112.812
South  ``scan_clk``            in     M5     115.884
South  ``core_clk``            in     M5     116.268
South  ``scan_out[15:0]``      out    M5     116.364    123.564
South  ``test_mode``           in     M5     117.132
South  ``scan_in[15:0]``       in     M5     117.228    153.516
South  ``scan_en``             in     M5     122.124
South  ``occ_two_pulses``      in     M5     139.980
South  ``fm_clk``              in     M5     204.780
South  ``fm_rst_n``            in     M5     214.092
East   ``fm_valid``            out    M4     41.580
East   ``fm_grant``            in     M4     41.676
East   ``fm_data[63:0]``       out    M4     41.772     47.820
East   ``fm_addr[23:0]``       out    M4     47.916     50.124
=====  ======================  =====  =====  =========  =========

As in the release, the bits of a bus are not in index order, and the top
level must take each bit's position from the compact LEF.

8.2 Clocks
----------

The insertion delay and skew of the PLL trees, measured as in section 3,
are given in the following table (run R42, the project's own clock check).
The rate buffers' read clocks lie up to 100 um further from the
``fm_clk`` pin than in the release, and ``fm_clk`` arrives 20 to 30 ps
later at the port reference.

============  =======  ===============  ============  ===============  ============
Clock         Mode     SS latest (ps)   SS skew (ps)  FF latest (ps)   FF skew (ps)
============  =======  ===============  ============  ===============  ============
``core_clk``  func     274.9            40.6          175.1            35.5
``core_clk``  capture  307.4            40.6          193.5            35.5
``fm_clk``    func     204.3            19.7          134.5            21.7
``fm_clk``    capture  244.9            19.7          157.2            21.7
============  =======  ===============  ============  ===============  ============

The mean clock arrival at the registers behind the ports, against which
the port budgets count, is given in the following table for each clock,
mode and corner (run R42).

============  =======  ==========  ==========  ==========
Clock         Mode     SS (ps)     TT (ps)     FF (ps)
============  =======  ==========  ==========  ==========
``core_clk``  func     234.0       179.1       150.1
``core_clk``  shift    20.8        15.6        12.9
``core_clk``  capture  264.2       201.1       167.6
``fm_clk``    func     181.4       140.7       119.1
``fm_clk``    shift    22.3        16.7        13.8
``fm_clk``    capture  219.2       167.9       140.4
``px_clk``    func     101.2       77.0        64.0
``apb_clk``   func     136.6       104.3       87.0
``scan_clk``  shift    248.1       185.2       152.2
``scan_clk``  capture  150.8       112.9       92.9
============  =======  ==========  ==========  ==========

8.3 Power feed and drop
-----------------------

The grid keeps the release's layers, widths and pitches, fitted to the
smaller core. The M9 straps of VDD are centred at x = 6.62 + 6n um and
those of VSS at x = 3.62 + 6n um (n = 0 to 37), 38 for each net. The chip
feeds them through the same contacts of 16 um at 40 um as the release
(section 5.2). At the worst offset each net has 28 landings, against 32 in
the release. The block's drop at that offset and the share that it leaves
to the chip are given in the following table (run R42, VDD fed at the
worst offset (0.00, 24.00) um and VSS at (33.70, 24.00) um, the position
of the first VDD contact from the die origin). Both peaks stand at clock
leaf buffers beside the rate buffer column, at (220.5, 96.4) um for VDD
and (218.5, 82.1) um for VSS.
Release 1.1 dropped 2.07% and 2.00% at the same offsets.

===============================================  ==========  ==========
Figure                                           VDD         VSS
===============================================  ==========  ==========
Worst drop of the block at the worst offset      0.78%       0.75%
                                                 (4.9 mV)    (4.7 mV)
Share of the rail left to the chip               2.22%       2.25%
                                                 (14.0 mV)   (14.2 mV)
===============================================  ==========  ==========

The compact outline draws 48.21 mW on the workload and 8.78 mW while it
waits (40.28 mW with the memories' fixed figures), against 85.82 mW and
80.93 mW in release 1.1 (runs R42 and R17, measured as in section 5.4).

8.4 Test and memories
---------------------

The chains keep their count and tree crossings (section 6.2). The
compact outline has 82 spare flops, so its chains hold 12,633 flops,
chains 0 to 8 with 790 and chains 9 to 15 with 789, and a full load takes
790 shift cycles. Both outlines stitch the chains again by clock leaf
after the trees are built, so the order of the flops along each chain
differs between them. The memories, their black boxes and their
typical-only views are those of section 7, and the figures of this
section that depend on them are estimates for the same reasons.

9 Spare cells and metal-only changes
====================================

Both outlines carry islands of spare cells on an 18 um grid over the
logic (design specification, section 13.2), so that a change of function
or timing after the masks are made needs new metal layers alone. Their
instances are named ``spare_<island>_<kind>_<index>`` and are in the
hand-off netlist and the GDS like any other cell.
The chip's flow must keep them: their inputs are tied by the island's own
tie cells and their outputs are open, so an optimization that removes
unloaded or constant logic would take them away. Each island's SDFHx1 is a
working scan flop on its domain's tree and on a chain, and counts in the
chain lengths of sections 6.2 and 8.4.

A metal-only change is made in this repository as an ECO of the released
layout (``make eco-metal``), from a patch of the RTL and testbench in
``eco/`` that make applies to a copy. The released RTL, scripts and layout
stay as they are. The ECO connects free spares near the change, routes only
the changed nets again and is signed off in a configuration of its own,
whose frozen check holds the cells, fill and taps, the pins and the outline
to those of the release. Two such changes were rehearsed and are not
released as designs: a new revision byte of the ID register (ID 0x46424302)
on the release outline (run R21), and hold and setup repair on ``core_clk``
with spares alone on the compact outline (run R22). The use of a spare flop
was not rehearsed.
