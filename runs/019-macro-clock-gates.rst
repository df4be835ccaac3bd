Macro clock gates
=================

Release 1.1 gates the 8 data RAM clocks on their chip enables and the 8 tag
RAM write clocks on a superset of the tag writes (commits ``2b37909`` and
``06969c6``). The netlist grew from 70,938 to 71,146 cells with the 16
ICGx8DC gates. These runs built the layout stage by stage in the working
folder, judged each idea after the clock tree, and measured the routed base
with sign-off's power check and the change order's script. The locked bench
passed on the RTL with 3.9927 sectors a cycle and a hit latency of 9, as in
release 1.0.

Trials after the clock tree
---------------------------

The first trial sized the core from the new netlist. Its 35 um2 more of cells
made the core 4 sites wider (408.024 um), off the frozen outline, and that
placement missed setup by 108 ps on a sweep path of bank 3. The floorplan now
keeps the frozen core as long as the netlist sizes it within 0.5 um of it
(45.99% at the floorplan), and every later trial has release 1.0's outline.

The first gated tree hung each gate on the parent net of the nearest register
leaf, beside its macro pin, as release 1.0 hung its SRAM buffers. The gates'
clock pins then read 76 ps of slew at TT, over the 60 ps that clock pins are
held to. Release 1.0's buffers sat on the same nets with 40 to 48 ps, so the
cause is the load. An ICGx8DC's clock pin takes 5.9 fF, and a tag RAM now has
two drivers, so each parent net carried about 20 fF more. Moving the drivers
beside the leaf buffer shortened the wires but left the load, and the slew
stayed at 75 ps. The built tree feeds the drivers of each parent net from a
branch buffer, a BUFx12f twin of the buffer that drives the parent, with the
same input and place. The gates' clock pins then read 34 to 41 ps at TT.

