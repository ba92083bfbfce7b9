.. -----------------------------------------------------------------------------
.. r12_compact_closure.rst : run R12, closure of the compact outline
.. -----------------------------------------------------------------------------

======================================
R12 Closure of the compact outline
======================================

1 Runs
======

The compact outline was taken from the chosen floorplan of R11 through the
whole flow at the flow's 8 threads and signed off in three steps.

- R12a, ``make signoff OUTLINE=compact`` at commit 7493118. Its first
  attempt was stopped after the electrical check failed: 28 pins over the
  0.32 ns slew limit in every mode, worst 0.3855 ns at ``load_slew11009/A``,
  a BUFx2 driving 27 buffers of the tree that repair builds on the single
  TIEHI cell of synthesis. The rate buffers' tied pins stand up to 100 um
  apart in the corner column, and the tree's last branches reached them
  too slowly. Placement now gives each constant load its own tie cell
  0.5 um from it (473 TIEHI and 50 TIELO cells, commit 43f4a8b, compact
  outline only). The second attempt passed 27 checks and failed one, in
  2,550 s::

      FAIL  clocks       24 of 27 items passed, 1698 s
              fail slew/func/TT: 110.61 ps (at most 60), u_scan_lockup_13_px/CLK; 1 of 12585 pins over
      PASS  drc          3 of 3 items passed, 1871 s
      PASS  ir           2 of 2 items passed, 948 s
      SIGNOFF FAIL capricorn_fbc_compact (not signed off): 27 passed; failed: clocks

  The re-stitch after the trees had moved chain 13's lockup latch beside
  its new next element while its clock pin kept the leaf it had at the
  tree's build. The latch now joins the leaf of the element
  that launches into it and stands beside it (commit 2da7cf5).
- R12b, the checks that the latch's move can change, on the rebuilt
  layout, with ``--record`` (commit 2da7cf5, 1,140 s)::

      PASS  electrical   19 of 19 items passed, 511 s
      PASS  slack        60 of 60 items passed, 512 s
      PASS  clocks       27 of 27 items passed, 1139 s
      SIGNOFF PARTIAL capricorn_fbc_compact (not signed off): 17 passed; not applicable: record

  Its figures are the compact rows of runs/signoff.csv. ``make own-checks
  OUTLINE=compact`` passed on the same layout: the clock check, the
  outline and chain check, the feed points (28 fed straps a net), the
  scan shift simulation (2,355 shifts on 16 chains) and the reset check.
- The whole sign-off of the committed compact outline from a clean clone
  is the release run R13.

2 Release against compact
=========================

The following table gives the release (run R10) against the compact
outline (R12b, the project's own checks on its layout, and R13 where
named).

============================================  ===================  ===================
Figure                                        Release (R10)        Compact (R12)
============================================  ===================  ===================
Die                                           250.56 x 166.86 um,  232.632 x 154.980 um,
                                              41,808 um2           36,053 um2
Core                                          247.32 x 164.70 um   229.392 x 152.82 um
Starting utilization (floorplan check)        56.00%               65.00%
Routed utilization (final check)              57.84%               67.06%
Placed cells, cell area                       66,488, 9,889.7 um2  66,458, 9,862.8 um2
Hold cells (make hold-cells)                  3,418, 272.5 um2     2,509, 200.2 um2
Routing cells over capacity, placement        12                   58
Band routing use, mean and 90th percentile    65.6%, 83.3%         68.8%, 83.3%
Wire length, vias                             718,283 um, 745,965  688,921 um, 741,041
Setup, func / shift / capture at SS (ps)      +90.7 / +375.3 /     +129.1 / +361.8 /
                                              +90.7                +129.1
Hold, func / shift / capture at FF (ps)       +15.2 / +16.1 /      +14.4 / +14.4 /
                                              +16.1                +12.1
core_clk skew, insertion, func SS (ps)        17.4, 187.0          22.2, 184.0
core_clk skew, insertion, capture SS (ps)     17.4, 191.4          22.2, 181.6
fm_clk skew, insertion, func SS (ps)          15.4, 150.9          7.6, 159.8
fm_clk skew, insertion, capture SS (ps)       15.4, 153.8          7.6, 163.4
IR drop at the worst offset, VDD / VSS        1.62% / 1.83%        2.07% / 2.00% (R13)
SLVT share of cells                           3.4%                 3.8%
Workload power                                85.8 mW              85.8 mW
============================================  ===================  ===================

Setup is better in the compact layout because the band's wires are
shorter, and the worst func paths are now the engines' prediction loops
in place of the frame writer's adders. Hold is 0.8 to 4 ps thinner at FF and still above the
ECO's floor of 10 ps. ``fm_clk`` reaches its latest sink 9 ps later, since
the rate buffers' read clocks stand in the corner column.

3 Worst paths
=============

