Release 1.2
===========

Release 1.2 is commit ``86d2e6e``. ``make -j 8 signoff`` ran in a fresh clone
of it, with ``build/`` linked to an empty folder and the thread count left at
``-j 8``. It built the three revisions from the RTL to GDS and the hand-off
views, passed every project check of each, proved the change order's and the
metal-only change's hand-off netlists, ran the metal-only proof's self-test,
and ended with sign-off of each revision under the release bars, which compare
every main figure with runs/signoff.csv (written by the record run, runs/026)
and allow nothing to stay open. The pending list is empty. The run took 8,273
s (138 minutes): 33 minutes to the last project check, then 31, 33 and 40
minutes for the sign-off of the base, the change order and the metal-only
change, one after another. It ended with exit 0.

Its RTL, flow, constraints, patches and sign-off configuration are those of
the record run (commit ``6004fa7``). The commits between them change the
documents, the metal-only change's proof (runs/027) and one make rule's
prerequisites, nothing that a layout reads.

A first attempt at commit ``7ff688c`` stopped after 13 s: the metal-only
change's first rule required the change order's DEF to exist and had no rule
to make it, so a clean parallel make reached it first. The change order's DEF
is now an order-only prerequisite of that rule (commit ``86d2e6e``).

Layouts and views
-----------------

The routed DEFs of all three revisions are equal byte for byte to those of the
record run's working layouts, on which runs/026 and 027 were measured, and so
is every hand-off view but the GDS and the constraints at FF. In the GDS only
the dates in the headers differ. The FF constraints hold the same lines, with
the two derate lines of the data RAM cell written in another order.

Project checks
--------------

.. code-block:: text

   four state: PASS, no control output X or Z after reset
   bumps: signoff/tex_l15.bumps.toml matches the routed grid
   views: every view of .../views passed        (and views_eco, views_meco)
   check eco: pass, macros in place, hold buffers 1.40 % under 10.0 %
   check utilization: pass, utilization 47.44 % with spares within 44 to 48 %
   check utilization: pass, aspect 1.9979:1 within 1 % of 2:1
   check vt: pass, SLVT 8.45 % of cells, at most 28 %          (base)
   scan shift: PASS, all 16 chains                              (base)
   check vt: pass, SLVT 8.34 % of cells, at most 28 %          (change order)
   scan shift: PASS, all 16 chains                              (change order)
   check vt: pass, SLVT 8.34 % of cells, at most 28 %          (metal-only change)
   scan shift: PASS, all 16 chains                              (metal-only change)

The change order's hand-off netlist was proved equal to the RTL in 12 s. The
metal-only change's hand-off netlist was proved equal to the patched RTL in
22 s, with its five spare flops (spares 10, 12, 14, 71 and 76) named in the
hints, and the self-test's copy, whose bank 1 force register takes MODE
inverted, ended not equivalent after 119 s, as the self-test requires.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tex_l15: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tex_l15_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS tex_l15_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each report.json has ``release: true``, and each ``record`` check found every
recorded figure measured and within its bar (17 figures for the base, among
them setup 0.051244 ns, hold 0.001421 ns and 159.1 mW, each equal to the
record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Change order
     - Metal-only change
   * - Setup at SS, functional / shift (ps)
     - +51.2 / +152.3
     - +51.2 / +152.2
     - +51.3 / +150.4
   * - Hold at FF / SS, functional (ps)
     - +1.4 / +15.2 (5 ps uncertainty)
     - +6.0 / +10.2 (10 ps)
     - +5.8 / +10.2 (10 ps)
   * - Power at the workload (mW)
     - 159.1
     - 159.2
     - 159.2
   * - Static IR drop, worst rail
     - 2.99%
     - 2.99%
     - 2.99%
   * - Placed cells
     - 109,439
     - 110,937
     - 110,937

Sign-off's lock check compares the project's copy of the locked limits with
the locked originals, which lie beside the working checkout and not beside a
clone under /var/cache, so it had nothing to compare in this run. Run with
``--only lock`` in the working checkout, whose ``signoff/`` and design files
equal those of commit ``86d2e6e``, it passed for all three revisions (3, 2 and
2 items).
