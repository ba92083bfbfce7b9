.. -----------------------------------------------------------------------------
.. r19_overflow.rst : run R19, global-route overflow of release 1.2
.. -----------------------------------------------------------------------------

=============================================
R19 Global-route overflow of release 1.2
=============================================

1 Where it was
==============

The last global route of release 1.2 left 108 tracks of overflow in the
release outline and 74 in the compact one, against 14 and 42 in release
1.1, and detailed routing started on it. Both outlines overflowed on the
horizontal layers in the top rows of the logic band, under the macro
row, and at the rate-buffer columns::

    release  M2 39, M3 7, M4 29, M5 0, M6 32, M7 1   total 108
    compact  M2 29, M3 6, M4 22, M5 1, M6 16, M7 0   total 74

    violation type: Horizontal congestion
        comment: capacity:18 usage:21 congestion:3
        bbox = (55.2900, 75.2400) - (55.8600, 75.8100)

In the release outline 49 of the 108 tracks lay at the mouths of the
renderer memories' channels and under the memories beside them (x 50 to
70 um, y 70 to 81 um), and 25 along the west edge of the first rate-buffer
column, where the column leaves gcells with 6 tracks. The compact
overflow lay under the renderer's channel mouths and at the foot of the
corner rate-buffer column.

2 Cause
=======

Release 1.1 (73fbd08) was rebuilt beside 1.2 and compared cell by cell.
Three changes of 1.2 account for the rise.

- The line buffer's 720 read registers moved into the channels. In 1.1
  an enable multiplexer sat between each memory output and its register,
  and the floorplan frees only the cells on a memory's nets from the unit
  regions. The clock gates removed the multiplexer, so the register itself
  sat on the memory net, was left free and was placed beside the read
  pins. The median register moved from (51, 79) to (87, 98) um, and about
  four buffered outputs each ran out of the channel mouths along the band's
  top to the window logic.
- The register clock gates split the trees. Clock nets rose from about
  500 to 1,200 and their wire from about 8,700 to 21,400 um. Without the
  clock nets the route stage's overflow was 55 (release) and 20 (compact).
- The outline stayed that of the freeze while the gated netlist is 8%
  smaller, and the 0.62 placement target packed the logic against the
  macro row.

3 Fix
=====

The band under each channel mouth (8 um deep and 8 um past each side of
the channel) and the pass between the release's rate-buffer columns and
the macro row take the channels' 40% density limit in the first global
placement. In the release outline a register that reads a memory joins its
unit's region again, as its multiplexer did in 1.1. The compact outline
keeps its read registers in the channels, because in the renderer's
region they overflowed the band (105 to 140 tracks over three placer
seeds), and its placement target is 0.55, because its remaining overflow
sat under the mouths while the band's bottom rows stayed empty. Padding
of the clock gates, clock wires on other layers, larger tree clusters, a
density strip along the whole band top, deeper mouths and the placer's
routability mode were each tried at global route and changed nothing over
the seeds tried.

4 Before and after
==================

The route stage's first global route is compared in the following table
(commits 427f0bc, 1.2, and d0765df and bf1ff4b, the fix without spares;
the last rows are the layouts of release 1.3, with the spare islands, at
a760351 and c56d2fc). Slacks are the route stage's, on the layout tool's extraction.

========================  ============  ============  ==========  =========
Run                       Place (trk)   Route (trk)   Setup (ps)  Hold (ps)
========================  ============  ============  ==========  =========
Release 1.1               12            14            n/a         n/a
Release 1.2               72            108           +107.2      +7.9
Release, fix              11            14            +70.3       +5.4
Release, fix and spares   11            8             +65.8       +8.8
Compact 1.1               60            42            n/a         n/a
Compact 1.2               61            74            +140.3      +0.8
Compact, fix              20            18            +109.9      +6.5
Compact, fix and spares   32            38            +121.5      +14.0
========================  ============  ============  ==========  =========

Detailed routing ended with no violation in every run. The compact
outline with the spare islands is 4 tracks under its release 1.1 figure
(42) but above the release outline's 14: the islands add about 20 tracks
there, mostly at the foot of the corner rate-buffer column (x 210 to
220 um, y 80 to 100 um) and under the renderer's channel mouths. Over four
placer seeds without the islands the settings gave 12 to 19 tracks in the
release outline and 18 to 27 in the compact one, so neither has much
margin. The release setup slack fell from +107 to +70 ps on an engine's
predictor loop, which the route stage's repair no longer saw as failing
and so left in slower cells.
