.. -----------------------------------------------------------------------------
.. r27_release_1_4.rst : runs R27 and R28, release 1.4 of both outlines
.. -----------------------------------------------------------------------------

==================================================
R27 and R28 Release 1.4 of both outlines
==================================================

1 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` (R27) and ``make signoff
OUTLINE=compact SIGNOFF_FLAGS=--record`` (R28) ran side by side on two
clean clones at commit 5310331 with empty build folders, 6 sign-off
threads each: synthesis, the flow, both equivalence proofs, the whole
sign-off, the own checks, and each outline's metal-only ECO with its
sign-off. They took 94 and 87 minutes. The mode constraints now read
``core_clk``'s figures from the level's settings (1176 and 35.3 ps here),
and the mode entries moved into ``capricorn_fbc_grade_850.toml``.

=============================  ==========================  ==========================
Result                         R27, release outline        R28, compact outline
=============================  ==========================  ==========================
Final DEF SHA-256              38bc515be6244051...         3017c3e1a778fd55...
                               (R23's)                     (R24's)
Outline sign-off               SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks
ECO rehearsal sign-off         capricorn_fbc_eco:          capricorn_fbc_compact_eco:
                               SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
Both equivalence proofs        equal (outline and final)   equal (outline and final)
Own checks (outline and ECO)   pass                        pass
Recorded figures               16, equal to R23's          16, equal to R24's
=============================  ==========================  ==========================

With the same layouts, every figure of R23 and R24 stands: setup +77.5
and +133.3 ps, hold +14.3 and +14.5 ps, power 47.96 and 47.92 mW, IR
0.71/0.73% and 0.81/2.01%. Excerpt of R27::

    PASS  equiv        6 of 6 items passed, 407 s
    PASS  slack        60 of 60 items passed, 754 s
    PASS  rtl          6 of 6 items passed, 1214 s
    PASS  clocks       27 of 27 items passed, 1673 s
    PASS  ir           2 of 2 items passed, 1983 s
    PASS  drc          3 of 3 items passed, 2075 s
    PASS  mutants      2 of 2 items passed, 2132 s
    SIGNOFF PASS capricorn_fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS capricorn_fbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of R28::

    SIGNOFF PASS capricorn_fbc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS capricorn_fbc_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2 Release bars
==============

``signoff run signoff/LEVEL.toml --release`` then ran side by side, 4
threads each, on the two clones (release and compact outlines) and on
the speed grade's layout in the working tree (R29)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS capricorn_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS capricorn_fbc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each read record 18 of 18 against runs/signoff.csv.
