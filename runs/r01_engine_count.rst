.. -----------------------------------------------------------------------------
.. r01_engine_count.rst : first synthesis at both engine counts
.. -----------------------------------------------------------------------------

=====================================
R01 Engine count from first synthesis
=====================================

The full RTL (commit aee42f9 with the control units in their first
version) was synthesized at the slow corner and the real period with
ENGINE_COUNT = 3 and again with ENGINE_COUNT = 4, with the same script and
settings. The only change between the two runs was the parameter in the
package.

The standard-cell counts are given in the following table. Cells are the
standard cells of the netlist, buffers and ties included, and area is of
the standard cells alone.

============  ======  ==========  =========  ===========  ===============
ENGINE_COUNT  Cells   Registers   Area um2   SLVT share   Distance to 48k
============  ======  ==========  =========  ===========  ===============
3             56,009  12,337      8,085      1.4%         +8,009
4             68,317  14,956      9,806      1.3%         +20,317
============  ======  ==========  =========  ===========  ===============

ENGINE_COUNT is set to 3, whose count lies nearest 48,000, and every unit
and memory is built at that value from here on. Each engine is about
11,200 cells against the plan's 10,000 and the renderer about 11,500
against 10,000, so the block is 17% over the plan's estimate. The locked
ceiling of 96,000 cells is not at risk.

The synthesis tool's own slack figures at this stage (ideal clocks, wires
by fan-out, before repair) were -157 ps at three engines and -145 ps at
four, and are not a timing result. Placed timing is recorded in R02.
