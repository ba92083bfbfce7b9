.. -----------------------------------------------------------------------------
.. integration.rst : notes for chip integration of the block
.. -----------------------------------------------------------------------------

====================================
Capricorn-FBC integration notes
====================================

1 Block
=======

``capricorn_fbc`` is a flat hard block with a rectangular outline 1.5
times as wide as it is tall. It is handed over as GDS, a LEF abstract, a
Liberty timing model for each corner, the netlist, SPEF, and one SDC for
each mode (func, shift, capture), all built by ``make handoff``. The
timing models are written one corner a session from the functional
constraints without the port drivers, which the top level sets for itself.
The figures of the current hand-off and the run that made them are given
in the README's table of targets.

The kit ships typical timing only for both SRAM macros, so every timing
and power figure that depends on them is an estimate, and sign-off derates
them by 10%. Neither macro has a GDS in the kit, so both are black boxes in
the merged GDS, and the top level's DRC and LVS must treat them the same
way.

2 Pins and floorplan
====================

Data flows west to east. The pins are placed as given in the following
table.

=====  ==================================================================
Edge   Pins
=====  ==================================================================
West   pixel port, centred on the pixel FIFO
East   frame-memory port, below the macro row
South  APB and ``apb_irq`` (middle), test and scan (middle), ``px_clk``
       (west end), ``core_clk`` and ``scan_clk`` (middle), ``fm_clk``
       (east end), resets
North  none
=====  ==================================================================

The pixel receiver is expected to abut the west edge and the frame store to
sit across a channel to the east. Signals route on M2 to M7, with pin
access on M1. M8 and M9
carry power only, so the top level may route over the block on M8 and M9
outside the block's power straps.

3 Clocks and resets
===================

``core_clk`` and ``fm_clk`` each enter through the block's own OCC, whose
cells count inside the insertion-delay cap of 350 ps from the block pin.
Their skew inside the block is under 80 ps, so the top level can balance
the block's trees with the controller's other blocks on the same PLLs.
``px_clk`` and ``apb_clk`` pass a clock mux that selects ``scan_clk`` in
test. The clocks, modes and tester protocol are specified in the
Capricorn-FBC clocking and test specification.

Every reset pin is asynchronous and active low and is synchronized inside
the block, so the top level needs no reset synchronizer for this block.
What each reset alone does is specified in the Capricorn-FBC interface
specification, section 5. After leaving test mode a functional reset is
required before functional operation.

4 Constraints
=============

The block's SDC files name only ports and leaf pins. Port budgets count
from the mean clock arrival at the port registers, which the SDC takes
from the built clock tree. The top level must give each port the budget of
the interface specification, section 1, and no more. Every exception in
the block's SDC carries its reason next to it.

5 Power
=======

The block has one supply pair, VDD and VSS. The grid has followpin rails
on M1 and M2, straps on M5 and M6 over the core and the macros, narrow M7
straps that join M6 to the M8 and M9 mesh, and M5 straps of their own at
1.08 um over each memory. It is fed at bumps of 16 um pads at 40 um in a
VDD and VSS checkerboard, whose first pad is placed as the power-grid
section of the flow settings gives. Each pad feeds the M9 straps of its
net that it covers, along their whole length under the pad. The static IR-drop
limit of the specification is 3% per rail for the block alone. In a chip
the drops of the block and of the top-level grid add, so the top level must
keep its own share of the rail's budget below what this block leaves.
