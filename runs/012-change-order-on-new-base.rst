Change order on the new base
============================

``make eco`` ran the change order's script unchanged in its rounds on the base
of runs 010 and 011, with one change: its hold repair pads only the ends under
its 2 ps target, as every hold repair of the base flow now does. The script
reads the base's database with each mode's constraints and
``constraints/tex_l15_eco.sdc`` (10 ps hold uncertainty on both clocks, a
90 ps transition limit), and measures each round on OpenROAD's extraction of a
DEF, as sign-off does.

Rounds
------

The new base keeps a hold margin of 5 ps instead of 10, so with 10 ps of
uncertainty 19 ends missed hold at FF, by 3.4 ps at worst, and 29 pins were
over 90 ps at SS, none of them on the clock tree. In round 1 the slew repair
resized 14 drivers and buffered 15 nets, no net needed a midpoint split, and
hold repair inserted 107 buffers on the 115
ends under its 2 ps target and resized 12 cells. Fifty-one nets were routed
again. Setup did not move, so no setup repair ran, and no second round was
needed.

.. code-block:: text

   round 0 base setup_ss=37.9 tns_ss=0.0 hold_ss=13.6 hold_tt=5.8 hold_ff=-3.4 hold_ends_failing=19
     slew_ss=108.9 slew_pin=_076718_/A slew_tt=73.0 slew_ff=68.7 slew_pins_over=29
     added=0 resized=0 moved=0 hold_buffers=1342 hold_area_pct=0.67
   round 1 after setup_ss=37.9 tns_ss=0.0 hold_ss=14.0 hold_tt=6.4 hold_ff=2.1 hold_ends_failing=0
     slew_ss=86.5 slew_pin=clkbuf_leaf_13__026447_/A slew_tt=71.4 slew_ff=68.7 slew_pins_over=0
     added=122 resized=25 moved=0 hold_buffers=1449 hold_area_pct=0.72 nets_rerouted=51

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After round 1
     - Limit
   * - Setup WNS at SS (ps)
     - +37.9
     - +37.9
     - met
   * - Hold WNS at SS, TT, FF with 10 ps (ps)
     - +13.6, +5.8, -3.4
     - +14.0, +6.4, +2.1
     - met
   * - Hold ends failing
     - 19
     - 0
     - none
   * - Worst slew at SS, TT, FF (ps)
     - 108.9, 73.0, 68.7
     - 86.5, 71.4, 68.7
     - 90
   * - Pins over 90 ps
     - 29
     - 0
     - none
   * - Cells added, resized, moved
     - none
     - 122, 25, 0 (147)
     - 3,045 (3% of 101,526)
   * - Hold buffers, share of cell area
     - 1,342, 0.67%
     - 1,449, 0.72%
     - 10%

The worst slew after the round is on the input of a clock-tree leaf buffer,
which the change order keeps, at 3.5 ps under the limit. The round's figures
are the flow's. Sign-off's figures of this revision are in run 014.

Against run 009
---------------

The old base kept 10 ps of hold margin with 8,490 hold buffers, so its change
order needed no hold repair and touched 7 cells. The new base keeps 5 ps with
1,342, and its change order touches 147 cells, 4.8% of the budget, for 107
hold buffers. The two revisions together now hold 1,449 hold buffers against
8,490.
