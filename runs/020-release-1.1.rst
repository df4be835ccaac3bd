Release 1.1
===========

Release 1.1 gates the data RAM clocks and the tag RAMs' write clocks
(runs/019-macro-clock-gates.rst). Two runs of ``make -j 8 signoff`` from a
clean clone, with ``build/`` linked to an empty folder, made it. The first, on
commit ``4c33325`` with ``SIGNOFF_BARS=--record``, wrote the figures of both
revisions to runs/signoff.csv. The second, on the release commit with the
release bars, compared every figure with them and allowed nothing to stay
open. The pending list is empty in both.

Both were parallel makes of both revisions. The first attempt, before commit
``1c0bda9``, stopped in the stock flow's floorplan stage ("No rule to make
target 2_1_floorplan.sdc"), since that makefile asks for two of its own files
at once. The flow's makefile now always runs with one job, and the runs below
passed with ``-j 8``.

Record run
----------

The record run took 132 minutes: 23 to build both revisions, the views and
the project checks, 53 for the base's sign-off and 57 for the change order's. Its routed DEFs are equal byte for byte to those of the
working layout of runs/019.

.. code-block:: text

   four state: PASS, no control output X or Z after reset
   bumps: signoff/tex_l15.bumps.toml matches the routed grid
   check eco: pass, macros in place, hold buffers 0.70 % under 10.0 %
   eqcheck: exit 0 after 26 s                          (change order)
   check utilization: pass, utilization 46.31 % within 45 to 47 %
   check vt: pass, SLVT 6.93 % of cells, at most 28 % (base)
   scan shift: PASS, all 16 chains                    (base)
   check vt: pass, SLVT 6.92 % of cells, at most 28 % (change order)
   scan shift: PASS, all 16 chains                    (change order)

.. code-block:: text

   SIGNOFF PASS tex_l15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS    0.060656 ns, g_bank[2].u_bank.g_tag[0].u_ram.u_macro/rdata_out[19] to .../wmask_in[41]
   setup/shift/SS   0.11171 ns, u_ahb_slave.request_word[6]$_DFFE_PP_/QN to u_regs.counter[6][31]$_DFF_P_/D
   hold/func/FF     0.004219 ns, g_port[1].u_port.g_slot[6].slot_data[97]$_DFF_P_/QN to .../g_slot[5].slot_data[97]$_DFF_P_/SI
   hold/func/SS     0.006577 ns
   slew/func/TT     33.1 ps (at most 60), g_bank[1].u_bank.ret_data[36]$_DFF_P_/CLK
   port_skew/func/SS/clk_core  0.010287 ns (at most 0.04717)
   drop/VDD         1.4679 % (at most 3), 10.3 mV
   drop/VSS         1.9541 % (at most 3), 13.7 mV at g_bank[0].u_bank.channel_mask[15]$_DFF_P_
   power total      158.9 mW on the run test=workload, mode func, corner TT
   goals power_mw   158.94 (at most 170)
   mutants          30 of 30 caught, 20 of 20 in control logic
   coverage         888 of 888 lines, 343 of 344 branches

.. code-block:: text

   SIGNOFF PASS tex_l15_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS    0.060656 ns, the same path as the base's
   setup/shift/SS   0.11171 ns
   hold/func/FF     0.002043 ns, g_port[1].u_port.g_slot[1].slot_data[220]$_DFF_P_/QN to u_l2_if.fill_data[152]$_DFF_P_/SI
   hold/func/SS     0.013449 ns
   slew/func/SS     0 pins over; worst rebuffer154567/Y 0.08445 ns (at most 0.09)
   frozen           0 changes to ports, logic, clock tree, pins, pin order and outline
   goals eco_touched_cells  278 (at most 3082)
   drop/VDD, VSS    1.468 %, 1.9541 %
   power total      158.9 mW

The change order's script counts 237 cells, 160 added and 77 resized.
Sign-off counts 278, because it counts 41 of the resized cells again as moved,
since detailed placement shifted them after the resize (release 1.0 had 4 of
them). Both revisions have the same power, IR drop, clock-pin slew and port
skew to the figures shown.

Release run
-----------

The release run of commit ``e966077`` took 150 minutes: 23 to
build, 64 for the base's sign-off and 63 for the change order's,
slower than the record run because CI and the views check ran beside it. Its
routed DEFs of both revisions are equal byte for byte to the record run's
(the GDS files differ in their date records), and every project check gave
the record run's figures. Both sign-off runs report
``release: true``.

.. code-block:: text

   SIGNOFF PASS tex_l15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tex_l15_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed

Views and CI
------------

The release run's views of both revisions are equal byte for byte to those of
the working layout, on which ``make views-check`` and ``make clock-latency``
ran. The views check read each mode's hand-off constraints at SS and FF
without sign-off's SDC script and passed on both revisions. Every figure
agreed with the committed constraints to 0.000 ps but the functional setup at
FF, which differed by 0.335 ps in the base and 0.010 ps in the change order,
within the check's 0.5 ps. The cause of that gap was not traced. Before
commit ``1077d77`` the views and their check read the constraints before the
extracted wires, and the base's functional constraints at FF then missed by
2.3 ps of setup and 0.7 ps of hold, because they picked another reference
register than the committed constraints did.

``.ci/run`` in a fresh clone of commit ``e966077`` with an empty HOME passed in
884 s, with the release run beside it.

Beside release 1.0
------------------

=====================================  ================  ================
Figure (sign-off)                      Release 1.0       Release 1.1
=====================================  ================  ================
Setup at SS, func / shift (ps)         +36.4 / +167.2    +60.7 / +111.7
Hold at FF, SS, base (ps)              +1.9, +18.6       +4.2, +6.6
Hold at FF, change order, 10 ps (ps)   +2.1              +2.0
Clock-pin slew at TT (ps)              32.7              33.1
Port skew at SS (ps)                   9.3               10.3
IR drop VDD, VSS                       1.56%, 2.24%      1.47%, 1.95%
Power at the workload (mW)             195.0             158.9
Cells, base routed                     101,526           102,757
Hold buffers, base                     1,342             1,338
Change order cells touched             151               278
Change order worst slew (ps)           86.4              84.4
SLVT, base                             7.29%             6.93%
Mutants, coverage                      30/30, 20/20,     30/30, 20/20,
                                       100%, 99.7%       100%, 99.7%
=====================================  ================  ================

The hold at SS fell from +18.6 to +6.6 ps, on the scan link from bank 3's
sweep state to a miss entry register of bank 2, and stays above the 5 ps of
uncertainty. Setup rose, and its worst path is now the drop path of
cycle 4, from a tag RAM's read data to its write mask.

Not checked
-----------

The DRC deck ran on 177 of the die's 882 windows, as sign-off draws them. The
rtl check rests 40 of 75,811 compare points on random cycles. The macro power
and the paths through the SRAMs rest on typical-only models and are
estimates.