==========================================  =========  =========  =========  ==========  ===========
Trial, after the tree (flow's estimate)     Setup SS   Hold FF    Ends <10   Worst       Gate clock
                                            (ps)       (ps)       ps FF      clock pin   pin slew
                                                                             TT (ps)     TT (ps)
==========================================  =========  =========  =========  ==========  ===========
release 1.0                                 +3.5       +5.1       784        49.1        n/a
core sized from the netlist                 -108.4     +4.1       877        n/a         n/a
gates on the parent net, beside the macro   +30.9      +0.3       1,193      76.2        76.2
gates on the parent net, beside the leaf    +27.0      +1.4       1,215      74.9        74.9
gates on branch buffers (built)             +36.3      +3.0       1,185      60.1        41.0
==========================================  =========  =========  =========  ==========  ===========

In the built trial the worst clock pin at TT is that of a register clock gate
(``g_bank[2].u_bank.u_return_gate``), which the flow's estimate puts at
60.1 ps after the tree and 58.4 ps after routing.

Routed base
-----------

``make final`` then routed the built trial. Figures are the flow's own, with
its extraction, beside release 1.0's from the same reports.

===================================  ===============  ===============
Figure (flow's reports)              Release 1.0      Release 1.1
===================================  ===============  ===============
Setup WNS at SS, func (ps)           +32.0            +55.0
Hold WNS at FF, func (ps)            +4.0             +3.4
Hold WNS at SS, func (ps)            +18.7            +7.8
Hold ends under 10 ps at FF          504              921
Global route overflow, last pass     158 tracks on    186 tracks on
                                     158 edges        184 edges
Cells (fill aside)                   101,526          102,757
Hold buffers                         1,342            1,338
Cell area (um2)                      16,990.0         17,043.6
SLVT share                           7.29%            6.93%
Pins over 90 ps                      42               7
Worst clock pin slew at TT (ps)      52.4             58.4
===================================  ===============  ===============

The global router's overflow is on edges with free tracks, as in release 1.0,
and detailed routing ended with no violation. The 1,231 cells more than
release 1.0 are the clock tree (1,437 clock cells against 1,369) and the
repair buffers of a placement that differs from release 1.0's.

Macro clocks
------------

``make macro-clocks`` reads every macro clock pin and its driver on the routed
base with the flow's extraction. The table gives the worst of each class.

============================  ======  ==========  ============  ============  ============
Macro clock                   Pins    Driver      Driver input  Pin slew      Arrival at
                                                  slew SS, TT,  SS, TT, FF    SS (ps)
                                                  FF (ps)       (ps)
============================  ======  ==========  ============  ============  ============
data RAM clocks (gated)       8       ICGx8DC     55.3, 45.2,   44.0, 35.3,   281.8 to
                                                  41.7          31.1          296.8
tag RAM write clocks (gated)  8       ICGx8DC     53.6, 42.9,   33.5, 24.6,   275.1 to
                                                  38.9          20.1          290.9
tag RAM read clocks           8       BUFx12f     53.3, 42.6,   28.3, 22.1,   273.9 to
                                                  38.5          19.1          290.6
filter RAM clocks             4       BUFx12f     53.5, 42.7,   27.0, 21.1,   255.1 to
                                                  38.7          18.3          285.2
============================  ======  ==========  ============  ============  ============

A tag RAM's read and write clocks arrive within 1.2 ps of each other. The seven
branch buffers see 37.5 to 74.0 ps at their inputs at SS, which are upper
nets of the tree, and drive 12.0 to 49.6 ps. Every pin of the macro clocks is
under the change order's 90 ps at every corner, so the frozen tree needs no
repair there.

Power
-----

``signoff run signoff/tex_l15.toml --only power`` on the routed base read
158.9 mW at the workload at TT, against 195.0 mW in release 1.0 and the goal of
170 mW. ``scripts/power_breakdown.py`` split it as below.

=================================  ===========  ===========
Class at the workload, TT (mW)     Release 1.0  Release 1.1
=================================  ===========  ===========
data RAM clock pins                22.811       9.085
tag RAM read clock pins            22.811       22.811
tag RAM write clock pins           22.811       0.761
filter RAM clock pins              11.406       11.406
other macro Liberty power          2.970        2.942
specification's macro figures      63.200       63.200
macros                             146.009      110.204
register clock tree buffers        7.497        7.217
macro clock leaf buffers           0.544        0.413
macro clock gates                  0            0.099
clock gates                        0.092        0.084
registers                          18.163       17.881
combinational logic                5.140        5.117
hold buffers                       0.098        0.051
scan enable tree buffers           0.015        0.016
port buffers                       1.250        1.167
repair buffers                     16.227       16.689
standard cells                     49.028       48.734
total                              195.037      158.938
=================================  ===========  ===========

The data RAM clocks now toggle 0.83e9 to 0.86e9 times a second, against 2.12e9,
which matches their chip enables' 39% to 41% duty. The tag write clocks toggle
0.07e9 times a second, in the 64 initialization cycles and at fills. The
macros' clock pins draw 44.1 mW against 79.8 mW, and the 16 gates and 19 leaf
and branch buffers draw 0.5 mW together. The standard cells moved by 0.3 mW.
The specification estimated 159.6 mW.

Change order on the new base
----------------------------

``make eco`` ran its script on this base. One round met every limit.

=============================  ==========  =============
Figure                         Base        After round 1
=============================  ==========  =============
Setup WNS at SS (ps)           +60.7       +60.7
Hold WNS at FF, 10 ps (ps)     -3.4        +2.0
Hold WNS at TT, 10 ps (ps)     +2.3        +9.1
Hold WNS at SS, 10 ps (ps)     +1.6        +13.5
Hold ends failing              17          0
Worst slew at SS (ps)          96.1        84.4
Worst slew at TT (ps)          84.0        77.7
Worst slew at FF (ps)          81.6        75.4
Pins over 90 ps                7           0
Cells added, resized, moved    n/a         160, 77, 0
Hold buffers, share of area    0.62%       0.70%
=============================  ==========  =============

The round touched 237 cells against 3,082 allowed (3% of 102,757) and
rerouted 155 nets.

Not checked here
----------------

These runs did not run the whole sign-off, so IR drop, DRC, LVS, equivalence
of the routed netlist and sign-off's own timing, clock and slew checks of
these layouts stand in the release 1.1 runs (runs/020-release-1.1.rst), which
rebuilt the same layouts from a clean checkout. The figures above are the
flow's, whose extraction differs from sign-off's.
