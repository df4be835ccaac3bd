Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in a fresh clone of commit
``bfa5a9f`` with an empty environment apart from ``PATH``. It synthesized the
frozen RTL, built the layout on the 2:1 die with the grid of run 006 and the
input buffer fix, wrote the hand-off views, ran the project's checks and then
the whole sign-off. It took 77 minutes, the sign-off run 61 of them.

Changes since run 006
---------------------

The die grew from 412.128 to 416.880 um wide, with west and east margins of
4.536 um, so that the outline is exactly 2:1. The core is unchanged. The bump
array follows the die, so VDD is fed at 195 points of 50 bumps and VSS at 135
points of 45 bumps. Every input that still reaches logic after placement gets
a buffer of its own, which took nine AHB and scan inputs.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed, extracted (flow)
     - Sign-off
   * - WNS at SS, func
     - +5.0 ps
     - +29.9 ps
     - +34.2 ps
   * - WNS at SS, shift
     - n/a
     - n/a
     - +70.3 ps
   * - Worst hold at FF
     - +7.7 ps
     - +11.9 ps
     - +11.7 ps
   * - Hold ends under 10 ps at FF
     - 139
     - 0
     - n/a
   * - Pins over 120 ps / 90 ps
     - 0 / 14
     - 0 / 2
     - 0 over 120 ps
   * - Clock-pin slew at TT
     - 46.0 ps
     - 43.7 ps
     - 35.6 ps
   * - Cells, fill and taps aside
     - 110,705
     - 117,426
     - 117,426
   * - SLVT share
     - 7.92%
     - 7.45%
     - n/a

Global routing ended with 72 tracks over the adjusted capacity, all on edges
with free tracks, and the detailed router left no marker.

Project checks
--------------

.. code-block:: text

   views: every view of /work/clean-signoff/build/flow/views passed
   four state: PASS, no control output X or Z after reset
   bumps: signoff/tex_l15.bumps.toml matches the routed grid
   scan shift: PASS, all 16 chains
   check vt: pass, SLVT 7.45 % of cells, at most 28 %
   check utilization: pass, utilization 46.28 % within 45 to 47 %
   check utilization: pass, aspect 1.9979:1 within 1 % of 2:1

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 981 s
   PASS  slack        36 of 36 items passed, 992 s
   PASS  ir           2 of 2 items passed, 3139 s
           note: static, with ideal supplies: VDD at the 195 points of power.sources; VSS at the 135 points of power.sources
   PASS  drc          3 of 3 items passed, 3637 s
           note: 146176 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row tex_l15:record:run: remove the row
   SIGNOFF FAIL tex_l15 (not signed off): 28 passed; failed: record

Every check passed but the record, whose pending row was left from before the
first record. The run wrote its figures to runs/signoff.csv, which was
committed, and the row was removed.

A second ``make signoff``, without ``--record``, in a fresh clone of commit
``43f85a9``, rebuilt the same layout, passed every project check and ended
with the verdict below in 83 minutes. Its figures equal those of the first
run to the last digit.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3990 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tex_l15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +34.2 ps (func, SS)
   * - Hold slack
     - +11.7 ps (FF)
   * - Clock skew at the registers, port skew
     - 32.3 ps, 17.6 ps
   * - Clock latency at SS
     - 266 ps
   * - Power at the workload, typical corner
     - 194.4 mW, of which 146.0 mW in the macros
   * - IR drop, VDD
     - 1.57% (11.0 mV)
   * - IR drop, VSS
     - 2.34% (16.3 mV)
   * - Die, core
     - 416.880 x 208.440 um, 407.808 x 204.120 um
   * - Utilization with taps and repair
     - 51.2%
   * - Wire length
     - 1.29 m

Change order limits on this base
--------------------------------

``make eco-check`` on the same database, one mode and corner a session, with
10 ps of hold uncertainty and a 90 ps transition limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Hold WNS at FF, both modes
     - +6.9 ps, no endpoint below 0
   * - Pins over 90 ps at SS
     - 2, worst 93.8 ps at ``rebuffer16150/A``
   * - Pins over 90 ps at FF
     - 0
   * - Setup WNS at SS, func
     - +29.9 ps
   * - Hold buffers
     - 8,490, 3.75% of cell area
   * - 3% of the cells
     - 3,522

The change order is left with two slew pins at the slow corner and no hold
endpoint, well within 3% of the instances.
