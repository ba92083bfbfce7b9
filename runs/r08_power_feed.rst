.. -----------------------------------------------------------------------------
.. r08_power_feed.rst : power feed, hold correlation and density trials
.. -----------------------------------------------------------------------------

==============================================================
R08 Power feed at the worst offset, hold correlation, density
==============================================================

R08 is a set of partial sign-off runs (``--only ir``, ``slack``,
``electrical`` and ``drc``) and placement trials between the R07 layout and
the closure run R09. They decided the M8 and M9 pitch of the grid
(commit acb2b9d), the offsets at which the IR check is fed, the ECO's hold
sessions and targets (commit c99333f), and that the placement density
stays at 0.62. The RTL and the outline are unchanged.

1 Power feed
============

1.1 Cause
---------

Up to R07 the IR check was fed at a 40 um checkerboard of 16 um contacts
whose first contact had been placed so that two M9 straps of its net lay
under every contact. A chip can't be asked to follow a block's straps, so
the contacts must be allowed at any offset. ``signoff/feed_pattern.py``
counts, for every offset of the first VDD contact over one period of the
pattern (0.1 um in x, 1 um in y, 32,000 offsets), the M9 straps of each net
whose centre line lies under a contact of that net. The contacts are
enumerated in every direction and kept where they overlap the die. On the
R07 grid (M8 and M9 at a 10 um pitch for each net) the count is given in
the following table, with the R07 feed for comparison.

==========================  ===========  ===========  ==================
Offsets                     VDD straps   VSS straps   Share of offsets
==========================  ===========  ===========  ==================
fewest VDD                  12           24 to 26     18%
fewest VSS                  24 to 26     12           18%
R07's feed (21.12, 20.00)   24           24           4.5% (same counts)
best                        30 to 33     30 to 33     about 10%
==========================  ===========  ===========  ==================

The IR check on the R07 layout at the fewest-strap offsets gave the drops
in the following table. The peak stands next to the three fakeregfile
rate buffers (8 mA each in 8.4 x 33.6 um), and VSS at the worst offset
came within 0.2 mV of the 18.9 mV limit.

===========================  =============  =============
Feed offsets (um)            VDD drop       VSS drop
===========================  =============  =============
R07 feed (21.12, 20.00)      2.25%          2.27%
(17.00, 12.00), VDD fewest   2.43%          2.62%
(22.00, 12.00), VSS fewest   2.06%          2.97%
===========================  =============  =============

.. image:: img/r08_ir_before.png
   :width: 640

The picture above gives the drop at every cell pin at offset (22.00,
12.00), VDD left and VSS right, from blue (none) to red (18.9 mV), with the
feed points in white. The memories are black, since only their pins carry
a value.

1.2 Fix
-------

The kit caps M8 at 2.0 um, so the 1.6 um straps could grow by a quarter
only. M8 and M9 carry power alone, so they now run at a 6 um pitch for each
net at the same width, which puts three or four straps of a net under each
contact instead of one or two. The M7 straps block signal tracks and keep
their 10 um pitch on a setting of their own (``m7_pitch``). Signal routing
and placement are unchanged by this, and the DRC check passed on the new
grid (3 of 3 items). The strap count over one period then became the
following.

===========================  ===========  ===========  ==================
Offsets                      VDD straps   VSS straps   Share of offsets
===========================  ===========  ===========  ==================
fewest of both               32           32           31.5%
one net fewest               32 or 34     34 or 32     9.0%
best                         40 to 43     40 to 43     38.5%
===========================  ===========  ===========  ==================

Among the offsets with the fewest fed straps, four were chosen whose
nearest feed point lies farthest from the rate buffers, where the drop
peaks, each net at its own offset. The drops are given in the following
table.

=================  =========  =================  =========
VDD offset (um)    VDD drop   VSS offset (um)    VSS drop
=================  =========  =================  =========
(14.70, 12.00)     1.50%      (14.70, 12.00)     1.83%
(30.70, 12.00)     1.59%      (11.70, 12.00)     1.83%
(30.70, 35.00)     1.56%      (14.70, 35.00)     1.47%
(54.70, 12.00)     1.62%      (13.70, 12.00)     1.83%
=================  =========  =================  =========

The configuration feeds VDD at (54.70, 12.00) um and VSS at (14.70, 12.00)
um, the worst of each. ``make check-feed``, one of the own checks, fails
unless the configuration's feed points are the routed layout's straps at
an offset with the fewest fed straps; it failed on the R07 points and on an
offset that feeds 42 straps.

.. image:: img/r08_ir_after.png
   :width: 640

