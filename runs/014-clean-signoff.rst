Clean sign-off of both revisions
================================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in a fresh clone of commit
``1cbabeb``, with ``build/`` linked to an empty folder. It synthesized the
frozen RTL, took the base to GDS with the placement of run 010 and the repairs
of run 011, ran the change order's script on it (run 012), wrote the hand-off
views of both revisions, ran the project's checks on both and then the whole
sign-off of each. The run took 143 minutes, about 128 of them in the two
sign-off runs.

The routed DEFs of this run are equal byte for byte to those of the working
layout on which runs 012, 013 and 015 were measured.

Project checks
--------------

.. code-block:: text

   four state: PASS, no control output X or Z after reset
   bumps: signoff/tex_l15.bumps.toml matches the routed grid
   check eco: pass, macros in place, hold buffers 0.72 % under 10.0 %
   equivalence of the change order: exit 0 after 25 s
   scan shift: PASS, all 16 chains                      (base)
   check vt: pass, SLVT 7.29 % of cells, at most 28 %   (base)
   check utilization: pass, utilization 46.28 % within 45 to 47 %
   scan shift: PASS, all 16 chains                      (change order)
   check vt: pass, SLVT 7.28 % of cells, at most 28 %   (change order)

The views of both revisions passed ``make views``, with the hand-off
constraints written then for each mode with both corners loaded. Commit
``880c5bf`` later writes them for each mode and corner (run 015); that changes
no input of sign-off.

Base
----

.. code-block:: text

   SIGNOFF PASS tex_l15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 1303 s
   PASS  clocks       16 of 16 items passed, 3247 s
   PASS  ir           2 of 2 items passed, 2639 s
   PASS  drc          3 of 3 items passed, 3523 s
   setup/func/SS    0.036381 ns, l1_0_rsp_ready to g_port[0].u_port.credits[3]$_DFF_P_/D
   setup/shift/SS   0.16722 ns, u_ahb_slave.request_word[5]$_DFFE_PP_/QN to u_regs.counter[4][31]$_DFF_P_/D
   hold/func/FF     0.00185 ns, g_bank[2].u_bank.walk_word[10]$_DFFE_PP_/QN to g_bank[2].u_bank.u_filter.u_macro/wd_in[10]
   slew/func/TT     32.716 ps (at most 60), g_port[2].u_port.rsp_id[12]$_DFF_P_/CLK
   drop/VDD         1.5641 % (at most 3), 10.9 mV at sram_clock_buffer_3 (60.48, 27.81)
   drop/VSS         2.2354 % (at most 3), 15.6 mV at sram_clock_buffer_1 (60.48, 3.78)
   power total      195 mW on the run test=workload, mode func, corner TT

Change order
------------

.. code-block:: text

   SIGNOFF PASS tex_l15_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 994 s
   PASS  slack        36 of 36 items passed, 1006 s
   PASS  goals        12 of 12 items passed, 0 s
   setup/func/SS    0.036381 ns, l1_0_rsp_ready to g_port[0].u_port.credits[3]$_DFF_P_/D
   hold/func/FF     0.002108 ns, g_port[0].u_port.g_slot[4].slot_data[15]$_DFF_P_/QN to g_port[0].u_port.g_slot[1].slot_id[13]$_DFF_P_/SI
   slew/func/SS     0 pins over; worst clkbuf_leaf_13__026447_/A 0.08638 ns (at most 0.09)
   frozen           ports, logic, clock_tree, pins, pin_order, outline: 0 changes
   eco_touched_cells 151 (at most 3045)

Sign-off counts 122 cells added, 25 resized and 4 moved, 151 against the
3,045 allowed. The script's own count in run 012 found no moved cell; which 4
cells sign-off counts as moved was not traced. Hold with 10 ps of
uncertainty, the worst slew and setup equal the script's last round to
0.1 ps.

Against run 008
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - This run
   * - Cells, base
     - 117,426
     - 101,526
   * - Hold buffers, base
     - 8,490
     - 1,342
   * - Setup at SS, func / shift (ps)
     - +34.2 / +70.3
     - +36.4 / +167.2
   * - Hold at FF (ps)
     - +11.7
     - +1.9
   * - Clock skew, port skew (ps)
     - 32.3, 17.6
     - 33.4, 9.3
   * - Clock-pin slew at TT (ps)
     - 35.6
     - 32.7
   * - IR drop VDD, VSS
     - 1.57%, 2.34%
     - 1.56%, 2.24%
   * - Power at the workload (mW)
     - 194.4
     - 195.0
   * - SLVT share
     - 7.45%
     - 7.29%
   * - Routed wire (um)
     - 1,290,160
     - 1,318,118

The base's hold at FF now keeps 1.9 ps over the 5 ps uncertainty, where run
008 kept 11.7 ps, because the hold margin fell from 10 to 5 ps and repair no
longer pads ends that meet it. The change order mends the ends that its 10 ps
breaks. Shift setup gained 97 ps on the ``hclk`` to ``clk_core`` crossings.
Wire grew 2% with the spread placement.

The record is N/A in both runs, since ``--record`` wrote the figures to
runs/signoff.csv instead of comparing them.

Not checked
-----------

The DRC deck ran on 177 of the die's 882 windows, as sign-off samples them.
The release run (``signoff run --release``) was not made.
