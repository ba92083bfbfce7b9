.. -----------------------------------------------------------------------------
.. r02_placed.rst : first placed run of the full design
.. -----------------------------------------------------------------------------

===================================
R02 First placed run, three engines
===================================

The full RTL at ENGINE_COUNT = 3 was taken through synthesis, the scan flop
swap, the floorplan, the power grid, timing-driven global and detailed
placement, and a global route for the congestion map (commit 7e91a8d).

.. image:: img/r02_placed.png
   :width: 480

Synthesis gave 56,962 cells (12,582 registers, 8,213 um2, SLVT 1.3%). The
swap made 12,306 scan flops, put a scan mux ahead of 240 asynchronously
cleared flops and left 36 flops off the chains (OCC control flops and reset
synchronizers, each listed with its reason by the swap stage). The core is
247.4 x 164.7 um at aspect 1.50, sized to 56.0% and at 56.8% after
placement repairs. The floorplan check passed at the floorplan and after
placement.

The worst slack of each clock after placement is given in the following
table, in func mode at SS with ideal clocks.

=========  =================  ===========================================================
Clock      Worst slack (ps)   Worst path
=========  =================  ===========================================================
core_clk   +126.8             engine loop, ``u_coder.stage_b_step`` to ``u_predictor1``
fm_clk     +90.5              frame writer, ``frame_quarter`` to ``frame_groups``
px_clk     +1,364
apb_clk    +5,350
=========  =================  ===========================================================

After the global route the worst slack was +89.9 ps. Average routing use was
20.6% with M6 the highest at 28.1%, and 6 tracks of overflow remained on M6
at the west rate-buffer column. The region densities were 41% (renderer) to
54% (engine 1), so the engines' logic spread as section 7 of the plan asked
(R4). The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with
lock, placement, constrained, exceptions and sdc passing.

Not run or not passed: the equivalence check of the placed netlist ended
undecided and stands in the open items; hold, the clock tree, routing and
every layout sign-off check wait for the next run. The macro figures rest on
typical-only views and are estimates.
