.. -----------------------------------------------------------------------------
.. r07_signoff.rst : whole sign-off with the extended testbench
.. -----------------------------------------------------------------------------

=================================================
R07 Whole sign-off with the extended testbench
=================================================

R07 is the routed layout of R06, unchanged, judged again by the whole
sign-off after the testbench gained two directed cases (commit ecfdc23).
``make signoff`` found every flow stage up to date, proved the synthesized
and the routed netlists equal to the RTL again, and ran the sign-off
command in all three modes at SS, TT and FF with four jobs in 38 minutes.
The verdict was SIGNOFF PASS with 29 checks passed, and record matched 18
of 18 figures against runs/signoff.csv. The layout picture is R06's.

.. image:: img/r06_routed.png
   :width: 480

1 Cause
=======

In R06 one control mutant survived every run. It held the frame-domain
event reset free of ``apb_rst_n``, so the frame-done toggle kept running
through an APB reset. No run ended a frame near the release of
``apb_rst_n``, and the interface specification did not say whether such a
frame is reported. The directed case for full-width frames back to back
(design review item C2) was also still open.

2 Fix
=====

The interface specification now states that a frame whose last word is
written while ``apb_rst_n`` is low is not reported, and one written after
the release is. The reset_apb run releases ``apb_rst_n`` 0.3, 0.55 and
0.8 ns after a frame's last word and once with two words to go. The frames
case ends with three full-width frames without blanking, where engine 0
finished each frame about 1.4 us before the last engine. The run checks
FRAME_COUNT, LAST_BUFFER and FRAME_DONE at every boundary. Both new checks
were seen to fail on a wrong expectation, and the mutant fails reset_apb
with 19 errors.

3 Results
=========

The last lines of the sign-off report were the following.

::

    PASS  gatesim      24 of 24 items passed, 1964 s
    PASS  drc          3 of 3 items passed, 2210 s
    PASS  mutants      2 of 2 items passed, 2308 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS capricorn_fbc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The figures that changed are given in the following table. Every layout
figure equals R06's.

================================  ====================  ====================
Figure                            R06                   R07
================================  ====================  ====================
Mutants, all draw                 28 of 30              28 of 30
Mutants, control draw             19 of 20              20 of 20
Coverage, lines / branches        99.7% / 99.3%         99.7% / 99.3%
Bench, twelve runs (Verilator)    about 3.5 s           3.2 s
================================  ====================  ====================

The mutant check reported the following for the all draw.

::

    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    survivor 6 (all): rtl/fbc_engine_history.sv:33: ... out_valid stuck at 1 in
      'if (update_clear) begin'
    survivor 18 (all): rtl/fbc_engine_recon_writer.sv:26: ... even_pixel[4]
      inverted (Yosys's $dff, pin Q, bit 4 of 20)

Neither survivor can change an output, for the reasons that the
verification plan gives in its open points. The own checks of
``make own-checks`` passed again on the same layout, with the same
figures as R06.

Left unchecked or only estimated, as in R06: the LVS extracted no devices
and took both memories as black boxes, the memories' timing and power
rest on typical-only views, and the gate-level runs have no cell delays.
