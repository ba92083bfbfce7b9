.. -----------------------------------------------------------------------------
.. r30_clean_clones.rst : runs R30 to R32, rebuilds from clean clones
.. -----------------------------------------------------------------------------

==============================================================
R30 to R32 Release 1.3 rebuilt, speed grade from a clean clone
==============================================================

1 Release 1.3 at commit 1a433ae (R30)
=====================================

Two clean clones were checked out at 1a433ae with empty build folders,
and ``make signoff`` and ``make signoff OUTLINE=compact`` ran side by
side, as the README of release 1.3 tells a new user to. Both flows rebuilt
release 1.3's layouts exactly, and every check of the sign-off passed but
one. The lock check failed in both:

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 81 locked files are missing or changed: signoff/capricorn_fbc_fast.limits.toml
    SIGNOFF FAIL capricorn_fbc (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

The locked set gained the speed grade's limits in release 1.4, after
1a433ae, so no checkout of release 1.3 holds that file. It is not read by
either outline's sign-off. Its own checks passed, and the runs were stopped
in the ECO rehearsal, whose sign-off failed the lock in the same way.

With that one file copied from release 1.4 into the same clones
(``git show 9098f33:signoff/capricorn_fbc_fast.limits.toml``), ``make
signoff`` ran again on the same build folders, 4 sign-off threads each,
beside the grade's run of section 2. Both passed every check:

=============================  ==========================  ==========================
Result                         Release outline             Compact outline
=============================  ==========================  ==========================
Final DEF SHA-256              38bc515be6244051...         3017c3e1a778fd55...
                               (R23's)                     (R24's)
Outline sign-off               SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
                               (record 18 of 18)           (record 18 of 18)
ECO rehearsal sign-off         capricorn_fbc_eco:          capricorn_fbc_compact_eco:
                               SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
Own checks (outline and ECO)   pass                        pass
Both equivalence proofs        equal                       equal
Run time                       111 minutes                 103 minutes
=============================  ==========================  ==========================

Excerpt of the release outline's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  slack        60 of 60 items passed, 727 s
    PASS  clocks       27 of 27 items passed, 1978 s
    PASS  drc          3 of 3 items passed, 2989 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the other three sign-offs::

    SIGNOFF PASS capricorn_fbc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS capricorn_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS capricorn_fbc_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The layouts are those of R23 and R24, whose pictures stand in
``img/r23_routed.png`` and ``img/r24_routed.png``.

2 Speed grade from a clean clone (R31)
======================================

At commit 9098f33 the grade's synthesized netlist is proven equal to the
RTL through the release outline's netlist (``tools/README.rst``, section
7), so ``make signoff OUTLINE=fast`` no longer fails on its own proof. A
clean clone with an empty build folder ran ``make signoff OUTLINE=fast
SIGNOFF_FLAGS=--release`` beside R30: synthesis, the flow at 8 threads,
both equivalence proofs, the whole sign-off with the release bars, and
the own checks, in 55 minutes.

=============================  ==========================
Result                         Speed grade (R31)
=============================  ==========================
Final DEF SHA-256              0ea8088ec3da3cea... (R29's)
Sign-off with release bars     SIGNOFF PASS, 29 checks,
                               record 18 of 18
Synthesis proof                equal (release's proof 19 s,
                               release netlist against the
                               grade's 3 s)
Layout proofs                  equal (placed and final)
Own checks                     pass
=============================  ==========================

Every figure equals R29's: setup +38.3 ps, hold +14.6 ps, power
54.28 mW, IR 0.80% on the worse rail, throughput 1,200.1 Mpix/s. Excerpt::

    PASS  equiv        6 of 6 items passed, 210 s
    PASS  slack        60 of 60 items passed, 1237 s
    PASS  clocks       27 of 27 items passed, 2270 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is R29's (``img/r26_fast_routed.png``).

3 Hand-off views of the three levels (R32)
==========================================

The shift-mode SDC view is now written from the flow's copy of the shift
constraints, in which ``scan_en`` is held on the pins it feeds except the
register gates' test enables, and the written file holds the port again.
With the port held, the timer passed no edge through the gates, so the
scan inputs' budgets referred to an ungated register
(``u_fm_occ.u_test_start_sync.first_stage``) rather than the sign-off's,
and the grade's view read back at FF gave hold -3.6 ps. ``make
check-handoff`` then ran on each level's signed-off layout (release and
compact outlines in the clean clones of R27 and R28 brought to commit
22d8e47, the grade in R31's clone). The SDC views read back give the
following worst hold slack in ps, against the sign-off's in parentheses:

========  ======  ==================  ==================  ==================
Mode      Corner  Release, hold       Compact, hold       Grade, hold
                  (sign-off)          (sign-off)          (sign-off)
========  ======  ==================  ==================  ==================
func      SS      36.6 (36.6)         37.9 (37.9)         37.2 (37.2)
func      FF      14.3 (14.3)         14.5 (14.5)         14.6 (14.6)
shift     SS      36.6 (36.6)         37.9 (37.9)         37.2 (37.2)
shift     FF      14.3 (14.3)         14.5 (14.5)         14.6 (14.6)
capture   SS      36.6 (36.6)         37.9 (37.9)         37.2 (37.2)
capture   FF      14.3 (14.3)         14.5 (14.5)         14.6 (14.6)
========  ======  ==================  ==================  ==================

Setup reads back within 3.1 ps of the sign-off in every case (the
grade's func at FF, 326.7 against 329.8 ps, inside the check's 2%). The
grade's shift view at FF now reads +14.6 ps, as the sign-off does. The
abstract and the eighteen model comparisons pass at each level, and each
run ends ``hand-off check PASSED``.

4 Continuous integration
========================

``.ci/run`` from a clean clone at 22d8e47, with an empty build folder,
passed in 944 s beside the runs above. It now runs the speed grade's
equivalence proof after the release outline's flow, both steps
EQUIVALENT.
