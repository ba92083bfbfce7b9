.. -----------------------------------------------------------------------------
.. r04_test_modes.rst : test-mode hold, supply straps and scan constraints
.. -----------------------------------------------------------------------------

=====================================================
R04 and R05 Test-mode hold, supply straps, scan ports
=====================================================

R04 took the causes found in R03 into the flow: a hold
repair in shift and in capture after the clock trees, repair with the test
pins free, kept port buffers, M5 straps of their own over every memory,
bump feed points along the straps under each pad, the scan ports timed
outside shift, and a comment for each exception. R05 added hold repair in
all three modes to the ECO stage on extracted wires, because R04 still
missed hold in the test modes, and a bound of the tester's period on
``fm_grant`` in capture (commit cc0ca9e). Both were taken to GDS and through the whole
sign-off, each in about 37 minutes.

.. image:: img/r05_routed.png
   :width: 480

The main figures of the three runs are given in the following table, in ns
unless a unit is given.

==============================  ===========  ===========  ===========
Figure                          R03          R04          R05
==============================  ===========  ===========  ===========
Setup, func SS                  +0.130       +0.102       +0.102
Hold, func FF                   +0.009       +0.006       +0.015
Hold, shift SS / FF             -0.063 /     -0.053 /     +0.045 /
                                -0.040       -0.012       +0.015
Hold, capture SS / FF           +0.018 /     -0.071 /     +0.045 /
                                -0.011       -0.033       +0.015
Setup, capture SS               -3.331       -3.360       +0.102
Static IR drop, VDD             5.36%        2.27%        2.27%
Power on the workload           85.6 mW      86.2 mW      86.2 mW
Placed cells (with buffers)     63,774       64,659       65,813
Router and deck violations      0 and 0      0 and 0      0 and 0
Checks failed                   8            3            1
==============================  ===========  ===========  ===========

The IR drop fell from 5.36% to 2.27% with two changes. Each rate buffer had
drawn its current through the one M5 strap a net that crossed it, and the
M5 straps of the memories' own grid, at 1.08 um, give it eight. Each bump
had fed its strap at one point, and points every 2 um under the 16 um pad
spread the current as the pad does.

In R04 the test-mode hold repair before routing left 31 shift and 41
capture ends missing hold on the extracted wires, mostly APB inputs on
scan_clk and pixel-to-core paths that both run on scan_clk in shift. The
ECO's passes in shift (1,611 nets rerouted) and capture (314 nets) took
every mode to +15 ps in the flow, and sign-off read the same.

R05 failed only the sdc check: the scan ports, timed against core_clk
outside shift so that they stay constrained, had a budget of 0 ns, which
the check does not take as a budget. A nominal 100 ps budget is given in
the next run. The project's own checks on the R05 layout all passed:
clock skew and insertion (core_clk 24.1 ps and 201.9 ps at SS in func),
outline 1.5016 and 57.7% utilization, SLVT 2.8% of cells, 16 chains of 784
or 785 flops, the scan shift simulation and the four-state reset check of
the routed netlist, and the equivalence of the routed netlist with the RTL.

The sign-off command wrote its first 16 record figures to runs/signoff.csv
in these runs and compared none. The LVS extracted no devices (the kit has
no deck) and took both memories as black boxes, and the memories' figures
rest on typical-only views.
