.. -----------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. -----------------------------------------------------------------------------

==================
Capricorn-FBC runs
==================

The runs that decided something are given in the following table, newest
last. Slacks are at SS with 5% OCV and the locked uncertainty, with ideal
clocks before the clock tree. From R03 on they are the sign-off command's
worst over all modes and corners, setup and hold alike. Area is the
standard-cell area. runs/signoff.csv holds the figures that the sign-off
command wrote with ``--record``, in R21 and R23 (again in R27) for the
release outline and its ECO, in R22 and R24 (again in R28) for the compact
one and its ECO, in R29 for the speed grade, in R33 to R35 for the
three levels of release 1.5, in R37 to R39 for those of release 1.6 and
in R41 to R43 for those of release 1.7, against which it compares later
runs. From R11 to
R13 the runs are of the compact outline unless they say otherwise.

=====  ===========================  ================  =========  ========  =========  ========  =====  ========
Run    Stage reached                Commit            WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area um2
=====  ===========================  ================  =========  ========  =========  ========  =====  ========
R01    synthesis, E = 3 and E = 4   aee42f9           n/a        n/a       n/a        n/a       n/a    8,085
R02    global placement and route   7e91a8d           +89.9      0         not run    6 (M6)    n/a    8,213
R03    routed, whole sign-off       3de7e3d           -3,331     n/a       -62.5      0         0      9,660
R04    routed, whole sign-off       cc0ca9e, no test  -3,360     n/a       -70.8      0         0      9,747
                                    ECO passes
R05    routed, whole sign-off       cc0ca9e           +101.8     0         +15.0      0         0      9,840
R06    routed, SIGNOFF PASS         809bb07           +124.1     0         +9.0       0         0      9,799
R07    R06's layout, SIGNOFF PASS   ecfdc23           +124.1     0         +9.0       0         0      9,799
       with the extended bench
R08    new grid and feed, partial   acb2b9d, c99333f  +90.7      0         +15.2      0         0      9,890
       sign-off (ir, slack, drc)
R09    clean clone, SIGNOFF PASS,   953906b           +90.7      0         +15.2      0         0      9,890
       record renewed
R10    release 1.0, clean clone,    bd3dd22           +90.7      0         +15.2      0         0      9,890
       SIGNOFF PASS with --release
R11    compact: two floorplan       f2bebae           +47.2      0         not run    57        0      n/a
       candidates, placement and
       first route (corner kept)
R12    compact: closure, sign-off   7493118,          +129.1     0         +12.1      0         0      9,863
       (clocks failed, fixed and    2da7cf5
       checked again)
R13    release 1.1, clean clone:    73fbd08           +129.1     0         +12.1      0         0      9,863
       both outlines signed off,
       compact with --release
R14    clock gates and shift hold   1395d6a           +117.8     0         not run    108       0      n/a
       exception, trial layouts of
       both outlines (release row)
R15    gated release outline,       1395d6a           +112.9     0         +14.6      108       0      8,981
       sign-off (constrained
       failed)
R16    release 1.2, clean clone:    2f88de6           +112.9     0         +14.6      108       0      8,992
       release outline signed off
R17    release 1.2, clean clone:    633e434           +147.0     0         +14.9      74        0      9,064
       compact outline signed off,
       release bars of both
R18    spare islands, trial         73d1898           +94.9      0         not run    170       0      n/a
       layouts of both outlines,
       partial sign-off (release
       row)
R19    overflow fix, trial layouts  d0765df           +70.3      0         +5.4       14        0      9,087
       without spares (release)
R20    memory clock taps, trial     42c70ea           +92.2      0         +14.6      n/a       0      n/a
       layouts (release row)
R21    ID revision ECO on R23's     a760351           +77.5      0         +14.3      n/a       0      9,073
       layout, SIGNOFF PASS
R22    core_clk timing ECO on       c56d2fc           +133.3     0         +14.5      n/a       0      9,123
       R24's layout, SIGNOFF PASS
R23    release 1.3, clean clone:    a760351           +77.5      0         +14.3      8         0      9,073
       release outline signed off
R24    release 1.3, clean clone:    c56d2fc           +133.3     0         +14.5      38        0      9,123
       compact outline signed off
R25    release 1.3's layout timed   fba8fc2           -93.2      -2,396    n/a        n/a       0      9,073
       at 1.0 GHz (func, SS)
R26    speed grade closure          5310331           +43.8      0         +14.9      10        0      n/a
       (flow's own timing)
R27    release 1.4, clean clone:    5310331           +77.5      0         +14.3      8         0      9,073
       release outline signed off
R28    release 1.4, clean clone:    5310331           +133.3     0         +14.5      38        0      9,123
       compact outline signed off
R29    speed grade sign-off,        5310331           +38.3      0         +14.6      10        0      9,060
       SIGNOFF PASS at 1.0 GHz
R30    release 1.3 rebuilt at       1a433ae           +77.5      0         +14.3      8         0      9,073
       1a433ae, both outlines       (+ lock file)     +133.3     0         +14.5      38        0      9,123
       SIGNOFF PASS
R31    speed grade, clean clone:    9098f33           +38.3      0         +14.6      10        0      9,060
       SIGNOFF PASS, release bars
R32    hand-off views checked at    22d8e47           n/a        n/a       n/a        n/a       n/a    n/a
       all three levels
R33    release 1.5, release         bc044be           +122.6     0         +14.7      25        0      9,108
       outline: SIGNOFF PASS,
       release bars
R34    release 1.5, compact         bc044be           +65.2      0         +14.4      51        0      9,154
       outline: SIGNOFF PASS,
       release bars
R35    release 1.5, speed grade:    1766538           +48.7      0         +12.1      31        0      9,106
       SIGNOFF PASS, release bars
R36    hand-off views checked at    bc044be           n/a        n/a       n/a        n/a       n/a    n/a
       all three levels (1.5)
R37    release 1.6, release         185316b           +120.3     0         +12.9      14        0      9,074
       outline: SIGNOFF PASS,
       release bars
R38    release 1.6, compact         185316b           +16.3      0         +14.4      33        0      9,198
       outline: SIGNOFF PASS,
       release bars
R39    release 1.6, speed grade:    185316b           +68.2      0         +12.3      37        0      9,122
       SIGNOFF PASS, release bars
R40    hand-off views checked at    185316b           n/a        n/a       n/a        n/a       n/a    n/a
       all three levels (1.6)
R41    release 1.7, release         33bc0f3           +117.6     0         +14.5      19        0      9,066
       outline: SIGNOFF PASS,
       release bars
R42    release 1.7, compact         33bc0f3           +76.2      0         +14.5      35        0      9,158
       outline: SIGNOFF PASS,
       release bars
R43    release 1.7, speed grade:    33bc0f3           +59.0      0         +14.4      41        0      9,152
       SIGNOFF PASS, release bars
R44    hand-off views checked at    33bc0f3, e70276c  n/a        n/a       n/a        n/a       n/a    n/a
       all three levels (1.7)
=====  ===========================  ================  =========  ========  =========  ========  =====  ========

From R14 on, the overflow is the count of tracks over capacity at the end
of the route stage's full global route, before the repair and its
incremental update (release 1.1 left 14), which the detailed router
cleared with no violation. The slacks of R14, R18 and R19 are the layout tool's, on its own
extraction, and R20's the sign-off command's slack group alone. The ECO
rows route only the changed nets, so they have no global route of their
own.

The RTL was frozen at R06, whose outline (die 250.56 x 166.86 um, core
247.32 x 164.70 um) is the block's outline from then on. Each run has its
record in this folder.
