.. -----------------------------------------------------------------------------
.. r21_eco_id_revision.rst : run R21, metal-only ECO of the ID revision
.. -----------------------------------------------------------------------------

===================================================
R21 Metal-only ECO of the ID revision (rehearsal)
===================================================

1 Run
=====

The first rehearsal of the metal-only ECO, ``capricorn_fbc_eco``, changes
the revision byte of the ID register from 0x01 to 0x02 on the release
outline of release 1.3. It is not released as a design. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone at commit a760351 signed off the
release outline (R23), then applied ``eco/capricorn_fbc_eco/rtl.patch`` and
``tb.patch`` to a copy of the RTL and testbench, synthesized the copy with
the release's settings, edited the routed database with spares alone
(``flow/eco_metal.tcl``) and signed the result off with its own
configuration::

    PASS  frozen       3 of 3 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 511 s
    PASS  bench        19 of 19 items passed, 700 s
    PASS  rtl          6 of 6 items passed, 837 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS capricorn_fbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench ran on the patched copy, rtl proved the layout's netlist equal
to the patched RTL (12,698 next states), and equiv to the patched copy's
synthesis. The own clock, outline and chain checks and the scan shift
simulation passed on the ECO's DEF and netlist (``make eco-checks``, run
in a second clone at 780a977 on the same layout).

2 The first attempt
===================

Synthesis of the patched RTL first dropped five ring-writer ``assembly``
bits that the outline's synthesis keeps, because they hold 0 after a first
write and are never read. The sign-off's equivalence left two of them
undecided and its RTL check failed on all five, since the ECO had tied
their next states dead. The ECO's synthesis now keeps every register of
the outline's own synthesis by name (tools/README.rst, section 6), and the
two netlists then differ only in the read data, with no dead cell.

3 Patch
=======

The change alters the next state of ``apb_prdata`` bits 0 and 1 only. With
t the read of the ID word (``access & ~write_q & address_q == 0``), the
old bit 0 is 1 and the old bit 1 is 0 whenever t holds, so each new bit is
the old one exclusive-or t. Signatures over 1,024 random vectors of the
read-data cone (49 of them reading the ID) found t as the NOR of the
routed net ``_018559_`` and the inverse of ``_018618_``, which the patch
builds from an inverter and a NOR2, with an XOR2 in front of each flop's
D. The stage simulates the patched cone again on the same vectors and
stops if it differs from the derivation. The spares used and their
distances are given in the following table (um, from the spare to the
farthest driver of its inputs and to the farthest load).

=====================  ======  =========  ===========  ==========
Spare                  Island  Master     Inputs (um)  Load (um)
=====================  ======  =========  ===========  ==========
``spare_056_nor2_0``   56      NOR2x1     35.96        54.62
``spare_056_inv_0``    56      INVx1      38.20        0.84
``spare_056_xor2_0``   56      XOR2x2     5.72         2.75
``spare_041_xor2_0``   41      XOR2x2     54.62        11.02
=====================  ======  =========  ===========  ==========

The two nets that form t lie about 55 um apart, so the t gates bridge that
distance whichever island they take. Ten nets were routed again, the
tie nets of the two islands among them, with no router violation. The
frozen check against the release outline's final layout found no change
of the base layers, pins or outline (0 cells added, removed, resized or
moved, 10 nets routed again, against the rehearsal's goal of at most 40).

4 Timing
========

The budget before routing and the slack on the extracted wires of the
touched pins are given in the following table (ps, the layout tool's
timer at SS for setup and FF for hold). The change is on ``apb_clk``, so
its paths keep over 8 ns of slack, and the design's worst slack, on
``core_clk``, did not move (sign-off +77.5 ps setup, +14.3 ps hold).

====================================  ========  =========  ========  =======  =======
Pin                                   Setup     Budget     Setup     Hold     Hold
                                      release   estimate   ECO       release  ECO
====================================  ========  =========  ========  =======  =======
``apb_prdata[0]`` flop D              8,862.6   8,770.6    8,771.5   64.7     81.4
``apb_prdata[1]`` flop D              9,019.9   8,940.3    8,934.0   82.0     106.4
====================================  ========  =========  ========  =======  =======

The use of a spare flop was not rehearsed: neither change needs a
register.

.. image:: img/r21_spares.png
   :width: 480

The picture shows the spare islands of the release outline over the
ECO's layout (metal hidden), the used spares in a colour of their own.
