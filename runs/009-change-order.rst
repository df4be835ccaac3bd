Change order on the routed base
===============================

``make eco`` ran the change order's script on the routed base of run 008. It
reads the base's database with the mode's constraints and
``constraints/tex_l15_eco.sdc`` (10 ps hold uncertainty on both clocks, a
90 ps transition limit), and repairs in rounds until no pin is over 90 ps at
SS, TT or FF, no hold end is negative and setup is met at SS.

First attempt
-------------

The first script measured each round on the router's own extraction. On it
the base had 2 pins over 90 ps at SS and the worst slew at TT and FF was
72.7 and 74.2 ps, while sign-off's run 008 had read 87.7 and 85.8 ps there.
The same timer gave 63.8 ps at ``rebuffer18983/A`` (FF) from the router's SPEF
and 85.8 ps from OpenROAD's extraction of the same DEF, which equals
sign-off's figure. Both SPEFs give that net 1.85 kohm and 29 fF in all, spread
differently along its 100 um. Each round's extraction now runs in OpenROAD
from a DEF, as sign-off's does, and the base's figures below then match run
008's sign-off report to the last digit at every corner.

The first attempt also read setup as -1,059 ps, because the scan enable,
left free so that shift paths are repaired too, was timed at the functional
period. The base flow cuts those paths before repair, and the script now does
the same. The setup repair that the false reading started was thrown away.

Rounds
------

Round 1 found 6 slew violations against the target of 85.5 ps at SS and
resized five drivers. Two long nets near the south edge kept slews over the
target whatever drove them, and each got a BUFx12f halfway between its driver
and its loads
(``net46524`` at 213.6, 14.3 um and ``net50071`` at 208.7, 3.9 um). Hold had
6.7 ps to spare at FF with 10 ps of uncertainty, so no hold repair ran, and
setup stayed met, so no setup repair ran. Eleven nets were routed again and the
router ended with no violation.

.. code-block:: text

   round 0 base setup_ss=35.8 tns_ss=0.0 hold_ss=22.1 hold_tt=12.5 hold_ff=6.7 hold_ends_failing=0
     slew_ss=93.4 slew_pin=rebuffer16150/A slew_tt=87.7 slew_ff=85.8 slew_pins_over=3
     added=0 resized=0 moved=0 hold_buffers=8490 hold_area_pct=3.75
   round 1 after setup_ss=35.8 tns_ss=0.0 hold_ss=22.1 hold_tt=12.5 hold_ff=6.7 hold_ends_failing=0
     slew_ss=84.8 slew_pin=clkbuf_leaf_7__026454_/A slew_tt=77.8 slew_ff=75.5 slew_pins_over=0
     added=2 resized=5 moved=0 hold_buffers=8490 hold_area_pct=3.75 nets_rerouted=11

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After round 1
   * - Setup WNS at SS (ps)
     - +35.8
     - +35.8
   * - Hold WNS at SS, TT, FF with 10 ps (ps)
     - +22.1, +12.5, +6.7
     - +22.1, +12.5, +6.7
   * - Worst slew at SS, TT, FF (ps)
     - 93.4, 87.7, 85.8
     - 84.8, 77.8, 75.5
   * - Pins over 90 ps
     - 3
     - 0
   * - Cells added, resized, moved
     - n/a
     - 2, 5, 0
   * - Hold buffers, share of cell area
     - 8,490, 3.75%
     - 8,490, 3.75%

The worst slew after the round is on a clock leaf net, which the change order
keeps as built. The whole script took 6 minutes, most of it in the two
extractions.

Budget check
------------

.. code-block:: text

   check eco: 20 of 20 macros in place
   check eco: hold buffers 667.5 um2 of 17810.5 um2 cell area, 3.75 %
   check eco: pass, macros in place, hold buffers 3.75 % under 10.0 %

``signoff run signoff/tex_l15_eco.toml --only lock,frozen,goals`` passed all
six frozen items (ports, logic, clock tree, pins, pin order, outline) and gave
``eco_touched_cells=7`` against the goal of 3,522.

