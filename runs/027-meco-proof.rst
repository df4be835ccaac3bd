Metal-only change: the proof of its hand-off netlist
====================================================

On the layouts of runs/026, ``make meco-equivalence`` on the metal-only
change's hand-off netlist (``build/flow/views_meco/tex_l15.v``) against the
patched RTL ended inconclusive. The proof's hints are the stages of the patched
RTL's synthesis, whose record names each register by its synthesized cell. The
change builds MODE and the four banks' force registers from spare flops, which
keep their spare names in the hand-off netlist, so the prover found no partner
for five registers of the patched RTL (``u_regs.mode_force`` and
``g_bank[0..3].u_bank.compare_force``), and no relation between the registers
at all. A job that named both resets had not ended after 15 minutes. ``make
signoff`` runs this proof, so it stopped there.

Change
------

The change's mapping table (``spares.tsv``, written by the mapping step of
``make meco``) gives the spare that holds each gate of ``eco/meco_change.v``.
With ``MECO_EQUIVALENCE_SPARES`` naming that table, the equivalence target now
rewrites, in its own copy of the hints, the record row of each register that
the table maps onto a spare flop, so that it names the spare. Hints guide the
prover's search and are not believed: every pairing is proved. The step stops
the proof when a flop of the table has no record row, a row is named twice, or
a spare is missing from the netlist or has another master. ``make signoff``
passes the table, and then runs the new self-test. Nothing in the layouts, the
RTL, the patches or sign-off's configuration changed.

Results
-------

Both runs were made on the hand-off netlist and mapping table of runs/026
(the layouts rebuilt at commit ``6004fa7``), with the patched synthesis of that
run as hints, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Hints
     - Result
     - Time
   * - runs/026
     - hand-off netlist
     - patched synthesis as written
     - inconclusive (exit 2): 5 registers of the RTL and 82 spare flops
       without a partner
     - 188 s
   * - ``make meco-equivalence`` with the table
     - hand-off netlist
     - five record rows naming spares 10, 12, 14, 71 and 76
     - equivalent (exit 0): 25,092 stores in the RTL's reference and 25,169
       in the netlist, the 77 unused spare flops among them; 1,181 outputs and
       3,436 macro pins compared; the certificate was checked
     - 20 s
   * - ``make meco-equivalence-selftest``
     - the same, with bank 1's force register (``spare_12_flop``) taking MODE
       inverted (``u_regs.mode_force_n_buffered``)
     - as above
     - not equivalent (exit 1), which the self-test requires
     - 114 s

The proof holds ``scan_en`` at 0, takes ``scan_out`` off both designs, lets
registers power up in any state (the same job as the change order's proof),
and leaves glitches on clocks and resets unchecked, since the block has two
clocks. The log excerpt is in tools/README.rst, section "The metal-only
change's proof".

The step that names the spares was run on three bad inputs, and stopped each
time with exit 1 before writing the ladder:

.. code-block:: text

   table with spare_76_flop renamed spare_999_flop:
     spare hints: FAIL, the spare spare_999_flop of u_regs.mode_force is not in build/flow/views_meco/tex_l15.v
   table giving spare_76_flop the master SDFHx2:
     spare hints: FAIL, the spare spare_76_flop of u_regs.mode_force is a SDFHx1_ASAP7_75t_R in the netlist, SDFHx2_ASAP7_75t_R in the table
   the base's synthesis record in place of the patched one:
     spare hints: FAIL, the ladder has no kept row for g_bank[0].u_bank.compare_force, g_bank[1].u_bank.compare_force,
     g_bank[2].u_bank.compare_force, g_bank[3].u_bank.compare_force, u_regs.mode_force

The self-test run first remade the mapping table from the change order's DEF,
since the new checkout's file dates put it behind its inputs; the remade table
maps the five registers onto the same five spare flops. The self-test no longer names the layout's files
as prerequisites, so it never rebuilds them.

The release run, ``make -j 8 signoff`` from a clean checkout with the release
bars, ran this proof and its self-test in their place, with the same results
(runs/028).
