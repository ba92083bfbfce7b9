.. -----------------------------------------------------------------------------
.. r14_clock_gating.rst : run R14, clock gates and the shift hold exception
.. -----------------------------------------------------------------------------

==================================================
R14 Clock gates and the shift-mode hold exception
==================================================

1 Runs
======

Release 1.1 draws 85.8 mW on the sign-off's workload at both outlines, and
no register or memory clock is gated. R14 builds the gated design at both
outlines in trial folders (build/r14 and build/r14c, the flow's 8
threads) from synthesis to the routed database, and decides the gate
settings, the memory gates' taps and the flow's test-mode changes. The
committed flow then gave the same release layout from a clean clone in
R15 (final DEF SHA-256 89ea31df...). The shift exception changed once
more after R15, and R16 and R17 give the signed-off figures.

2 Register clock gates
======================

Synthesis gates register enables with ICGx2, freed by name for synthesis
alone. The least bits per gate and the most behind one gate were compared
on synthesis of the same RTL, with the following results. A gate costs
about the area of a flop (0.28 um2 against 0.29 um2 for DFFHQNx1) and is
one more sink of the tree.

=====================  =====  ==========  ==============  ================  =================
Bits per gate          Gates  Gated bits  Cell area um2   Cells             Estimated slack
=====================  =====  ==========  ==============  ================  =================
none (release 1.1)     0      0           8,212.7         56,950            -50 ps
4 to 32                306    6,939       7,412.5         48,421            -2 ps
8 to 32 (chosen)       281    6,809       7,417.4         48,436            -10 ps
16 to 32               241    6,422       7,453.4         48,930            -76 ps
8 to 64                194    6,809       7,392.7         48,563            -5 ps
=====================  =====  ==========  ==============  ================  =================

The estimated slack is synthesis's own estimate of the layout, whose
misses of under 3% the layout closes (release 1.1 was also estimated at
-50 ps). Sets of 4 to 7 bits add 25 gates for 130 bits at about the same
area. A gate's clock pin loads 2.06 fF against 0.45 fF for a flop's, so
a gate of fewer than five bits loads the tree more than the flops that it
stops, and 8 bits is taken as the least. At most 32 bits keeps a
gate to the size of one of the tree's leaf clusters, so the tree builder
puts one buffer behind it, where 64 bits would need a branch of its own.
Gates hold 6,809 of the 12,583 flops (54%). The other flops keep their
enable multiplexers: 551 bits have a late or untimed enable, 156 are in
sets under 8 bits, and the rest have no enable. The scan swap joined
all 281 gates' test enables to ``scan_en``.

3 Memory clock gates and the trees
==================================

Each memory port's gate (an ICGx1 from the RTL) was first tapped from the
net that feeds the nearest leaf buffer of its root, with a BUFx12f at the
pin. That left the memory pins up to 30 ps behind their leaf's flops and
the routed ``core_clk`` skew at 60.1 ps (latest at a line store), and hold
repair put 1,429 cells on memory inputs. The tap is now chosen by timing,
from the nets up to the root, to bring the pin 15 ps ahead of its leaf's
flops, and chosen again from its new offset until it settles. The memory
pins then stand within about 10 ps of that aim in the release outline and
up to 29 ps behind it at two renderer memories of the compact one, one
tree level being about 40 ps.

The access enables meet the gates' setup with room, on the routed trial
layouts at SS in func (layout tool's extraction), as the following table
gives.

======================================  ================  ================
Worst setup slack at SS, func           Release (R14)     Compact (R14)
======================================  ================  ================
Register gate enable (ICGx2 ENA)        +141.3 ps         +217.8 ps
Memory gate enable (ICGx1 ENA)          +201.0 ps         +205.4 ps
Any endpoint                            +117.8 ps         +109.5 ps
======================================  ================  ================

The register gates stay sinks of the one tree of their clock, and the tree
builder balanced their branches: on the first tree of the release outline
the ``core_clk`` skew read 61.5 ps at CTS (estimated wires) and 40.8 ps
routed, against 18.9 ps and 17.4 ps in release 1.1. A gate and its buffer
add about 55 ps of insertion at SS. The own clock check of the routed
trial read 40.8 ps of skew and 235.0 ps of insertion for ``core_clk`` and
25.7 ps and 185.0 ps for ``fm_clk`` at SS in func. The signed-off figures
of every mode and corner are those of R16.

4 Shift hold and the hold cells
===============================

The shift SDC no longer checks hold on the D pins of the scan flops, and
both outlines take the leaf-order re-stitch after the trees, through the
gates' clock pins. ``make check-shift-exception`` passed on both trial
netlists: 48 SDFH and SDFL cells proved, and 12,311 scan flop SE pins on
the ``scan_en`` tree of buffers and inverter pairs, with the 281 gates'
SE pins beside them. ``make check-shift-stop`` showed the test-mode
repairs stop when the gates are shut (6,790 unclocked pins). The layout
tool's timer was seen to time a gated flop's SI in shift with
``scan_en`` held on its port (hold +27.3 ps), while OpenROAD's timer found
no path into it, so the copy of the shift SDC matters for OpenROAD alone.

The hold cells of the routed trial layouts, by the first pin that each
reaches through buffers (``make hold-cells``), are given in the following
table against release 1.1.

======================  ==============  ==============  ==============  ==============
Hold cells reaching     Release, 1.1    Release, R14    Compact, 1.1    Compact, R14
======================  ==============  ==============  ==============  ==============
Scan inputs             1,035           186             104             264
Synchronizers           7               0               0               0
Data pins               1,366           490             1,597           368
Memory pins             573             478             527             698
Output ports            212             94              45              102
Other cells             225             206             236             236
Total                   3,418           1,454           2,509           1,668
Area (um2)              272.5           116.5           200.2           131.7
======================  ==============  ==============  ==============  ==============

The data-pin cells of shift are gone, and the release outline gains the
re-stitch. The compact outline's memory pins need more cells than in 1.1,
because two renderer memories stand up to 29 ps behind their aim.

5 Power
=======

The trial release layout is the one that R15 signed off but for one
check, and its sign-off gives the power on the workload at SS against
release 1.1 (R13) in the following table. The idle figures are from
``make idle-power`` on the same netlists and parasitics.

==================================  ===============  ===============
Figure                              1.1 (R13)        R14 layout (R15)
==================================  ===============  ===============
Workload power                      85.78 mW         47.55 mW
Memories (views and fixed figures)  69.04 mW         36.85 mW
Clock network                       4.46 mW          3.52 mW
Sequential                          9.61 mW          5.21 mW
Combinational                       2.67 mW          1.98 mW
Idle power, without fixed figures   49.45 mW         8.32 mW
Idle power, with fixed figures      80.95 mW         39.82 mW
==================================  ===============  ===============

The memories' own views fell from 37.5 mW to 5.4 mW on the workload, near
the 6.7 mW that the review estimated from the access rates, and the gated
flops from 9.6 mW to 5.2 mW. The layout is shown below.

.. image:: img/r14_routed.png
   :width: 480

6 Not checked
=============

- The trial layouts were not signed off. R15 signed off the same release
  layout but for one check, and R16 and R17 the committed flow's.
- Only the settings of section 2 were compared, on synthesis alone, and
  only 8 to 32 bits was taken through layout.
- No other memory lead than 15 ps was tried.
