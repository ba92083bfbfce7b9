.. -----------------------------------------------------------------------------
.. r06_signoff.rst : whole sign-off run that passed
.. -----------------------------------------------------------------------------

==============================
R06 Whole sign-off run, passed
==============================

R06 is R05 with a nominal 100 ps budget on the scan ports outside shift
(commit 809bb07), taken from the RTL to GDS by the flow and through the
whole sign-off in all three modes at SS, TT and FF in 36 minutes with four
jobs. The verdict was SIGNOFF PASS with 28 checks passed. Frozen, antenna
(the kit has no antenna rules), rebuilt, levels and faults had nothing to
judge, and record wrote its first figures to runs/signoff.csv, which the
next run compares.

.. image:: img/r06_routed.png
   :width: 480

The last lines of the sign-off report were the following.

::

    PASS  slack        60 of 60 items passed, 951 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  gatesim      24 of 24 items passed, 1684 s
    PASS  sdc          33 of 33 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 2063 s
    PASS  mutants      2 of 2 items passed, 2180 s
    SIGNOFF PASS capricorn_fbc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures of the sign-off command are given in the following
table.

================================  ====================================
Figure                            R06
================================  ====================================
Setup, func SS / FF               +0.124 ns / +0.348 ns
Setup, capture SS / shift SS      +0.124 ns / +0.370 ns
Hold, worst (capture FF)          +0.009 ns
Hold, func FF / shift FF          +0.015 ns / +0.015 ns
Static IR drop, VDD / VSS         2.25% / 2.27% (14.3 mV)
Power on the workload (SS)        85.7 mW, memories 69.0 mW
Cells placed, with fill aside     65,422 (56,950 synthesized)
Standard-cell area                9,799 um2, 57.6% of the core with macros
Signal wire                       717,778 um, 0 router violations
DRC deck                          0 violations
Coverage                          99.7% lines, 99.3% branches
Mutants                           93.3% of 30, 95.0% of 20
================================  ====================================

The project's own checks on the same layout all passed. The clock trees
are given in the following table, as the clock script read them on the
routed layout with extracted parasitics.

==========  ===========  ===========  =========  =========
Clock       Skew SS      Skew FF      Ins. SS    Ins. FF
==========  ===========  ===========  =========  =========
core_clk    15.4 ps      9.4 ps       195.8 ps   120.4 ps
fm_clk      13.2 ps      8.1 ps       154.4 ps   92.6 ps
==========  ===========  ===========  =========  =========

Insertion is the larger of func and capture. The outline check read a die
of 250.56 x 166.86 um (1.5016), 57.62% utilization and 3.1% SLVT cells, and
the chain check 16 chains of 784 or 785 flops with three lockup latches.
The scan shift simulation returned every chain's input after exactly its
length, the four-state reset check of the routed netlist found no unknown
control output, and the routed netlist was proved equal to the RTL in the
two chained proofs.

Left unchecked or only estimated: the LVS extracted no devices (the kit
has no deck) and took both memories as black boxes, the memories' timing
and power rest on typical-only views, and the gate-level runs have no cell
delays. The worst hold slack, +9 ps in capture at FF, is thinner than the
flow's own +13.8 ps, because sign-off extracts afresh.

``make signoff`` was then run once from a clean clone of commit 780705f,
which differs from 809bb07 in documents only. It rebuilt every result in
8 minutes, with a routed netlist identical to R06's, and the whole
sign-off gave SIGNOFF PASS again, with record passing 18 of 18 figures
against runs/signoff.csv. The lock check had no locked limits beside that
clone to compare with. The own checks passed there too, and the whole
target took 44 minutes.

The outline of this run is the block's outline from now on, and the RTL
of this run is frozen. No long path, congestion cause or failing test in
R03 to R06 called for an RTL change.
