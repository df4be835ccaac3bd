Change order check of the routed base
=====================================

The routed base in ``build/flow`` was timed under the change order's limits
before any ECO work. You run it with ``make eco-check``, which reads
``6_final.odb`` and its extracted SPEF in four sessions, one for each mode
(func, shift) and corner (SS, FF), as sign-off does. Each session reads the
mode's committed constraints with the tree built, then raises the hold
uncertainty of ``clk_core`` and ``hclk`` to 10 ps and sets the transition
limit to 90 ps. Setup uncertainty and every other constraint stay as
committed. The figures are written to ``build/flow/reports/eco_check_*.txt``,
with the worst paths and the slew violators beside them. The four sessions
take about 35 seconds in all.

The slew count is taken after the mode's case analysis on ``scan_en`` is
removed, because sign-off counts the scan enable network as well. The
counts were seen to work on a bad input. With 20 ps of hold uncertainty and
a 40 ps transition limit, the same script found 31 failing hold ends at FF
(worst -2.6 ps) and 762 pins on 346 nets over the limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Hold WNS at FF, 10 ps uncertainty
     - +7.4 ps
     - +7.4 ps
   * - Hold ends below 0 at FF
     - 0
     - 0
   * - Hold WNS at SS, 10 ps uncertainty
     - +20.7 ps
     - +20.7 ps
   * - Hold ends below 0 at SS
     - 0
     - 0
   * - Pins (nets) over 90 ps at SS
     - 0 (0)
     - 0 (0)
   * - Pins (nets) over 90 ps at FF
     - 0 (0)
     - 0 (0)
   * - Worst slew at SS
     - 89.7 ps
     - 89.7 ps
   * - Setup WNS at SS
     - +36.1 ps
     - +122.5 ps
   * - Setup TNS at SS
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Budget
     - Base
     - Change order allows
   * - Cells, fill and taps aside
     - 113,548
     - 3,406 added, resized or moved (3%)
   * - Cell area, macros, fill and taps aside
     - 17,337.7 um2
     - 1,733.8 um2 of hold buffers (10%)
   * - Hold buffers in the base
     - 8,064 cells, 612.1 um2
     - 3.53% of cell area

The lines of the SS session in the functional mode:

.. code-block:: text

   hold_wns_ps 20.7
   hold_ends_below_0 0
   setup_wns_ps 36.1
   slew_pins_over_90ps 0
   slew_worst_ps 89.7 rebuffer29492/A
   cells_3pct 3406
   cell_area_10pct_um2 1733.8

What the change order has to fix
--------------------------------

Nothing fails on the base under the new limits. The base already repairs
hold to 10 ps of slack at both corners, in both modes, with the old 5 ps
uncertainty. Raising the uncertainty by 5 ps therefore takes the worst end
at FF from +12.4 ps to +7.4 ps, and no end falls within 5 ps of a miss. The
estimate of the design review's finding on change-order hold repair (about
2,800 instances) assumed a base repaired only to its own margin, and does not
apply to this layout. Slew was repaired toward 90 ps in the base, and no pin
exceeds it at either corner.

The ECO round therefore has no cell to add, and it fits inside 3% of the
instances and inside 10% of the cell area for hold buffers. Even if every
hold buffer of the base were counted against the second budget, they take
3.53% of the cell area.

The slew margin is thin. The worst pin at SS is at 89.7 ps, and a probe with
an 85 ps limit found 26 pins on 7 nets between 85 and 90 ps, among them the
net driven by ``_075133_`` into ``rebuffer29492`` and ``rebuffer4744``. Any
change on those nets, or a later rebuild of the base, can push them over.

Not checked
-----------

The typical corner was not timed, although sign-off judges slew there too.
Its slew lies between the SS and FF figures. Setup at FF was not timed. The
flow writes one SPEF, so both corners read the same extraction. The sessions
use the platform's NLDM libraries and not the sign-off configuration's, and
no whole sign-off run has judged this layout with the new limits, because
the ECO's own sign-off configuration does not exist yet. The clock-pin slew
limit was not checked here.
