.. -----------------------------------------------------------------------------
.. r10_release.rst : release 1.0 run from a clean clone
.. -----------------------------------------------------------------------------

=====================================
R10 Release 1.0 from a clean clone
=====================================

R10 is the release run of Capricorn-FBC 1.0, at commit bd3dd22, in a
fresh clone with an empty build folder. It ran the steps in the following
table one after the other, in 5,289 s in all. The routed layout is
R09's: the DEF has the same SHA-256 digest, and the record check matched
all 18 figures of runs/signoff.csv. The layout picture is R09's.

================================================  ==========  =================================
Step                                              Time        Result
================================================  ==========  =================================
``make signoff``: synthesis to GDS, equivalence,  2,579 s     SIGNOFF PASS, 29 checks; own
whole sign-off (four jobs), own checks                        checks pass
``make handoff``: the fourteen views              163 s       written
``make check-handoff``: each view read back       352 s       hand-off check PASSED
``make occ-sim``                                  under 1 s   OCC PASS (its own R10 record)
``signoff run ... --release`` on the same build   2,194 s     SIGNOFF PASS, 29 checks, release
                                                              bars, nothing open
================================================  ==========  =================================

.. image:: img/r09_routed.png
   :width: 480

1 Sign-off
==========

The last lines of ``make signoff``'s sign-off report were the following.

::

    PASS  gatesim      24 of 24 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  mutants      2 of 2 items passed, 2039 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The release run applied the release bars to the same build, with nothing
open, and ended as follows.

::

    PASS  drc          3 of 3 items passed, 2138 s
    PASS  mutants      2 of 2 items passed, 2187 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its report records the run as a release run with no check left out.

The project's own checks passed as given in the following table.

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
Clock trees                core_clk skew 17.4 ps, insertion 187.0 ps (func, SS); fm_clk
                           15.4 ps, 150.9 ps; every mode and corner under 80 and 350 ps
Outline and floorplan      die 250.56 x 166.86 um (1.5016), 57.84% utilization, SLVT
                           3.4%, macros, channels, regions, 342 pins on their sides
Scan chains                16 chains of 784 or 785 flops, 12,546 scan flops, every flop
                           with a scan path
Feed points                VDD at (54.70, 12.00) um and VSS at (14.70, 12.00) um, 32 fed
                           straps each, the fewest over the period
Scan shift simulation      pass, every chain of the routed netlist
Reset check                pass, four-state, routed netlist
=========================  ==============================================================

2 Hand-off views
================

``make handoff`` wrote the views in the following table from the routed
database and the sign-off's extraction.

==================================  ============  ==============================================
File                                Bytes         Content
==================================  ============  ==============================================
``capricorn_fbc.gds``               103,564,728   layout, both memory types as black boxes
``capricorn_fbc.lef``               428,781       abstract
``capricorn_fbc.v``                 9,082,258     routed netlist
``capricorn_fbc_ss.spef``           128,881,431   parasitics, SS
``capricorn_fbc_ff.spef``           128,881,431   parasitics, FF
``capricorn_fbc_func_ss.lib``       866,932       timing model, func, SS
``capricorn_fbc_func_ff.lib``       865,698       timing model, func, FF
``capricorn_fbc_shift_ss.lib``      833,398       timing model, shift, SS
``capricorn_fbc_shift_ff.lib``      832,630       timing model, shift, FF
``capricorn_fbc_capture_ss.lib``    846,504       timing model, capture, SS
``capricorn_fbc_capture_ff.lib``    854,172       timing model, capture, FF
``capricorn_fbc_func.sdc``          152,106       constraints, func
``capricorn_fbc_shift.sdc``         155,989       constraints, shift
``capricorn_fbc_capture.sdc``       153,506       constraints, capture
==================================  ============  ==============================================

The two SPEF files are the same size because the sign-off extracts one
set of RC values for both corners (its corners note); the corners differ
in the cells' Liberty, which the models take from their own corner.

``make check-handoff`` read each view once and compared it with the
signed-off layout. The LEF, read by the router with the technology LEF
alone, gave the following.

::

    outline       pass  abstract {250560 166860} layout {250560 166860} dbu
    pin_names     pass  342 in abstract, 342 in layout, missing {} extra {}
    pin_shapes    pass  0 differ {} layers {M5 126 M4 214}
    supply_VDD    pass  POWER, shapes M8 27 M9 41, layout straps 68
    supply_VSS    pass  GROUND, shapes M8 28 M9 41, layout straps 69
    obstructions  pass  {M1 16 M2 51 M3 2117 M4 2151 M5 1460 M6 1698 M7 1398}
                        outside M1-M7 {{}} uncovered {{}}

Each timing model was timed against the flat routed netlist with the SPEF
of its corner in the same mode, for the setup and hold time of every input
group and the early and late delay of every output group, bus by bus and
bit by bit. Every row lay within 2% or 3 ps, as given in the following
table.

==========  ======  ==================  =======================================
Model       Rows    Largest difference  Where
==========  ======  ==================  =======================================
func SS     74      0.6 ps              ``scan_out`` late, apb_clk
func FF     74      0.3 ps              ``fm_addr`` late, fm_clk
shift SS    44      0.4 ps              ``fm_addr`` late, scan_clk
shift FF    44      0.3 ps              ``apb_prdata`` late, scan_clk
capture SS  52      0.6 ps              ``fm_addr`` late, fm_clk
capture FF  52      0.3 ps              ``apb_prdata`` late, scan_clk
==========  ======  ==================  =======================================

Each SDC was read back in OpenROAD on the netlist with the SPEF of each
corner, with no warning and no unmatched object, and gave the sign-off's
worst slack as follows (ps).

::

    mode     corner      setup    signoff       hold    signoff  verdict
    func     ss           90.7       90.7       43.1       43.1  pass
    func     ff          347.5      347.7       15.2       15.2  pass
    shift    ss          375.3      375.3       45.5       45.5  pass
    shift    ff          417.0      417.0       16.1       16.1  pass
    capture  ss           90.7       90.7       44.8       44.8  pass
    capture  ff          386.8      386.8       16.1       16.1  pass

    hand-off check PASSED

The check was seen to fail on a model with the hold arc of ``px_data[3]``
removed, on a LEF without the VDD M8 shapes, on an SDC naming an unknown
pin, and on a readback 4 ps off the sign-off's setup.

3 Not signed off
================

The release signs off the routed block in its three modes at SS, TT and
FF against the locked limits. It does not sign off the following.

- Both memory types have typical-only timing and power views, so every
  figure through them is an estimate, with the sign-off's 10% derate on
  their cell delays.
- Both memory types are black boxes in the GDS, the DRC and the LVS, and
  the LVS extracts no devices, because the kit has neither their layout
  nor an LVS deck. The top level's DRC and LVS must take them as black
  boxes too.
- The DRC check ran the kit's deck on a draw of 89 of the die's 442
  windows.
- The gate-level runs of the testbench have no cell delays.
- ENGINE_COUNT = 4 is not built.
- The models carry the OCV derate in their setup and hold arcs only, and
  leave the port drivers and the path exceptions to the top level, as the
  integration notes, section 1, state.

No row stands in signoff/pending.
