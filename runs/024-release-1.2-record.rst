Release 1.2: record run
=======================

The record run of release 1.2 ran the whole sign-off of the three revisions of
commit ``c90555f`` with ``--record``, one after the other at 8 threads, from
``/work/main`` with ``build/`` linked to the working folder of runs/022 and
023. It did not rebuild the layouts: the base's routed layout is the one of
runs/022, built from the same committed files, and the change order's and the
metal-only change's are those of runs/023, built by ``make eco`` and ``make
meco`` from commits whose flow scripts equal ``c90555f``'s. The synthesized
netlist was remade by ``make synth`` and is byte-identical to the one that
the base was built from. The commands were those of the ``signoff`` target:

.. code-block:: sh

   signoff run signoff/tex_l15.toml --record -j 8 --out build/signoff/full
   signoff run signoff/tex_l15_eco.toml --record -j 8 --out build/signoff/eco
   signoff run signoff/tex_l15_meco.toml --record -j 8 --out build/signoff/meco

The release run, ``make -j 8 signoff`` from a clean checkout with the release
bars, rebuilds every layout and compares its figures with these; it has not
been run. Beside the record run, the project checks and views ran on the same
layouts: ``make check-eco bumps four-state views views-eco views-meco
views-check clock-latency spare-coverage`` (with ``VIEW_VARIANT`` for the
other revisions), and ``make checks`` on the base's and the metal-only
change's hand-off netlists; the change order's ``make checks`` and the
equivalence of the views' netlists, which ``make signoff`` also runs, were
not run here.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tex_l15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tex_l15_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tex_l15_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run took about an hour: the base 63 minutes (18:50 to 19:53), the change
order 58 (to 20:51), the metal-only change 70 (to 22:01).

Figures
-------

=====================================  ===============  ===============  ===============
Figure (sign-off)                      ``tex_l15``      ``tex_l15_eco``  ``tex_l15_meco``
=====================================  ===============  ===============  ===============
setup, SS, func (ps)                   +49.7            +49.6            +48.7
setup, SS, shift (ps)                  +159.1           +159.0           +144.3
hold, FF, both modes (ps)              +3.8 (5 ps)      +6.0 (10 ps)     +6.0 (10 ps)
hold, SS (ps)                          +6.7             +8.7             +8.7
worst slew at SS (ps, limit)           96.6 (120)       84.7 (90)        88.2 (90)
clock-pin slew, port skew (ps)         33.9, 15.8       33.9, 15.8       33.9, 15.8
power at the workload (mW)             158.7            158.8            158.8
IR drop, VDD and VSS (%)               1.34, 1.86       1.34, 1.86       1.34, 1.86
placed cells                           103,198          104,795          104,795
cells touched (limit)                  n/a              1,663 (3,066)    0 of each
mutants, control mutants               30/30, 20/20     30/30, 20/20     30/30, 20/20
lines, branches covered                100%, 100%       100%, 100%       100%, 100%
DRC, router markers                    0, 0             0, 0             0, 0
=====================================  ===============  ===============  ===============

The bench gives 3.9927 sectors a cycle and a hit latency of 9 cycles in every
revision. The change order's 1,663 touched cells are 1,597 added, 48 resized
and 18 moved as sign-off counts them.

Project checks
--------------

.. code-block:: text

   check eco: pass, macros in place, hold buffers 1.51 % under 10.0 %
   bumps: signoff/tex_l15.bumps.toml matches the routed grid
   four state: PASS, no control output X or Z after reset
   views: every view of build/flow/views, views_eco and views_meco passed
   spare coverage: pass, every logic cell within 28.3 um of a cluster (limit 30 um)

``make views-check`` first failed on the change order: its functional setup
at FF read 222.518 ps with the hand-off constraints and 223.281 ps with the
committed ones (0.762 ps, limit 0.5), and the check stopped before the shift
mode. The hand-off constraints then named a reference register that the
router's timer had picked on its own database; OpenROAD, reading the hand-off
netlist and SPEF as the check and sign-off do, picks another one whose clock
arrives 0.76 ps later. With the hand-off constraints written in OpenROAD
(commits ``eab5e80`` and ``c42d54a``), every figure of both modes at SS and FF
agrees to 0.000 ps in all three revisions.

The metal-only change's figures equal those of its working sign-off in
runs/023 (the same layout): its worst slew is on its own net, bank 2's sweep
test into ``spare_13_inv_x3``, and its shift setup loses 14.7 ps on a joined
decode net. ``runs/signoff.csv`` now holds 15 figures of ``tex_l15``, 16 of
``tex_l15_eco`` and 15 of ``tex_l15_meco``. The scan shift on the base's and
the metal-only change's hand-off netlists passed all 16 chains (lengths 1,580
and 1,581, and 89 on ``hclk``), and SLVT is 8.10% of the base's cells and
7.98% of the metal-only change's (``make checks``).
