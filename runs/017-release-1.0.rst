Release 1.0
===========

Release 1.0 is commit ``1ce3687``. ``make signoff`` ran in a fresh clone of
it, with ``build/`` linked to an empty folder and the thread count left at
``-j 8``. From that commit on, ``make signoff`` runs sign-off with the
release bars (``--release``), so the run built both revisions from the RTL to
GDS and the hand-off views, passed the project checks of both, and ended with
the release run of each. The release bars compare every main figure with
runs/signoff.csv, which run 014 wrote, and allow nothing to stay open. The
pending list is empty. The run took 147 minutes, 23 of them before
sign-off. Both sign-off runs report ``release: true`` in their report.json.

The routed DEFs of both revisions are equal byte for byte to those of the
working layout, on which runs 014 to 016 were measured, and so is every
hand-off view but the GDS. In the GDS only the dates in the library and
structure headers differ (311 records).

Project checks
--------------

.. code-block:: text

   four state: PASS, no control output X or Z after reset
   bumps: signoff/tex_l15.bumps.toml matches the routed grid
   check eco: pass, macros in place, hold buffers 0.72 % under 10.0 %
   eqcheck: exit 0 after 20 s                         (change order)
   scan shift: PASS, all 16 chains                   (base)
   check vt: pass, SLVT 7.29 % of cells, at most 28 % (base)
   scan shift: PASS, all 16 chains                   (change order)
   check vt: pass, SLVT 7.28 % of cells, at most 28 % (change order)
   check utilization: pass, utilization 46.28 % within 45 to 47 %

Base
----

.. code-block:: text

   SIGNOFF PASS tex_l15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 1012 s
   PASS  clocks       16 of 16 items passed, 3257 s
   PASS  drc          3 of 3 items passed, 3293 s
   PASS  record       17 of 17 items passed, 0 s
   setup/func/SS    0.036381 ns, l1_0_rsp_ready to g_port[0].u_port.credits[3]$_DFF_P_/D
   setup/shift/SS   0.16722 ns, u_ahb_slave.request_word[5]$_DFFE_PP_/QN to u_regs.counter[4][31]$_DFF_P_/D
   hold/func/FF     0.00185 ns, g_bank[2].u_bank.walk_word[10]$_DFFE_PP_/QN to g_bank[2].u_bank.u_filter.u_macro/wd_in[10]
   slew/func/TT     32.716 ps (at most 60), g_port[2].u_port.rsp_id[12]$_DFF_P_/CLK
   port_skew/func/SS/clk_core  0.0093343 ns (at most 0.04717)
   drop/VDD         1.5641 % (at most 3)
   drop/VSS         2.2354 % (at most 3)
   power total      195 mW on the run test=workload, mode func, corner TT

The base's sign-off took 55 minutes.

Change order
------------

.. code-block:: text

   SIGNOFF PASS tex_l15_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 647 s
   PASS  electrical   13 of 13 items passed, 1402 s
   PASS  slack        36 of 36 items passed, 1416 s
   PASS  record       18 of 18 items passed, 0 s
   setup/func/SS    0.036381 ns, l1_0_rsp_ready to g_port[0].u_port.credits[3]$_DFF_P_/D
   hold/func/FF     0.002108 ns, g_port[0].u_port.g_slot[4].slot_data[15]$_DFF_P_/QN to g_port[0].u_port.g_slot[1].slot_id[13]$_DFF_P_/SI
   hold/func/SS     0.014072 ns
   slew/func/SS     0 pins over; worst clkbuf_leaf_13__026447_/A 0.08638 ns (at most 0.09)
   frozen           ports, logic, clock_tree, pins, pin_order, outline: 0 changes
   eco_touched_cells 151 (at most 3045)

The change order's sign-off took 68 minutes, with the hand-off constraint
check of the next section running beside it.

Sign-off's ``frozen`` check counts 122 cells added, 25 resized and 4 moved,
151 against the 3,045 allowed. The four moved cells are resized ones. Each
grew from BUFx2 to BUFx4 and was shifted by detailed placement, by at most one
row and 0.5 um (``hold159297``, ``input623``, ``input660``, ``input801``),
so 147 cells changed. The script counts each of them once, as resized, which
is why its own count in run 012 shows no moved cell. This was found by
comparing the components of the two routed DEFs.

Hand-off constraints
--------------------

``make signoff`` does not call ``make views-check``, so it was run separately
in the same clone on both revisions, beside the sign-off runs. It read each mode's hand-off constraints at SS and FF in a
clean OpenROAD session without sign-off's SDC script, and every setup and
hold figure equalled the committed constraints' to 0.000 ps (16 of 16
figures a revision).

.. code-block:: text

   Views check: pass func slow setup_wns_ps hand-off 29.964 committed 29.964 gap 0.000 ps
   Views check: pass func fast hold_wns_ps hand-off 4.070 committed 4.070 gap 0.000 ps
   Views check: pass shift slow setup_wns_ps hand-off 158.543 committed 158.543 gap 0.000 ps
   Views check: pass func fast hold_wns_ps hand-off 1.366 committed 1.366 gap 0.000 ps   (change order)

CI
--

``.ci/run`` ran in a second fresh clone of ``1ce3687`` with an empty home
folder, beside the start of this run, and passed in 897 s.

Not checked
-----------

The DRC deck ran on 177 of the die's 882 windows, as sign-off samples them.
The rtl check rests 40 of its 75,795 compare points on 20,000 random cycles,
as in every earlier run.
