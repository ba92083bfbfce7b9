.. -----------------------------------------------------------------------------
.. r18_spares.rst : run R18, spare islands in both outlines
.. -----------------------------------------------------------------------------

===========================================
R18 Spare islands in both outlines
===========================================

1 Run
=====

The spare islands of the specification, section 13.2, were first built on
trial layouts of both outlines at commit 73d1898 (release 1.2's flow with
the islands, the clock inverters barred from repair and the stricter chain
check), through every stage to the final database, and judged with the
sign-off command's logic, timing and layout groups on the release trial
(``--only logic,timing,placement,routing,antenna``). The island grid went
through four versions before this one, judged at the place stage.

2 Pitch and mix
===============

The mix comes from the synthesized netlist. Its most used simple kinds
are inverters (10,406), AND2 and OR2 (2,085, built from NAND2 or NOR2
with an inverter), OAI22 (1,299), XOR2 and XNOR2 (824), NOR2 (510), NAND2
(401) and AOI22 (128), at x1 and RVT for most cells. An island therefore
holds two INVx1, two NAND2x1, two NOR2x1, one each of AOI22x1, OAI22x1,
XOR2x2 and BUFx2, one SDFHx1, a TIELOx1 and a TIEHIx1: 5.24 um of one
row, 1.41 um2.

A grid of 15 um placed from where the first placement put the cells gave
126 islands (2.1% of the cell area), and its reach did not hold once the
timing-driven pass had moved the cells (17.7 um from a group of engine 1's
rate-control cells that the first pass had left elsewhere). The grid is
therefore laid over the free core, the part that no macro covers, which
is 27,300 um2 in the release outline against the 18,000 um2 that the
plan's estimate of about 80 islands assumed. On that area a 15 um grid
needs about 137 islands (2.2%), an 18 um grid about 98 (1.6%) and a 20 um
grid about 68 (1.1%). The 18 um grid was kept, one island in each tile
that is at least half free, with an island added wherever a free site is
still over 14 um from every island. The figures of the trials follow.

=====================================  ==================  ==================
Spare islands, final database          Release trial       Compact trial
=====================================  ==================  ==================
Islands                                103                 82
Spare cells                            1,339               1,066
Spare area                             145.7 um2           116.0 um2
Share of the standard-cell area        1.59%               1.27%
Farthest logic cell from an island     13.1 um             13.2 um
Scan chains                            16 of 790 or 791    16 of 789 or 790
=====================================  ==================  ==================

3 Census and chains
===================

The census ran after every stage of both flows and found no fault. Seven
faults planted in the release trial's placed database were all caught
(``make check-spares-bad``)::

    caught  spare gate moved by one site: spare census after place: 1 faults
    caught  spare gate resized: spare census after place: 2 faults
    caught  spare gate output on a logic net: spare census after place: 2 faults
    caught  spare gate input on a logic net: spare census after place: 2 faults
    caught  spare flop D untied: spare census after place: 1 faults
    caught  unlisted spare: spare census after place: 1 faults
    caught  spare gate removed: spare census after place: 1 faults
    spare census: 7 planted faults caught, 0 missed

Resizing had put clock inverters on data paths in release 1.2, one of
them (``rebuffer4555``, a CKINVDCx20) on a scan hop, and the chain check
had been loosened to pass it. With CKINVDC* barred from repair and the
chain trace stopping at clock inverters, the check fails on the release
1.2 layout and passes on both trials::

    release 1.2   clock tree cell rebuffer4555 on a scan hop
                  FAIL scan_chains  chain lengths 785 ... 784, spread 1
    trial         PASS scan_chains  chain lengths 791 ... 790, spread 1

4 Sign-off on the release trial
===============================

The groups run on the release trial passed with no entry for the spares:
the unloaded spare outputs and the spare flops, which no output observes,
are not faults of the structure, equivalence or RTL checks::

    PASS  structure    7 of 7 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 363 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  slack        60 of 60 items passed, 556 s
    PASS  clocks       27 of 27 items passed, 1136 s

5 What it cost
==============

The islands raised the last global route's overflow from 108 to 170
tracks in the release outline and from 74 to 81 in the compact one, which
R19 then fixed at its cause. The trials' worst setup at the end of the
flow fell from +107.1 to +94.9 ps (release) and from +140.2 to +60.9 ps
(compact, an engine-loop path with 42 ps of clock skew against it).

Not checked on the trials: power, IR drop, DRC, LVS and the hand-off
views, which the release run R23 covers.
