# -----------------------------------------------------------------------------
# outline_fast.tcl : settings of the speed grade with core_clk at 1.0 GHz
# -----------------------------------------------------------------------------
# The grade keeps the release outline, its floorplan and its pins; core_clk's
# period comes from the grade's sign-off configuration (constraints/
# core_clock.sdc). What differs from the release's settings stands here,
# read last.

# Enables of register clock gates are timed against the gate's clock lead
# on its registers at SS: the ICGx2 and the leaf buffer behind it, about
# 80 ps on the release outline's trees.
set clock_gate_lead 80

# Spare islands serve the core where logic lies: the release outline's
# empty north-east corner, beyond the frame writer, gets none.
set spare_logic_reach 6.0
