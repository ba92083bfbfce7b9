.. -----------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. -----------------------------------------------------------------------------

==================
Capricorn-FBC runs
==================

The runs that decided something are given in the following table, newest
last. Slacks are at SS with 5% OCV and the locked uncertainty, with ideal
clocks before the clock tree. Area is the standard-cell area.

=====  ===========================  ================  =========  ========  =========  ========  =====  ========
Run    Stage reached                Commit            WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area um2
=====  ===========================  ================  =========  ========  =========  ========  =====  ========
R01    synthesis, E = 3 and E = 4   aee42f9           n/a        n/a       n/a        n/a       n/a    8,085
R02    global placement and route   7e91a8d           +89.9      0         not run    6 (M6)    n/a    8,213
=====  ===========================  ================  =========  ========  =========  ========  =====  ========

RTL freeze has not been declared.
