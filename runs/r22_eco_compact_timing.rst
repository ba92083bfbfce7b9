.. -----------------------------------------------------------------------------
.. r22_eco_compact_timing.rst : run R22, metal-only timing ECO, compact outline
.. -----------------------------------------------------------------------------

============================================================
R22 Metal-only timing ECO of the compact outline (rehearsal)
============================================================

1 Run
=====

The second rehearsal, ``capricorn_fbc_compact_eco``, repairs timing on
``core_clk`` in the compact outline of release 1.3 with spare cells alone,
as a metal revision made for a hold or speed problem would. It is not
released as a design and changes no RTL or testbench, so its sign-off
takes the outline's design and netlist. ``make signoff OUTLINE=compact
SIGNOFF_FLAGS=--record`` on the clean clone of R24 (commit c56d2fc) ran
the ECO on the compact outline's final database
(``eco/capricorn_fbc_compact_eco/patch.tcl`` in ``flow/eco_metal.tcl``),
signed it off in every mode and corner and ran the own checks on it::

    PASS  frozen       3 of 3 items passed, 173 s
    PASS  slack        60 of 60 items passed
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS capricorn_fbc_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against the compact outline's final layout found no
change of the base layers, pins or outline: 0 cells added, removed,
resized or moved, and 18 nets routed again, all of them the ECO's own
(goals of no added cell and at most 30 nets). The own clock check, the
outline and chain check and the scan shift simulation passed on the
ECO's DEF and netlist (``make eco-checks``). An earlier build of the same
patch on a compact layout of commit 73d1898 also passed the whole
sign-off, and there the router moved five nets that the ECO had not
touched while it cleared a short.

2 Patch
=======

The patch chooses its targets by script from the routed database, timed
on the flow's extraction at SS and FF in func, and budgets each change
before routing, stopping the stage if a budget fails.

- Hold. The five worst ``core_clk`` hold endpoints at FF that are flop D
  pins with room for one spare level at SS get a spare buffer in front of
  D, or an inverter pair where no buffer is free within 20 um. Synchronizer
  stages are left out, because a cell between two stages is not wanted,
  and so are the SI pins of the scan hops, which hold the design's worst
  hold (14.5 ps), because a scan hop is no functional path.
- Setup. Among the nets of the 20 worst ``core_clk`` setup paths, each net
  whose other loads all keep 180 ps of setup was tried with the nearest
  free spare buffer taking those side loads, and the edit was undone. The
  net that gained most at its endpoint was kept.

The spares used and their distances are given in the following table (um,
from the spare to the farthest cell on its input and output nets).

=====================  ======  =========  ===========  ===========  ====================================
Spare                  Island  Master     Input (um)   Output (um)  Use
=====================  ======  =========  ===========  ===========  ====================================
``spare_052_buf_0``    52      BUFx2      3.46         4.75         hold, engine 2 ``current_step[2]``
``spare_021_buf_0``    21      BUFx2      11.93        12.26        hold, engine 0 ``next_values[13]``
``spare_017_buf_0``    17      BUFx2      13.93        14.20        hold, engine 0 ``next_values[12]``
``spare_035_buf_0``    35      BUFx2      7.48         7.05         hold, OCC ``pulses_left[0]``
``spare_017_inv_0/1``  17      INVx1 x2   0.16, 10.10  10.37, 0.16  hold, engine 0 ``next_values[3]``
``spare_009_buf_0``    9       BUFx2      15.01        17.04        setup, 13 side loads of ``net3938``
=====================  ======  =========  ===========  ===========  ====================================

3 Timing
========

Slack before and after on the touched endpoints is given in the following
table (ps, the layout tool's timer on its own extraction; setup at SS,
hold at FF). Each spare level cost 35 to 71 ps of setup at SS with its
detour, and the 13 side loads lost 43 to 49 ps each and kept at least
158 ps.

==============================================  =========  =========  ========  ========
Endpoint                                        Setup      Setup      Hold      Hold
                                                before     after      before    after
==============================================  =========  =========  ========  ========
engine 2 ``u_coder.current_step[2]``            976.4      941.8      21.1      34.3
engine 0 ``u_coder.next_values[13]``            981.5      920.2      21.2      45.7
engine 0 ``u_coder.next_values[12]``            981.7      916.6      21.2      46.9
``u_core_occ.u_pulse_counter.pulses_left[0]``   972.2      926.0      21.5      39.1
engine 0 ``u_coder.next_values[3]``             978.5      916.6      21.8      45.0
``u_even_green_kernel.sum_vector[14]`` (setup)  132.2      181.0      124.0     124.0
==============================================  =========  =========  ========  ========

The hold endpoints gained 13 to 26 ps at FF and the setup path 48.8 ps at
SS, as budgeted within 3 ps. The design's worst slacks in the sign-off
did not move (+133.3 ps setup, +14.5 ps hold), because the worst
endpoints are a renderer kernel path and scan hops that the patch leaves
alone. The use of a spare flop was not rehearsed.

.. image:: img/r22_spares.png
   :width: 480

The picture shows the spare islands of the compact outline over the
ECO's layout (metal hidden), the used spares in a colour of their own.
