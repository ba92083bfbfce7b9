.. -----------------------------------------------------------------------------
.. r11_compact_floorplan.rst : run R11, floorplan candidates of the compact outline
.. -----------------------------------------------------------------------------

===============================================
R11 Floorplan candidates of the compact outline
===============================================

1 Candidates
============

The compact outline puts the released netlist at 65% starting utilization
into a core of 229.39 x 152.82 um. The macro row keeps the release's
order and channels and ends 22.9 um short of the east core edge, where the
release's two facing rate-buffer columns (32.7 um) don't fit. Two
placements of the rate buffers were built from the settings of commit
f2bebae, each in a folder of its own at 6 threads::

    make place OUTLINE=compact RATE_LAYOUT=corner FLOW=build/compact-corner FLOW_THREADS=6
    make place OUTLINE=compact RATE_LAYOUT=band   FLOW=build/compact-band   FLOW_THREADS=6

- Corner: one column east of the macro row from the north edge down,
  engine 2's rate buffer at the top, pins east, the frame writer in the
  13.8 um strip east of it.
- Band: the release's facing columns, set back 12 um from the east edge so
  that they stand under the last line store and the frame writer keeps its
  12 um strip.

Each placement was judged by flow/judge_placement.tcl, which routes it
globally in the layout tool and reads the use of every routing cell over
M2 to M7, the cell density of the band under the macro row, and the setup
slack at SS with OCV, uncertainty and the scan flops in. The fed straps
were counted by signoff/feed_pattern.py over one period of the chip's
contact pattern, and the sign-off's IR check was run at the offset of the
fewest fed straps farthest from the rate buffers (make ir-estimate). That
check extracts routed nets and fails on a placed layout, so it read each
candidate's routed layout. The release's placement (run R09) was judged
by the same script for reference.

2 Results
=========

The figures of the two candidates and the release are given in the
following table.

=============================================  ==============  ==============  ==============
Figure                                         Corner          Band            Release (R09)
=============================================  ==============  ==============  ==============
Die (um2)                                      36,053          36,070          41,808
Band under the macro row, height (um)          68.6            68.6            80.4
Routing cells over capacity, global route      57              405             12
Band routing use, mean                         68.8%           71.0%           65.6%
Band routing use, 90th percentile              83.3%           85.9%           83.3%
Band cell density, mean                        57.5%           54.8%           45.9%
Setup slack at SS after global route           +47.2 ps        +80.3 ps        +22.4 ps
M9 straps per net / fewest fed                 38 / 28         38 / 28         41 / 32
IR drop at the worst offset, VDD               2.07%           2.51%           1.62%
IR drop at the worst offset, VSS               1.82%           2.58%           1.83%
First route: setup, hold (ps)                  +50.8, +12.2    +142.2, +12.9   n/a
First route: router violations                 0               0               n/a
=============================================  ==============  ==============  ==============

The worst offsets were VDD (0.00, 24.00) and VSS (33.70, 24.00) um for the
corner and VDD (0.00, 35.00) and VSS (33.70, 35.00) um for the band, each
feeding 28 straps a net. The IR check reported::

    corner  drop/VDD  2.0705 % (at most 3), 13 mV at g_engine[1].u_rate_buffer.u_regfile.u_macro (212.836, 103.104)
    corner  drop/VSS  1.8189 % (at most 3), 11.5 mV at g_engine[1].u_rate_buffer.u_regfile.u_macro (212.836, 102.72)
    band    drop/VDD  2.5087 % (at most 3), 15.8 mV at u_memory_clock_buffer_3 (195.858, 2.97)
    band    drop/VSS  2.5821 % (at most 3), 16.3 mV at g_engine[1].u_rate_buffer.u_regfile.u_macro (190.538, 18.12)

The placement pictures colour each cell by its unit (pixel FIFO green,
renderer yellow, engines 0 to 2 cyan, magenta and red, frame writer dark
green, rate buffers and other logic purple), with the memories outlined.
Corner first, then band:

.. image:: img/r11_corner_units.png
   :width: 320

.. image:: img/r11_band_units.png
   :width: 320

The routing use per routing cell at global route (blue 0%, green 40%,
yellow 70%, red 100%, white above), for the corner, the band and the
release:

.. image:: img/r11_corner_congestion.png
   :width: 220

.. image:: img/r11_band_congestion.png
   :width: 220

.. image:: img/r11_release_congestion.png
   :width: 220

3 Choice
========

The corner was kept. The band's columns take about 2,300 um2 of the band,
whose density then rises where the engines' wires meet the rate buffers'
channel, and 322 of its 405 overflowed routing cells were on M6 over the
columns (tightest at x = 191.5 um, y = 6.8 um). Its worst feed offsets
also fed fewer points near the rate buffers, so its drop was higher. The
corner column uses the space east of the macro row that held no logic in
the release, and the band keeps its full width for the engines. Its setup
slack is lower, because the frame writer and the rate buffers' read side
are spread over a strip 100 um tall and the engines' write data travel up
to the column, but it is positive at every stage.

The design review expected 19 to 27 mV at a corner column, scaled from the
release's lateral drop. The check read 13.0 mV: the column's M5 straps
(macro grid at a fifth of the core pitch) and the M8/M9 mesh over it carry
its current to the fed straps 34.5 um away along more paths than the
scaling assumed.

4 Not checked
=============

- A third floorplan was not built, because the corner met every figure at
  placement, route and sign-off (run R12).
- The candidates were built at 6 threads; the signed-off compact layout is
  built at the flow's 8 threads and differs in detail. The corner's IR
  figure above is from its first build through the ECO at 6 threads,
  the band's from its first route.
- Each candidate's IR check ran at one offset per net, the fewest-strap
  offset farthest from the rate buffers. The other fewest-strap offsets
  were ranked by geometry only.
