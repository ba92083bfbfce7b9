.. -----------------------------------------------------------------------------
.. r09_closure.rst : closure run from a clean clone
.. -----------------------------------------------------------------------------

==========================================
R09 Closure run from a clean clone
==========================================

R09 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit
953906b with an empty build folder. It carries the locked outline goal,
the new power grid and feed of R08, the ECO's hold sessions, and the
testbench with the STATUS read against a frame report and the
overlapping slices. The run synthesized the RTL, built the layout to GDS,
proved the synthesized and routed netlists equal to the RTL, ran the whole
sign-off command with four jobs and then the project's own checks, in
2,757 s. The verdict was SIGNOFF PASS with 28 checks passed, the outline
goal judged, and the run's figures written to runs/signoff.csv, against
which later runs are compared. Every own check passed.

.. image:: img/r09_routed.png
   :width: 480

1 Results
=========

The last lines of the sign-off report were the following.

::

    PASS  ir           2 of 2 items passed, 1042 s
    PASS  gatesim      24 of 24 items passed, 1650 s
    PASS  drc          3 of 3 items passed, 2169 s
    PASS  mutants      2 of 2 items passed, 2210 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS capricorn_fbc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The goals check read ``die_area_um2 41808 (at most 41809)`` and
``bench_throughput_mpix_s 1200.1 (at least 1200)``. The figures against
R07's are given in the following table.

=====================================  ====================  ====================
Figure                                 R07                   R09
=====================================  ====================  ====================
Setup, worst (func and capture, SS)    +124.1 ps             +90.7 ps
Hold, worst                            +9.0 ps (capture FF)  +15.2 ps (func FF)
IR drop, VDD / VSS                     2.25% / 2.27%         1.62% / 1.83%
Feed                                   chosen offset         worst offset
Fed M9 straps, VDD / VSS               24 / 24               32 / 32
Power (workload)                       85.7 mW               85.8 mW
Cell area                              9,799 um2             9,890 um2
Placed cells                           65,422                66,488
Utilization with macros                57.6%                 57.8%
SLVT share                             3.1%                  3.4%
Wire length                            717,778 um            718,283 um
core_clk skew, insertion (func, SS)    15.4 ps, 195.8 ps     17.4 ps, 187.0 ps
fm_clk skew, insertion (func, SS)      13.2 ps, 154.4 ps     15.4 ps, 150.9 ps
Mutants, all / control draw            28 of 30, 20 of 20    28 of 30, 20 of 20
Coverage, lines / branches             99.7% / 99.3%         99.7% / 99.3%
=====================================  ====================  ====================

Setup lost 33 ps against R07 because the layout is a new one: the grid
change moved no signal track, but the clock trees, the repairs and the
routing ran again. The worst setup path is now in the frame writer (section
3). Hold gained 6 ps because the ECO repaired hold at the fast corner
alone with the wires read before the SDC (run R08). It has 3,418 hold
cells against R07's 2,381, and the cell area grew by 91 um2.

The IR check fed VDD at the offset (54.70, 12.00) um and VSS at (14.70,
12.00) um of the first VDD contact, offsets at which each net has the
fewest fed straps (32). ``make check-feed`` confirmed that the feed
points are this layout's straps at such offsets. The drop at the cell pins
is given in the following picture, VDD left and VSS right, on a scale from
none (blue) to the 18.9 mV limit (red), with the feed points in white.

.. image:: img/r09_ir.png
   :width: 640

2 Flow against sign-off timing
==============================

``make correlate`` timed the 20 worst setup and the 20 worst hold
endpoints of each mode at SS and at FF three ways, each mode and corner in
a session of its own with the wires read before the SDC: as the flow's ECO
reads them (the layout tool with its own extraction), with the sign-off's
SPEF in the same session, and with the sign-off's SPEF in OpenROAD's
timer. It joined them with the sign-off's slack of each endpoint. The
worst listed slacks are given in the following table (ps).

==========  ===============  ===============  ===============  ===============
Case        Setup, flow      Setup, sign-off  Hold, flow       Hold, sign-off
==========  ===============  ===============  ===============  ===============
func SS     83.72            90.70            45.82            43.13
func FF     337.94           347.68           15.64            15.19
shift SS    370.26           375.33           45.82            45.47
shift FF    414.72           417.00           16.77            16.12
capture SS  83.72            90.70            45.57            44.80
capture FF  385.90           386.81           16.77            16.12
==========  ===============  ===============  ===============  ===============

The change at each step over the listed endpoints of a case is given in
the following excerpt (mean, least and largest, ps).

