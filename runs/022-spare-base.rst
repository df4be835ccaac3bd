Spare cells in the base, and the change order on it
===================================================

Release 1.2 rebuilds the base with spare cells and with the two filter test
nets of each bank kept through synthesis (commits ``ab23d04`` and
``11dc6b8``), then runs the change order on it. These runs built the layout in
working folders from the netlist of the kept nets (71,280 cells, 23,726
registers; release 1.1 had 71,146) and judged each layout with sign-off's
layout and timing groups. The bench, mutants, coverage, gate simulation, DRC
and LVS were not run on these layouts; the record and release runs give them.

Spare cells
-----------

The script placed 76 clusters of 13 cells after global placement. The greedy
pass added one cluster, and the farthest logic cell is 28.3 um from a
cluster (``make spare-coverage``, limit 30 um; 1,172 cells lie between 25 and
30 um). With clusters 10 to 19 taken out, the check fails with 188 cells over
30 um, as it must.

=============================  ========  ======================================
Region                         Clusters  Rule
=============================  ========  ======================================
core grid, 11 by 6 points      60        every point off the macros
register block                 3         20 um grid, 8 cells within 10 um
compare stages, banks 0 to 3   2, 2, 5,  20 um grid, 8 cells within 10 um
                               3
greedy cover                   1         farthest cell over 28.5 um
=============================  ========  ======================================

Each cluster holds one each of INVx1, INVx3, BUFx2, BUFx4, NAND2x1, NAND2x2,
NOR2x1, NOR2x2, AOI21x1, OAI21x1 and XOR2x1 (LVT), an SDFHx1 and a TIELOx1
(RVT): 988 cells in all (836 gates, 76 flops, 76 ties), 119.7 um2, 0.96% of
the routed base's cells. Four clusters, those nearest the ``hclk`` registers,
take their flop on ``hclk`` and chain 15. The 15 ``clk_core`` chains hold
1,580 or 1,581 flops and chain 15 holds 89. Utilization at the floorplan is
46.24% with the spares and 46.10% without, and 49.35% and 49.21% after
placement. The spare check passed after placement, the tree and its repair,
global routing, detailed routing and on the final database of both revisions:
76 clusters, 988 cells, 8 filter test nets with one driver each.

First base: a pocket without a strap
------------------------------------

The first routed base passed sign-off's timing and layout groups but the IR
check: VSS dropped 4.09% (28.7 mV) at ``sram_branch_buffer_5`` (346.14,
35.64), a BUFx12f of the macro clock tree that legalization had put at the
west end of the top row in bank 3's pocket between tag RAM 0 and the filter
RAM. The voltages fall along that row toward its open east end. The pocket's
M6 strap (y = 33.6 um, x from 342.0 to 358.3 um) meets no M7 strap, since the
21.6 um pitch puts them at 339.3 and 360.9 um, so the pocket reached the mesh
only through the rails. Banks 1 and 2 have an M7 strap over their pockets and
banks 0 and 3 do not. In release 1.1 the clock buffer stood elsewhere, and the
worst VSS point (1.95%) was in bank 0's pocket. One more M7 pair in each bank
column, 41.58 um from its west edge, crosses every pocket (commit
``ce4bab1``).

===============================  ============  ============  ============
Figure (sign-off, working runs)  Release 1.1   First base    Rebuilt base
===============================  ============  ============  ============
Setup WNS at SS, func (ps)       +60.7         +55.1         +49.7
Setup WNS at SS, shift (ps)      +111.7        +162.3        +159.1
Hold WNS at FF (ps)              +4.2          +3.4          +3.8
Hold WNS at SS (ps)              +6.6          +9.4          +6.7
IR drop VDD, VSS                 1.47%, 1.95%  n/a, 4.09%    1.34%, 1.86%
Power at the workload (mW)       158.9         158.8         158.7
Clock-pin slew at TT (ps)        33.1          33.2          33.9
Port skew (ps)                   10.3          14.5          15.8
Placed cells                     102,757       103,855       103,198
===============================  ============  ============  ============

Change order on the rebuilt base
--------------------------------

The change order's script ran on the rebuilt base twice. The first run
repaired hold to a target of 6 ps, which its rounds read as 5.9 ps at FF with
10 ps of uncertainty. Sign-off read 4.3 ps, short of the 5 ps margin that the
metal-only change needs, at ``l2_fill_data[9]`` to ``u_l2_if.fill_data[9]``:

::

   0.1643 v input external delay
   0.2232   data arrival time
   0.2189   data required time (10 ps uncertainty, 8.1 ps hold time)
   0.0043   slack (MET)

The input delay of the port is the mean clock arrival at the registers
(164.3 ps at FF), and the rounds, which time every corner in one session, read
the end 1.6 ps better. A second run with a target of 8 ps padded 1,440 more
ends and left this one at 4.3 ps, so the target went back to 6 ps. Both goals
of the margin stay pending, with this figure, until the rounds time and repair
FF in a session of their own.

=====================================  ============  ============  ============
Figure                                 Release 1.1   Target 6 ps   Target 8 ps
=====================================  ============  ============  ============
Rounds' hold at FF, 10 ps (ps)         +2.0          +5.9          +7.6
Sign-off hold at FF, 10 ps (ps)        +2.0          +4.3          +4.3
Sign-off hold at SS, 10 ps (ps)        +13.4         +8.7          +8.6
Sign-off setup at SS, func (ps)        +60.7         +48.8         +49.7
Worst slew at SS, rounds (ps)          84.4          84.7          84.7
Cells added, resized, moved            160, 77, 41   1,582, 26, 7  2,941, 85, 29
Touched, as sign-off counts (limit)    278 (3,082)   1,615         3,055 (3,066)
Hold buffers, share of cell area       0.70%         1.50%         2.07%
Power at the workload (mW)             158.9         158.8         n/a
IR drop VDD, VSS                       1.47%, 1.95%  1.34%, 1.86%  n/a
=====================================  ============  ============  ============

Sign-off's frozen check passed on both runs (ports, logic, clock tree, pins,
pin order and outline), and the spare check on the change order's final
database found every spare in its place and on its tie, with each spare flop
free of dont_touch: the rounds hold registers and clock nets as dont_touch
while they repair, and now release them before the layout is written.