What this changes for runs 005 and 008
--------------------------------------

``make eco-check`` timed the base on the router's SPEF, so its count of 2 pins
over 90 ps in runs 005 and 008 was one short. It now extracts the routed DEF
in OpenROAD first, and reads the same base as follows, one mode and corner a
session:

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Hold WNS at FF, SS with 10 ps (ps)
     - +6.7, +22.1
     - +6.7, +22.1
   * - Setup WNS at SS (ps)
     - +35.9
     - +70.3
   * - Pins (nets) over 90 ps at SS
     - 3 (2)
     - 3 (2)
   * - Pins over 90 ps at FF, worst slew there
     - 0, 85.8 ps
     - 0, 85.8 ps

Sign-off of both revisions
--------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in a fresh clone of commit
``96f8aee`` with an empty environment apart from ``PATH``. It rebuilt the
base to the layout of run 008 (every recorded figure equal), ran the change
order to the same round figures as above, wrote the views of both revisions,
passed every project check on both, proved the change order's netlist equal
to the RTL with the equivalence tool in 24 s, and ended with both verdicts
below. It took 174 minutes, about 74 of them in the base's sign-off and 72 in the
change order's. Later commits change only the documents, the run records,
``make eco-check`` and one comment of ``scripts/check_eco.py``.

.. code-block:: text

   four state: PASS, no control output X or Z after reset
   bumps: signoff/tex_l15.bumps.toml matches the routed grid
   scan shift: PASS, all 16 chains                      (base)
   check vt: pass, SLVT 7.45 % of cells, at most 28 %   (base)
   scan shift: PASS, all 16 chains                      (change order)
   check vt: pass, SLVT 7.46 % of cells, at most 28 %   (change order)
   check utilization: pass, utilization 46.28 % within 45 to 47 %
   check eco: 20 of 20 macros in place
   check eco: pass, macros in place, hold buffers 3.75 % under 10.0 %
   equivalence of the change order: exit 0 after 24 s
   SIGNOFF PASS tex_l15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 721 s
   PASS  electrical   13 of 13 items passed, 1090 s
   PASS  slack        36 of 36 items passed, 1106 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS tex_l15_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record is N/A in both, since ``--record`` wrote the figures to
runs/signoff.csv instead of comparing them. The base's rows did not change,
and the change order's rows were added.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - Change order
   * - Hold uncertainty, transition limit
     - 5 ps, 120 ps
     - 10 ps, 90 ps
   * - Setup slack, worst of both modes and three corners
     - +34.2 ps (func, SS)
     - +34.1 ps (func, SS)
   * - Hold slack at FF, TT, SS
     - +11.7, +17.5, +27.2 ps
     - +6.7, +12.5, +22.2 ps
   * - Worst slew at SS, TT, FF
     - 93.4, 87.7, 85.8 ps
     - 84.6, 77.8, 75.5 ps, on ``clkbuf_3_0_0_clk_core/A``
   * - Clock skew, port skew at SS
     - 32.3 ps, 17.6 ps
     - 32.3 ps, 17.6 ps
   * - Clock-pin slew at TT
     - 35.6 ps
     - 35.6 ps
   * - IR drop VDD, VSS
     - 1.57%, 2.34%
     - 1.57%, 2.34%
   * - Power at the workload
     - 194.35 mW
     - 194.35 mW
   * - Frozen items, cells touched
     - n/a
     - ports, logic, clock tree, pins, pin order and outline unchanged;
       2 added, 5 resized, 0 moved, 0 removed, 11 nets routed again
   * - DRC
     - 0 beyond stock classes
     - 0 beyond stock classes

The change order's worst slew lies on a buffer input of the clock tree, which
the change order keeps as built. The base's tree was built to 45 ps at its
sinks, and its upper nets reach 84.6 ps, 5.4 ps under the new limit.