::

    case        side   sign-off SPEF         OpenROAD timer        flow to sign-off
    func_SS     max    +8.30  +4.03 +15.83   +2.56  +0.02 +14.01   +10.86  +4.33 +18.04
    func_SS     min    -0.33  -2.06  +2.38  +10.09  -1.99 +15.23    +9.76  -4.05 +15.31
    func_FF     min    -0.38  -1.30  +0.31   +0.71  -0.32  +7.77    +0.33  -1.52  +8.08
    shift_FF    min    -0.45  -1.22  +0.13   -0.00  -0.02  +0.02    -0.45  -1.21  +0.13
    capture_FF  max    +1.56  +0.08  +3.12   +2.01  +0.02  +5.78    +3.57  +0.91  +7.01
    capture_FF  min    -0.45  -1.22  +0.13   -0.00  -0.02  +0.02    -0.45  -1.21  +0.13

The OpenROAD session equals the sign-off on every endpoint (0.00 ps), so
the sign-off's derates, uncertainty, CRPR and its 10% memory derate are
the flow's too, and the whole gap lies in two places. The flow's own
extraction gives about 8% more wire capacitance than the sign-off's,
which costs setup 8.3 ps on the mean at SS, and the layout tool's timer
reads some cells slower (up to 14 ps on a path at SS). Both make the flow
pessimistic on setup, by 0.9 to 18.0 ps. On hold the flow reads at most
1.5 ps more than the sign-off at FF, where hold binds, and 4.1 ps at SS.
The ECO repairs hold below 10 ps at FF and aims at 12 ps, so the
sign-off's worst hold (+15.2 ps) is above the flow's floor, as it must be.

Before R08, the ECO read the SDC with both corners loaded and before the
wires. The reference pin of the port budgets then stood up to 20 ps away
from the sign-off's, which on the first layout of the new grid hid a
capture-mode hold miss of 7.6 ps (run R08).


3 Worst paths
=============

``make worst-paths`` listed the five worst setup paths of func at SS and
the worst hold path of each mode at FF on the sign-off's extraction, in
OpenROAD's timer. They are given in the following table. Depth counts the
cells between the registers, cell delay includes the launching register's
clock-to-output, and the Vt columns count every cell of the path with
both registers.

=====  =======  ======  =====  ====  ======  ======  =========  ============================================
Mode   Check    Slack   Depth  Bufs  Cell    Wire    R / L /    Path
                (ps)                 (ps)    (ps)    SL
=====  =======  ======  =====  ====  ======  ======  =========  ============================================
func   setup    90.70   19     3     819.9   3.0     10/5/5     ``u_frame_writer.frame_quarter[2]`` to
       SS                                                       ``frame_groups[7]`` (fm_clk)
func   setup    99.66   16     3     820.1   2.9     13/1/4     ``u_frame_writer.slice_offset[9]`` to
       SS                                                       ``slice_address[47]`` (fm_clk)
func   setup    102.50  16     3     817.4   3.6     15/0/3     ``slice_offset[9]`` to ``slice_address[41]``
       SS
func   setup    103.20  16     2     815.0   3.0     15/0/3     ``slice_offset[9]`` to ``slice_address[45]``
       SS
func   setup    116.90  19     4     981.2   3.1     20/0/1     ``g_engine[1]...u_coder.stage_b_step[3]`` to
       SS                                                       ``u_predictor0.recon[9]`` (core_clk)
func   hold FF  15.19   0      0     39.3    0.1     2/0/0      ``u_pixel_fifo.entries[58]/QN`` to
                                                                ``entries[97]/SI``
shift  hold FF  16.12   0      0     37.9    0.0     2/0/0      ``g_engine[2].u_rate_buffer.tail_data[31]/QN``
                                                                to ``tail_data[22]/SI``
capt.  hold FF  16.12   0      0     37.9    0.0     2/0/0      as in shift
=====  =======  ======  =====  ====  ======  ======  =========  ============================================

The four worst setup paths are in the frame writer on ``fm_clk``, whose
1.0 ns period is the shortest of the block, and wire delay is under 4 ps
on each, so placement does not limit them. The first runs through a ripple
of six FAx1 carries, all RVT, then a MAJ and AND chain into the group
count. The slice-address paths are the adder of the slice offset and the
line address, again FAx1 carries, mostly RVT. The engine path is a
19-cell prediction step, all RVT but one cell. What would be tried next,
if the margin were wanted, is a swap of the RVT carries and gates on these
paths to LVT or SLVT, which the SLVT share allows (3.4% of 28%), and then
a faster adder structure in synthesis (the RTL stays frozen).

Every worst hold path is a scan hop with no logic between the two flops,
so the slack is the clock-to-output less the hold time and the skew
between the two clock pins. Nothing needs to be done at +15 ps. For more
margin a delay cell would go on the SI pin of the hops below the new
target.


4 Not checked
=============

Left unchecked or only estimated, as in R07: the LVS extracted no devices
and took both memories as black boxes, the memories' timing and power
rest on typical-only views, and the gate-level runs have no cell delays.
The DRC check ran the kit's deck on 89 of the die's 442 windows, as the
sign-off command draws them. Two mutants of the all draw survive, the same
two as in R07, and the verification plan shows that neither can change
an output.
