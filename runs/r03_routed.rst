.. -----------------------------------------------------------------------------
.. r03_routed.rst : first routed run and first whole sign-off
.. -----------------------------------------------------------------------------

==============================================
R03 First routed run and whole sign-off run
==============================================

The trial netlist of R02 was taken to GDS for the first time (flow of commit
3de7e3d, with the floorplan check of 2ba1d4e): scan chains stitched by
location after the first global placement, clock trees, setup and hold
repair at SS and FF, global and detailed routing on M2 to M7, the ECO stage,
fill and the GDS merge. The whole sign-off then ran once on the routed
layout in all three modes at SS, TT and FF, in 37 minutes with four jobs.

.. image:: img/r03_routed.png
   :width: 480

The first detailed route found no access to 2,355 macro pins, because the
macros had been placed at exact positions off their pin tracks. Placing
them on their tracks, a row or less below the core's north edge, cured
that. Three violations then stayed at the pins of the east rate-buffer
column, and widening the gap between the two columns from 12 to 16 um left
the router with none.

The clock trees balanced well once the tree builder was given a skew
bound: without one it spent 257 ps of skew on timing. With SLVT clock
buffers and a leaf buffer beside each memory clock pin, the own clock
script read the following on the routed layout (parasitics extracted by the
open router).

==========  ===========  ===========  =========  =========
Clock       Skew SS      Skew FF      Ins. SS    Ins. FF
==========  ===========  ===========  =========  =========
core_clk    23.4 ps      13.9 ps      195.8 ps   120.0 ps
fm_clk      14.5 ps      9.1 ps       152.8 ps   92.0 ps
==========  ===========  ===========  =========  =========

The figures are the larger of func and capture. The sign-off command's own
clock figures were a latency of 271 ps and a skew of 119 ps, the latter
over all clocks and modes together.

The sign-off verdict was SIGNOFF FAIL with 21 checks passed, among them
placement, routing (0 violations), drc, lvs, equiv, rtl, crossings,
clocks, corners, power, coverage and mutants. The failed items are given in
the following table, with the cause found for each.

============  ============================================  ==================================================
Check         Figure                                        Cause
============  ============================================  ==================================================
slack         shift hold -62.5 ps at SS (117 ends),         test modes had no hold repair: scan_in to the
              -40.3 ps at FF (314 ends)                     first SI, and px-tree to core-tree paths on
                                                            scan_clk
slack         capture setup -3.33 ns, output setup          scan_in, scan_out and the PLL domains' outputs
              -3.27 ns                                      timed against scan_clk with the PLL's bound
slack         capture hold -10.7 ps at FF (4 ends)          APB inputs on scan_clk, no test-mode repair
electrical    21 pins over the 320 ps slew limit;           the test_mode inverter and the scan_en tree,
              11 ports without a buffer                     which repair left under case analysis; repair
                                                            removed port buffers
ir            VDD 5.36% (33.8 mV), VSS 4.01%                one M5 strap a net carried each rate buffer's
                                                            current; one feed point a strap under each bump
gatesim       test_mode run fails on the routed netlist     the run expects function to survive shift
sdc,          scan ports in func without a clocked          scan ports left untimed in func
constrained   delay; 16 outputs without output delay
exceptions    3 exceptions without a comment of their own   comment placement
record        no row in runs/signoff.csv                    first run
============  ============================================  ==================================================

In func mode setup and hold were met at every corner: setup +130 ps at SS,
hold +8.6 ps at FF. Power on the workload was 85.6 mW at SS, of which the
memories took 69.0 mW. Shift setup was met by 369 ps.

Not judged in this run: the LVS had no device extraction (the kit has no
deck) and took both memories as black boxes, and every figure through the
memories rests on their typical-only timing views.