``make worst-paths OUTLINE=compact`` timed the five worst setup paths of
func at SS and the worst hold path of each mode at FF on the sign-off's
extraction (R12b)::

    mode     check cnr slack_ps depth bufs  cell_ps  wire_ps    R    L   SL other  startpoint -> endpoint
    func     setup SS    129.10    20    1   970.80     1.10    6   15    1     0  g_engine[2].u_slice_engine.u_coder.u_predictor1.fetch_gradient[3]$_DFFE_PP_/QN
                                                                                        -> g_engine[2].u_slice_engine.u_coder.u_predictor1.loop_term[10]$_DFFE_PP_/D
    func     setup SS    131.50    25    3   960.30     3.20    3   13   10     0  g_engine[1].u_slice_engine.u_coder.current_values[0]$_DFFE_PP_/QN
                                                                                        -> g_engine[1].u_slice_engine.u_coder.u_predictor1.fetch_above_term[10]$_DFFE_PP_/D
    func     setup SS    132.90    20    0   975.80     1.10    6   15    1     0  g_engine[2].u_slice_engine.u_coder.u_predictor1.fetch_gradient[3]$_DFFE_PP_/QN
                                                                                        -> g_engine[2].u_slice_engine.u_coder.u_predictor1.loop_term[11]$_DFFE_PP_/D
    func     setup SS    142.20    20    0   969.80     1.10    6   14    1     0  g_engine[2].u_slice_engine.u_coder.u_predictor1.fetch_gradient[3]$_DFFE_PP_/QN
                                                                                        -> g_engine[2].u_slice_engine.u_coder.u_predictor1.loop_term[9]$_DFFE_PP_/D
    func     setup SS    144.80    16    2   965.90     3.20   14    3    0     0  g_engine[1].u_slice_engine.u_ring_reader.read_words[0]$_DFFE_PP_/QN
                                                                                        -> g_engine[1].u_slice_engine.u_ring_reader.read_word[3]$_DFFE_PP_/D
    mode     check cnr slack_ps depth bufs  cell_ps  wire_ps    R    L   SL other  startpoint -> endpoint
    func     hold  FF     14.38     0    0    32.40     0.20    1    1    0     0  g_engine[1].u_slice_engine.u_coder.u_predictor1.recon[0]$_DFFE_PP_/QN
                                                                                        -> g_engine[1].u_slice_engine.u_coder.u_predictor1.fetch_gradient[3]$_DFFE_PP_/SI
    mode     check cnr slack_ps depth bufs  cell_ps  wire_ps    R    L   SL other  startpoint -> endpoint
    shift    hold  FF     14.38     0    0    32.40     0.20    1    1    0     0  g_engine[1].u_slice_engine.u_coder.u_predictor1.recon[0]$_DFFE_PP_/QN
                                                                                        -> g_engine[1].u_slice_engine.u_coder.u_predictor1.fetch_gradient[3]$_DFFE_PP_/SI
    mode     check cnr slack_ps depth bufs  cell_ps  wire_ps    R    L   SL other  startpoint -> endpoint
    capture  hold  FF     12.13     4    4    48.33    11.92    4    0    1     0  apb_pwdata[19]
                                                                                        -> u_registers.write_data_q[19]$_DFF_P_/D

The five worst setup paths run through the engines' predictor fetch and
loop registers and the ring reader, 20 to 25 cells deep in mostly LVT,
with 1 to 3 ps of wire; they are limited by the two-cycle loop's logic,
not by the floorplan. The worst hold paths in func and shift are a scan
hop between two flops of one leaf (14.4 ps), and in capture an APB data
input (12.1 ps) whose budget the tester sets. Each is above the ECO's
floor.

4 Hold cells
============

The release's ECO and the test-mode hold stage put 3,418 hold cells into
its layout (272.5 um2). flow/hold_cells.tcl (``make hold-cells``) sorts
them by the first pin that each reaches through buffers. In the release
1,035 of them delay scan inputs, the shift hops from one chain element to
the next. The chains were stitched by placement before the clock trees,
so consecutive elements sat on different leaves, and every such hop saw
the skew between two leaves at FF.

The compact flow stitches the chains again once the trees stand, ordering
each tree's elements leaf by leaf (flow/scan_restitch.tcl). The lockup
latches, the tree order, the port buffers and the balance stay those of
the first stitch, and the 801 repair buffers left without loads on the old
hops are removed. The following table compares the compact layout built
with the placement order alone (``SCAN_RESTITCH=0``, build/compact-stitch0)
and with the leaf order (the signed-off layout), and the release.

======================  ================  ================  ================
Hold cells reaching     Release (R10)     Compact,          Compact,
                                          placement order   leaf order (R12)
======================  ================  ================  ================
Scan inputs             1,035             1,078             104
Synchronizers           7                 0                 0
Data pins               1,366             1,559             1,597
Memory pins             573               420               527
Output ports            212               47                45
Other cells             225               249               236
Total                   3,418             3,353             2,509
Area (um2)              272.5             261.7             200.2
======================  ================  ================  ================

The re-stitch removed 974 hold cells on scan hops, and 844 cells and
61.5 um2 (23%) of the hold area in all. The chains stay 16 of 784 or 785 flops with three lockup
latches, and the scan shift simulation passes on the routed netlist
(section 1). The hold cells inserted per stage were the following.

=========================  ================  ================
Stage                      Placement order   Leaf order
=========================  ================  ================
Clock trees                310               310
Shift hold, before route   1,333             1,113
Capture hold               194               191
Route                      249               218
ECO, func                  0                 196
ECO, shift                 1,016             421
ECO, capture               251               80
=========================  ================  ================

Most of the rest delay data pins, and most of those were inserted by the
shift-mode stages. In shift every tree is clocked by ``scan_clk``, and the
scan flops' hold checks on D are timed with the rest even though
``scan_en`` selects SI. Removing them needs a shift-mode exception on the
scan flops' D pins, which would change the shared shift SDC and so the
release's layout, and it was not made. The memory pins need about 50 ps
of hold at every corner (the typical-only views), and these cells stay.

5 Not checked
=============

- R12b ran only the checks that the latch's move can change. DRC, LVS,
  IR, gate-level simulation, crossings, equivalence, coverage and mutants
  last passed on the layout of R12a, one latch and its wires apart; R13
  runs them all on the committed layout.
- The hold cells on data pins in shift were not removed (section 4).