Read from the IR map, the limit is now the current crowding at the rate
buffers. In the mean over the logic band the VSS drop fell from 6.0 to
2.4 mV, and at the g_engine[2] rate buffer from 18.7 to 11.5 mV, of which
2.3 mV lies between the memory's pins and the cells around it (its own M5
straps and M4 bars).

2 Hold correlation
==================

The R07 record compared the flow's func figure (+13.8 ps) with the
sign-off's capture figure (+9.0 ps). In capture at FF the flow's own ECO
report had read +8.5 ps, so R07 itself was not off. On the first layout of
the new grid, though, the sign-off failed hold in capture at FF by
-7.6 ps (apb_paddr[2] to u_registers.address_q[2], 13 endpoints) where the
flow's capture ECO had read +7.7 ps and repaired nothing.

The port budgets count from the mean clock arrival at the registers, which
the SDC fixes as a reference pin when it is read. In capture the
u_registers flops take scan_clk through a copy of the APB clock mux at
about 128 ps, later than the mean. The ECO read the SDC with both corners
loaded and before any wire was extracted, so at the fast corner its
reference pin stood at 113 ps. The sign-off, with one corner and its wires
read first, took a pin at 94 ps. Timed one corner a session with the SPEF
read before the SDC, the flow picked the sign-off's pin and read -11.8 ps
on its own extraction and -7.3 ps on the sign-off's SPEF.

The ECO now repairs setup in func with both corners and then hold in func,
shift and capture with the fast corner alone, each session extracting its
wires before it reads the SDC and reading the SPEF again after it. The
test-mode hold stage after the clock trees does the same with placement
estimates. The hold floor rose from 5 to 10 ps and the aim from 10 to
12 ps. On the layout that this flow builds (the R09 layout), ``make
correlate`` gave the worst listed slacks in the following table, each mode
and corner in a session of its own, against the sign-off's ``--only
slack`` run on that layout (ps).

==========  ===============  ===============  ===============  ===============
Case        Setup, flow      Setup, sign-off  Hold, flow       Hold, sign-off
==========  ===============  ===============  ===============  ===============
func SS     83.72            90.70            45.82            43.13
func FF     337.94           347.68           15.64            15.19
shift SS    370.26           375.33           45.82            45.47
shift FF    414.72           417.00           16.77            16.12
capture SS  83.72            90.70            45.57            44.80
capture FF  385.90           386.81           16.77            16.12
==========  ===============  ===============  ===============  ===============

Over the 20 worst setup endpoints of each case the flow read 0.0 to 18.0 ps
less than the sign-off, 8.3 ps of it on the mean at SS from its own
extraction (8% more wire capacitance) and the rest from its timer. Over the
20 worst hold endpoints the flow read at most 4.1 ps more than the sign-off
at SS and 1.5 ps more at FF, where hold binds. The ECO's hold floor of
10 ps therefore leaves at least 8.5 ps at the sign-off, and the sign-off's
worst hold on this layout was +15.2 ps (func, FF). The flow aims at 10 ps.
The full table is build/correlation/correlation.txt of ``make correlate``
and is summarized in the R09 record.

3 Placement density
===================

Two corners of the core held no logic in R05 to R07, while the band between
them was the most congested part of the map. A placement at a density of
0.56 in place of 0.62 was run on the new grid to see whether spreading the
logic into them relieves the band. The figures at placement and its global
route are given in the following table.

=============================================  ==============  ==============
Figure                                         Density 0.62    Density 0.56
=============================================  ==============  ==============
Cell density, logic band (mean)                60.4%           55.9%
Cell density, south-west corner (90th pct.)    6.8%            35.0%
Cell density, north-east corner (mean)         1.0%            3.0%
Routing use, logic band (mean)                 79.4%           78.9%
Routing use, logic band (90th percentile)      91.7%           91.4%
Routing cells over capacity                    12              37
=============================================  ==============  ==============

.. image:: img/r08_density_062.png
   :width: 320

.. image:: img/r08_density_056.png
   :width: 320

The density maps above are at 0.62 (left) and 0.56 (right). The band's
routing use did not fall and the overflow grew, because the band's wires
run between the engines, their line stores and the rate buffers, which no
spreading brings closer. The density stays at 0.62, and the design
specification, section 13, states why the corners stay empty.

4 Not checked
=============

- The IR runs of section 1.2 were made on a layout of the new grid before
  the ECO change of section 2, whose hold cells change the currents by a
  few microamperes. The closure run R09 judges the committed offsets on the
  final layout.
- Offsets of the fewest fed straps other than the eight listed were not run
  through the IR check. They were ranked by the distance of their nearest
  feed point from the rate buffers, not by a drop.
- The density trial was judged at placement and global route only.
