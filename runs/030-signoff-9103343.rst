make signoff with the self-test from reset
===========================================

``make -j 8 signoff`` ran in a fresh clone of commit ``9103343``, with
``build/`` empty and the release bars, on a machine that had not built the
design before. The commit carries the metal-only proof's self-test from reset
(runs/029) and the filter hash bench, and changes nothing that a layout reads.
The commits after it change only documents.

The three routed DEFs and the metal-only change's hand-off netlist are equal
byte for byte to those of a clean rebuild of commit ``2f5ac74`` made earlier on
the same machine. The change order's hand-off netlist was proved equal to the
RTL in 30 s, and the metal-only change's to the patched RTL in 40 s. The
self-test's copy ended not equivalent after 76 s, as it must:

.. code-block:: text

   meco-equivalence-selftest: spare_29_oai21 (MODE read-back gate) takes the input of spare_29_inv_x1 in place of its output
   meco-equivalence-selftest: the proof of the wrong netlist ended not equivalent, as it must

Every project check of the three revisions passed, as in runs/028.

Sign-off
--------

The base signed off under the release bars after 60 minutes, with every
recorded figure equal to the record (17 of 17):

.. code-block:: text

   SIGNOFF PASS tex_l15: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The change order's sign-off followed within the run. Seven minutes into it,
the metal-only change's sign-off was started beside it, with the same command
and its own output folder (``signoff run signoff/tex_l15_meco.toml --release
-j 8 --out build/signoff/meco_parallel``), to finish within the session. The
two did not fit in the machine's 48 GB. The kernel's out-of-memory killer
ended the change order's sign-off after 664 s (a process of 18.5 GB), with 13
of its checks passed, and the parallel one after 3,231 s (10.5 GB). The run's
own metal-only sign-off then ran, beside the parallel one for its first 45
minutes, and signed off with every recorded figure equal (17 of 17) after
5,189 s:

.. code-block:: text

   SIGNOFF PASS tex_l15_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

So ``make -j 8 signoff`` ends with a failure here, by that kill and not by a
check, and the change order was not signed off in this run. runs/028 signed it
off on the same RTL, flow and sign-off configuration. One sign-off at a time is the rule that ``make signoff``
follows.
Sign-off's lock check, run with ``--only lock`` in the
working checkout, passed for all three revisions (3, 2 and 2 items).
