.. -----------------------------------------------------------------------------
.. r20_memory_clocks.rst : run R20, memory clock taps and the clock check
.. -----------------------------------------------------------------------------

================================================
R20 Memory clock taps and the clock check
================================================

1 Cause
=======

Release 1.2 listed two renderer memories of the compact outline as
clocked up to 29 ps behind their aim (15 ps ahead of their leaf's flops
at SS), with the memory-pin hold cells up from 527 to 1,100. On the routed
1.2 layout (commit 427f0bc) the late pins were in fact others: the three
rate buffers' write ports 26 to 38 ps late, the line stores of engines 1
and 2 about 20 ps late and renderer row_b0 18.6 ps late. The engine
memories carried 1,060 of the 1,100 hold cells. Two causes were found.

- Five memory gates (three rate-buffer write ports and two line stores)
  were tapped on one tree net, a BUFx6f between the line stores, each with
  20 to 100 um of wire to its gate. The tap was chosen memory by memory and
  reported at each choice, before the later gates loaded the same net, so
  the report read +0.4 ps where the layout read +28.6 ps.
- The taps are coarse. A gate and its pin buffer take about 75 ps and tree
  levels lie 15 to 40 ps apart, so the aim falls between two levels. For
  row_b0 the two nearest taps gave -13 and +19 ps.

2 Attempts
==========

Three attempts were made, judged at the tree stage and at route.

1. Each gate took its clock through a branch buffer of its own at the tap,
   tap and size chosen by timing one memory at a time (1d10a38). The
   misses shrank to +24 ps, but the leaf flops moved about 20 ps earlier as
   the other gates left the tree, and the release outline got worse (534
   memory hold cells at route against 371).
2. All branch buffers are placed first and the choice is repeated over all
   gates until it settles, with LVT and RVT BUFx4 added so that one buffer
   spans a whole level, and the net ahead of the root buffer allowed as a
   tap (25e9f26). The misses fell to -10.5 to +5.9 ps.
3. The same choice, stopping at the first late buffer on a net and taking
   again only gates more than 5 ps off their aim (42c70ea), with about a
   third of the trials. This is the flow's.

The misses at route and the hold cells of the final database are given in
the following table (layout tool's extraction, SS).

==========================  ===================  ===================
Figure                      Compact              Release
==========================  ===================  ===================
Worst miss, 1.2             +37.9 ps             +27.1 ps
Worst miss, attempt 3       +10.5, -10.0 ps      +3.5, -11.7 ps
Memory-pin hold cells, 1.2  1,100                477
Memory-pin hold cells, 3    180                  341
All hold cells, 1.2         2,037                1,594
All hold cells, 3           1,063                1,185
==========================  ===================  ===================

The misses still near 10 ps sit on the longest branches, where the
tree stage's estimate and the routed wire differ by 5 to 12 ps. With the
spare islands in (ce5a90b), the final databases hold 292 (compact) and
346 (release) memory-pin hold cells and 1,164 and 1,467 in all.

3 The clock check
=================

``signoff/check_clocks.tcl`` extracted the routed layout but never read the
extraction back, so OpenROAD's timer ran with no wire delay on 58,978
drivers. Gates on one net then read the same arrival, which hid the late
memories, and the long branch of row_a1 read as the earliest sink. Every
skew and insertion figure of the own clock check in releases 1.1 and 1.2
is therefore without wires. The check now writes and reads back the SPEF,
and stops when a driver of a loaded net has no parasitics; with the read
left out it stopped on 59,257 such drivers. The figures with and without
wires are given in the following table (func, SS).

===========================  ==============  ==============  ==============
core_clk                     1.2, no wires   1.2, wires      1.3, wires
===========================  ==============  ==============  ==============
Release skew, insertion      40.8, 238.8 ps  51.3, 322.7 ps  36.4, 327.4 ps
Compact skew, insertion      32.4, 231.5 ps  47.4, 314.3 ps  35.7, 311.2 ps
===========================  ==============  ==============  ==============

Every target still holds, but the insertion of both outlines is 310 to
333 ps against the 350 ps limit, not 230 to 240 ps, and the largest is in
capture mode at SS (332.6 ps, release). The 1.3 column is the integrated
flow with the spare islands at ce5a90b.
