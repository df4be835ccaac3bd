Release runs on the working layout
==================================

``signoff run --release`` runs every check and the release bars, with nothing
allowed to stay open, and compares the figures with those that run 014 wrote
to runs/signoff.csv. It ran on the working layout, whose routed DEFs equal
those of run 014 byte for byte, at commit ``d44072a``, one revision at a time
with ``-j 8``. It was not made from a clean checkout of a release commit, so
it is not the release of the design.

Base
----

.. code-block:: text

   SIGNOFF PASS tex_l15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   setup_slack_ns   0.036381, recorded as 0.036381 (within 0.0189)
   hold_slack_ns    0.00185, recorded as 0.00185 (within 0.0189)
   power_mw         195.04, recorded as 195.04 (within 3.9)
   wire_length_um   1.3181e+06, recorded as 1.3181e+06 (within 2.64e+04)

The run took 59 minutes. Every check passed as in run 014, and the record,
which run 014 wrote rather than compared, now passed with every figure equal
to its recorded value.

Change order
------------

.. code-block:: text

   SIGNOFF PASS tex_l15_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 492 s
   PASS  record       18 of 18 items passed, 0 s

The run took 57 minutes, and its record also matched every figure of run 014,
the touched cells among them.
