=========================
tex_l15 integration guide
=========================

tex_l15 is the texture L1.5 cache of one shader array, a flat ASAP7 block
with 20 SRAM macros that runs ``clk_core`` at 1.06 GHz and its AHB-Lite
registers on ``hclk``. It is delivered in three revisions of one layout:

* The base (``tex_l15``) is the one that the current stepping ships.
* The change order (``tex_l15_eco``) is the same layout after a scripted hold
  and slew repair for the next stepping's sign-off rules, which raise the hold
  uncertainty to 10 ps and tighten the signal transition limit to 90 ps.
* The metal-only change (``tex_l15_meco``) is the change order's layout with
  the MODE register added from spare cells in the metal layers alone. Its
  bit 0 forces every filter test of a present line positive (*tex_l15
  interface*, section "Force filter positive"). It has the change order's
  rules, and its base layers, cells, pins and clock tree are the change
  order's.

All three have the same outline, pins, macros and clock tree. Take the change
order's views if your chip signs off with the next stepping's rules and needs
no MODE register, the metal-only change's if it needs the register, and the
base's otherwise. In ``tex_l15`` and ``tex_l15_eco`` the word of MODE is
unmapped.

This guide describes release 1.2, commit ``86d2e6e``. A port that holds
``rsp_ready`` low now delays only its own responses: a delivery waits only for
a credit of its own port, and a blocked port takes its waiting sectors back as
replays, so it keeps no miss entry busy (*tex_l15 interface*, section "L1
ports"). The release adds spare cells to the base (section "Spare cells"),
keeps each bank's two filter test nets through synthesis, reruns the change
order on the new base with 5 ps of hold margin at FF, and adds the third
revision. Its layouts and sign-off are recorded in runs/026-replay-slots.rst,
and its release run, which rebuilt the same layouts and signed off all three
revisions, in runs/028-release-1.2.rst. Every figure here names its run. Release 1.1 (commit ``e966077``,
runs/020-release-1.1.rst) has the same outline, pins and ports in its two
revisions and no spare cells, and differs in placement, in the change order's
repair and in one behaviour: a port that holds ``rsp_ready`` low can hold back
another port's deliveries from the same bank, and with its own misses close a
bank to every port.

Views
=====

``make`` builds every view of the three revisions from a checkout, in
``make views``, ``make views-eco`` and ``make views-meco``. The base's views
are in ``build/flow/views/``, the change order's in ``build/flow/views_eco/``
and the metal-only change's in ``build/flow/views_meco/``, with the same file
names in all three.

=================  ===========================  ==============================================
View               File                         Contents
=================  ===========================  ==============================================
layout             ``tex_l15.gds``              the routed block with fill, merged with the
                                                cells' layouts. The SRAMs are empty cells,
                                                since the kit's SRAMs have no layout
abstract           ``tex_l15.lef``              outline, pins and obstructions
netlist            ``tex_l15.v``                every logic cell and macro, without fill,
                                                decap and tap cells
parasitics         ``tex_l15.spef``             one extraction, which serves every corner,
                                                since the kit's rules hold one model
timing models      ``tex_l15_ss.lib``,          the functional mode at SS (0.63 V, 100 C),
                   ``tex_l15_tt.lib``,          TT (0.7 V, 0 C) and FF (0.77 V, 25 C)
                   ``tex_l15_ff.lib``
constraints        ``tex_l15_func_ss.sdc`` and  each mode at each corner as plain SDC
                   so on, six in all            commands, which need no script of the
                                                project
pin order          ``pin_order.cfg``            the order of every pin group on its edge
=================  ===========================  ==============================================

The hand-off constraints are written for each mode (``func``, ``shift``) and
corner (``ss``, ``tt``, ``ff``), so that each names the reference register
that sign-off picks at that corner (see the section "Port timing"). They are
written in OpenROAD from the hand-off netlist and SPEF, which is how sign-off
and a parent's timer read the block. The change order's constraints are
folded into its own files and the metal-only change's, so each mode and corner
is one file in every revision, and their timing models were also written with
them. The constraints in ``constraints/`` find their reference pins with a
script of the sign-off tool, so take the hand-off ones, which name them.
``make views-check`` reads each hand-off file at SS and FF in an OpenROAD
session without that script and compares its setup and hold slack with the
committed constraints', which must agree within 0.5 ps
(runs/015-standalone-constraints.rst). In release 1.2 they agree to 0.000 ps
in both modes of every revision (runs/026-replay-slots.rst). Before the
constraints were written in OpenROAD, the router's timer picked a reference
register 0.76 ps away for the change order's functional mode at FF, and the
check failed on it.

The SPEF of the views is the flow's own extraction, not sign-off's, so a
timer that reads the views gives slacks a few picoseconds from sign-off's.
The table compares them in the functional mode (the committed constraints
read with the views by ``make views-check``, and the record run,
runs/026-replay-slots.rst).

=================================  ====================  ====================
Figure, ps                         Views in OpenROAD     Sign-off
=================================  ====================  ====================
Base, setup at SS                  +41.1                 +51.2
Base, hold at FF                   +3.9                  +1.4
Change order, setup at SS          +41.1                 +51.2
Change order, hold at FF           +4.5                  +6.0
Metal-only change, setup at SS     +27.3                 +51.3
Metal-only change, hold at FF      +4.5                  +5.8
=================================  ====================  ====================

The views read the base's hold at FF 2.5 ps better than sign-off does, so
keep that much margin if you repair hold across the boundary from them. They
read the metal-only change's 1.3 ps worse, and the change order's
1.5 ps worse. They read setup at SS about 10 ps worse than sign-off on
the base and the change order, and 24 ps worse on the metal-only change,
whose changed nets the flow's extraction reads heavier.

The routed databases and DEFs of the three revisions are these.

=================  ===============================================  ===============================
Revision           Database                                         DEF
=================  ===============================================  ===============================
base               ``build/flow/results/asap7/tex_l15/base/``       ``build/flow/tex_l15.def``
                   ``6_final.odb``
change order       ``build/flow/results/asap7/tex_l15/eco/``        ``build/flow/tex_l15_eco.def``
                   ``6_final.odb``
metal-only change  ``build/flow/results/asap7/tex_l15/meco/``       ``build/flow/tex_l15_meco.def``
                   ``6_final.odb``
=================  ===============================================  ===============================

The databases are written by the router that tools/README.rst names. If your
OpenROAD build does not read them, read the DEF, which holds the same layout.

The SRAMs have one typical Liberty view, which is read at every corner with a
derate of 10% each way. Every figure that passes through an SRAM therefore
rests on a typical model and is an estimate. These are the block's internal
slack and the minimum period of the timing models, the power of the macros,
and the IR drop that this power causes. The port arcs of the timing models
start or end at port registers and do not pass through an SRAM.

Outline and pins
================

The die is 416.880 by 208.440 um (2:1) and the core 407.808 by 204.120 um.
The block routes signals on M1 to M7, and its supply mesh takes M8 and M9. The
abstract obstructs every layer from M1 to M9 over the whole die, so route
nothing of your own across the block.

=====================  ======  =====  ===============================================
Group                  Pins    Edge   Layer and place
=====================  ======  =====  ===============================================
L1 ports 0 and 1, L2,  1,663   north  M5, spread evenly from x = 6.6 to 410.2 um
invalidation, L1
ports 2 and 3
AHB-Lite, clocks,      123     west   M4, from y = 88.7 to 203.8 um
resets, scan
VDD, VSS               76, 77  top    M9 stripes, 1.6 um wide, across the core
=====================  ======  =====  ===============================================

``pin_order.cfg`` gives the order of each group. The north edge runs west to
east in the shader array spine's order (L1 port 0, L1 port 1, L2,
invalidation, L1 port 2, L1 port 3), and the west edge south to north
(AHB-Lite, then ``hclk``, ``clk_core``, ``hresetn``, ``rst_core_n``, then
``scan_en``, ``scan_in``, ``scan_out``). Buses run from bit 0 up. The clock
pins sit about 170 um from the south edge (``clk_core`` at y = 170.8 um and
``hclk`` at 169.8 um). Pin positions and ports are given in full in the LEF
and in *tex_l15 interface*.

Clocks
======

========  ========================  =====================  ==================
Clock     Period                    Uncertainty in the     Relation
                                    constraints (setup,
                                    hold)
========  ========================  =====================  ==================
clk_core  943.4 ps (1.06 GHz)       28 ps, 5 ps            asynchronous to
                                                           hclk
hclk      2.0 ns (500 MHz)          60 ps, 5 ps            asynchronous to
                                                           clk_core
========  ========================  =====================  ==================

The change order raises the hold uncertainty of both clocks to 10 ps. Every
path between the two clocks ends at a synchronizer or at a payload register
that a synchronized handshake qualifies, so you need no relation between
their phases or frequencies.

Each clock has one tree from its pin, and the table gives its insertion delay
in two ways. The models' arcs are the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the timing models at an ideal edge on the pin. The
other two columns were measured in OpenSTA on the base's netlist and SPEF with
its hand-off constraints, which drive the pin from a BUFx4. They give the
spread over every register and SRAM clock pin, and the arrival at the
register that the port delays count from. All of them hold the 5% derate of
the constraints. ``make clock-latency`` measures them on the views of any revision; the table
is the base's (runs/026-replay-slots.rst). The change order and the
metal-only change keep the tree.

========  ======  ====================  ====================  ====================
Clock     Corner  Model arcs, ideal     Every register and    Reference register,
                  edge (ps)             SRAM pin, from a      from a BUFx4 (ps)
                                        BUFx4 (ps)
========  ======  ====================  ====================  ====================
clk_core  SS      234.4 to 284.8        230.9 to 309.7        247.5 to 287.2
clk_core  TT      185.3 to 227.1        181.3 to 244.9        194.1 to 223.1
clk_core  FF      156.2 to 200.1        152.2 to 214.7        165.3 to 191.2
hclk      SS      48.4 to 53.2          67.8 to 80.9          68.2 to 80.0
hclk      TT      39.4 to 43.4          50.2 to 60.3          50.9 to 59.4
hclk      FF      34.5 to 38.3          41.2 to 49.7          42.1 to 48.9
========  ======  ====================  ====================  ====================

Each figure runs from the early arrival to the late one of a rising edge. In
release 1.1 the earliest SRAM clock pin of ``clk_core`` was a filter RAM's,
the latest sink a miss entry's register at SS and a data RAM clock pin at TT
and FF. The clock gates' own clock pins arrive as early as 122.4 ps at SS in
release 1.2's base, since each gate stands one stage above the registers that
it feeds. The BUFx4 gives the clock pins a
slew of 20 ps on ``clk_core`` and 45 ps on ``hclk`` at SS (measured on
release 1.0), which is most of the difference between the first two columns
on ``hclk``.

The insertion delay grows with the slew that you deliver at the pin. At SS it
rises by about 13 ps on either clock between an ideal edge and the models'
largest slew, and the models give it as a table of input slew. Keep the slew
at the clock pins under the models' ``max_transition``, which is about 119 ps
on ``clk_core`` and 104 ps on ``hclk`` at every corner (figures read from
release 1.1's models).

Sign-off reads 38.2 ps at the registers' clock pins in every revision,
against its limit of 60 ps, and a port skew of 13.8 ps (runs/026). In
release 1.1 the flow read the worst slew at a register, clock gate or SRAM
clock pin as 58.4 ps at TT, at the clock gate of bank 2's return register, and
at an SRAM clock pin as 35.3 ps at TT and 44.0 ps at SS (runs/019); ``make
macro-clocks`` was not run again for release 1.2.

The data RAM clocks and the tag RAMs' write clocks are gated beside their
macros. Each gate stands beside the nearest register leaf buffer and is fed
from the same level of the tree, so a gated macro is clocked with the
registers around it. A gated clock runs only in a cycle that reads or writes
its macro, and in the shift mode every gate is open.

Port timing
===========

Every data port is registered inside the block. The budgets below are the
part of the clock period that your side of each path may take.

==========================  ==========  ============  ===================
Ports                       Clock       Budget, each  Minimum delay you
                                        way           must keep
==========================  ==========  ============  ===================
``l1_*``                    clk_core    380 ps        0 ps
``inv_*``                   clk_core    470 ps        0 ps
``l2_*``                    clk_core    510 ps        0 ps
``scan_in[0..14]``,         clk_core    470 ps        0 ps
``scan_out[0..14]``
``ahb_*``, ``hresetn``      hclk        900 ps        0 ps
``scan_in[15]``,            hclk        470 ps        0 ps
``scan_out[15]``
==========================  ==========  ============  ===================

In the shift mode every port has a budget of 2,000 ps against its clock. The
constraints drive every input from a BUFx4 and load every output with 5 fF,
and the L2 outputs with 10 fF. The block meets hold at a minimum delay of 0 ps
with those drivers. The timing models were written from ideal input edges, so
check their hold arcs if you drive an input faster than a BUFx4.

A port delay in the constraints counts from the clock as it arrives at one
register inside the block, which the ``-reference_pin`` option of each
``set_input_delay`` and ``set_output_delay`` names. It is the register whose
arrival lies nearest the mean of the clock's registers at that corner, so each
corner has its own hand-off file. An
input budget of 380 ps therefore means that the data must reach the block's
pin within 380 ps of the clock edge at that register, and an output budget of
380 ps leaves your logic 380 ps from the block's pin to your register, up to
the next edge at that register.

To meet the budgets you clock your registers that face the block at the same
time as the block's reference register. Either clock them later by the
block's insertion delay, or give the block's clock pin its edge that much
earlier. The header of each hand-off SDC gives the reference pins and their
late and early arrivals at its corner, for a timer that takes no reference
pin.

If you time the block from its timing models, a timer that reads the
``clock_tree_path`` arcs balances your tree against the block's insertion for
you, and the models' clock-to-output and setup arcs already include it. The
models are timed with the constraints' derates and without clock uncertainty.
Add your own uncertainty, and do not derate the model a second time. The
models have no arcs on ``scan_en``, which is held constant, on
``ahb_htrans[0]``, which the slave does not read, or on ``l2_req_id[15:6]``,
which are tied low.

The hand-off constraints read the block as the top design. If you instance it
under a hierarchy, put the instance's path in front of each reference pin,
since it names a pin inside the block.

Resets
======

=================  ==============================  ===================================================
Reset              Kind                            Minimum length
=================  ==============================  ===================================================
``rst_core_n``     asserted asynchronously,        8 ``clk_core`` cycles and 4 ``hclk`` cycles, which
                   active low, three-flop          is 8 ns at the functional periods, with both clocks
                   synchronizer                    running
``hresetn``        synchronous to ``hclk``,        8 ``hclk`` cycles (16 ns), with ``clk_core``
                   active low, no synchronizer     running
=================  ==============================  ===================================================

``rst_core_n`` resets the ``clk_core`` domain and ``hresetn`` the AHB slave.
``hresetn`` is timed like the AHB-Lite inputs, with 900 ps. The path from
``rst_core_n`` to its synchronizer is bounded to one ``clk_core`` period and
has no hold check. After ``rst_core_n`` rises the banks clear their tag and
filter RAMs, and the ready outputs rise at the 68th ``clk_core`` edge after the
first edge that samples it high, so the first transfer is accepted at the 69th
(*tex_l15 interface*, section "Resets"). The L2 side of the L2 port must be reset with
``rst_core_n``, or drained of the block's reads before it is asserted. What
each reset does alone and together is given in *tex_l15 interface*, section
"Resets".

Scan
====

Every flop is a scan flop on one of 16 chains, and no chain crosses clocks.
The chains are stitched by placement, so their order follows the layout. The
lengths are those of the layout's stitching (the ``Scan:`` lines of
``build/flow/logs/asap7/tex_l15/base/3_3_place_gp.log``), and the polarity is
traced from each revision's netlist by ``scripts/scan_chains.py``.

=========  =========================  ========  ======  =====================
Chain      Ports                      Clock     Flops   ``scan_out`` against
                                                        ``scan_in``
=========  =========================  ========  ======  =====================
0          ``scan_in[0]``,            clk_core  1,664   as shifted in
           ``scan_out[0]``
1 to 14    ``scan_in[N]``,            clk_core  1,665   inverted
           ``scan_out[N]``
15         ``scan_in[15]``,           hclk      90      as shifted in
           ``scan_out[15]``
=========  =========================  ========  ======  =====================

The counts include the 82 spare flops, 77 on the ``clk_core`` chains and 5 on
chain 15. The table is the base's, traced and shifted by ``make scan-shift`` on
its hand-off netlist (runs/026).

The kit's scan flop has only an inverted output, and repair left pairs of
inverters on some scan links, so a chain inverts when its count of flops and
inverters is odd. The change order's and the metal-only change's hand-off
netlists give chains that every ``make scan-shift`` passes (runs/026). A bit
that enters ``scan_in[N]`` before a rising edge appears on ``scan_out[N]``
after as many rising edges as the chain has flops, so a full load of the
longest chain takes 1,665 cycles, 16.7 us at 100 MHz.

To shift, you do the following:

1. Raise ``scan_en`` while both clocks are stopped, and let it settle.
2. Run ``clk_core`` and ``hclk`` at 100 MHz. They may run in phase.
3. Change each ``scan_in`` after a rising edge so that it settles within
   2,000 ps of it, and capture each ``scan_out`` at the next rising edge,
   with 2,000 ps for your side of the path.
4. Stop both clocks before you lower ``scan_en``.

While ``scan_en`` is high the SRAM wrappers hold every RAM enable low, so the
RAMs keep their contents, and every clock gate is enabled through its test
enable. ``make scan-shift`` shifts a pseudo-random pattern through all 16
chains of the routed netlist in this way, with both resets held low.

``scan_en`` is held constant by case analysis in both modes, low in the
functional mode and high in the shift mode, so sign-off times no change of
it. It reaches 23,798 loads through a buffer tree of three levels, and the
RAM enables through the wrappers' gating. Its slowest path at SS, to the read
enable of a tag RAM, takes 1.44 ns from the pin, measured in OpenSTA on the
base's views with ``scan_en`` timed as a ``clk_core`` input. Change it only
while both clocks are stopped, and start them no sooner than that after the
change. Hold it low in functional operation.

Supplies and IR drop
====================

VDD and VSS enter on the block's M9 stripes, which run the height of the
core with one VDD and one VSS stripe every 5.4 um, above an M8 mesh of the
same pitch. The block's grid is described in *tex_l15 specification*,
section "Power grid and IR drop".

The block's drop is measured from an assumed array of your bumps. Bumps of
one rail are 43.2 um apart in a square array that starts 10.8 um from the
die's lower left corner, and the VSS array is moved 21.6 um in both directions,
so that the rails alternate like a chessboard. Each bump has a 16 um pad that
joins every M9 stripe of its rail beneath it, which gives 195 feed points on
VDD and 135 on VSS. ``signoff/tex_l15.bumps.toml`` lists them, and
``make bumps`` fails when they no longer match the routed grid.

The drops of the two levels add, and the limit is 3% of a rail at the typical
corner (21 mV at 0.7 V). Your grid must bring each rail to these points within
what the block leaves.

=====  ===========================  ===========================
Rail   Block's static drop          Left to your grid
=====  ===========================  ===========================
VDD    1.50% (10.5 mV)              1.50% (10.5 mV)
VSS    2.99% (20.9 mV)              0.01% (0.1 mV)
=====  ===========================  ===========================

Sign-off measured these drops on the routed base at the workload
(runs/026); the change order and the metal-only change with MODE clear read
the same to 0.01%. The worst VSS node is a hold buffer at the
south end of bank 2's channel, between its tag RAMs and its filter RAM
(246.8, 35.6 um), so a parent grid that feeds the block's VSS at these points
with no drop of its own is needed for this release. Release 1.1 dropped 1.47%
and 1.95%, and the base of runs/025 1.40% and 2.02%; the base of release 1.2
has one more M7 strap pair in each bank column, over the pockets between the
tag RAMs and the filter RAM. With
MODE bit 0 set, ``tex_l15_meco`` drops 1.58% on VDD and 3.11% on VSS
(runs/026-replay-slots.rst), over the 3% that the block may take, so that
revision needs a VSS feed with the bit set that is better than the bumps that
sign-off assumes. The drop rests on the macros' estimated power. A sparser bump array
needs a grid of yours that reaches these points.

Power
=====

At the testbench's sustained workload and the typical corner the base draws
159.1 mW, 110.2 mW of it in the macros and 48.9 mW in the standard cells
(sign-off's ``power``, runs/026). The change order draws
159.2 mW, and the metal-only change with MODE clear 159.2 mW (runs/026). Each macro's power is its Liberty
model's at the workload plus the specification's figure for it (6 mW a data
RAM, 1.5 mW a tag RAM and 0.8 mW a filter RAM), so the macro part is an
estimate. The macro models charge each clock edge whatever the enables.
Release 1.0, with no macro clock gates, drew 195.0 mW, and release 1.1
158.9 mW. Power depends on the traffic. Lookups that a post may make stale,
and fills, open the tag write gates, and traffic that keeps them open in every
cycle draws up to about 22 mW more.

MODE bit 0 of ``tex_l15_meco`` is such traffic: every lookup takes its filter
test as positive and opens its bank's tag write clock. At the workload with the
bit set the block draws 176.3 mW, 17.1 mW more, all of it in the macros
(runs/026). The specification's power goal, at most 170 mW, is taken with the
bit clear, so budget 177 mW for a chip that runs with the bit set.

Change order
============

The change order takes the next stepping's rules. It raises the hold
uncertainty of both clocks to 10 ps at both corners and in both modes, and
limits the transition of every signal net to 90 ps. Setup uncertainty is
unchanged. ``make eco`` runs it as a script on the base's routed database,
which keeps the RTL, the pins, the macros' places, the clock tree and every
spare cell. It may add, resize or move up to 3,066 cells (3% of the base of
runs/022; 3% of this base's 108,373 cells without its spares is 3,251), setup
must stay met at SS, and hold buffers must stay under 10% of the cell area. In
release 1.2 it also leaves 5 ps of hold at FF beyond the 10 ps, for the
metal-only change that follows.

The script runs in four sessions: SS, FF and TT together, which repair slew,
setup and hold in rounds, then FF alone, which repairs hold as sign-off times
FF, then SS and TT alone, which check. Each round is measured on an extraction
like sign-off's. From ``build/flow/reports/asap7/tex_l15/eco/eco_rounds.txt``
(runs/026):

=========================================  ==================  ==================
Figure                                     Base                Change order
=========================================  ==================  ==================
Setup WNS at SS (ps)                       +45.8               +45.8
Hold WNS at SS, TT with 10 ps (ps)         +10.3, +7.0         +10.4, +8.4
Hold WNS at FF with 10 ps, FF alone (ps)   n/a                 +6.0
Hold ends below 0                          25                  0
Worst slew at SS, TT, FF (ps)              117.0, 84.8, 81.6   85.4, 80.2, 78.4
Pins over 90 ps                            5                   0
Cells added, resized                       none                1,498, 95
Hold buffers, share of cell area           1,753, 0.79%        3,247, 1.40%
=========================================  ==================  ==================

Sign-off counts 1,644 cells touched, 54% of the budget: 1,498 added, 95
resized and 51 moved, since detailed placement shifted cells beside the new
ones. It reads hold at FF as +6.0 ps in both modes, at SS as +10.2 ps, setup at
SS as +51.2 ps, and the worst slew as 85.5 ps (runs/026).

Metal-only change
=================

``make meco`` makes the third revision from the change order's routed
database in the metal layers alone. It maps a small netlist of the change
(``eco/meco_change.v``) onto 48 spare cells, reconnects them, and routes the
87 changed nets on M2 to M5 with every other net held, so that 113,910 nets,
every cell, the base layers, M8, M9 and the clock tree are byte for byte the
change order's. Sign-off's ``frozen`` check holds it to the change order's
DEF, and counts no cell added, removed, resized or moved.

Spare cells
===========

The base holds 1,066 spare cells in 82 clusters of 13 (runs/026):
``INVx1``, ``INVx3``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NAND2x2``,
``NOR2x1``, ``NOR2x2``, ``AOI21x1``, ``OAI21x1`` and ``XOR2x1`` in LVT, one
``SDFHx1`` scan flop and one ``TIELOx1`` that ties every gate input and the
flop's D. They are 129.1 um2 and 0.97% of the routed base's cells, and every
logic cell has a cluster within 28.3 um (``make spare-coverage``). The
clusters follow the logic: a grid over the north band and the channels beside
each bank's macros, and more over the register block, the AHB bridge, each
bank's compare stage and the AHB request's word address register. The instance names are ``spare_N_KIND``, and
``build/flow/results/asap7/tex_l15/base/spares.txt`` lists each spare's master,
place and orientation, and for a flop its clock.

Each spare flop is on the scan chains and on the ungated tree of ``clk_core``,
except the five over the AHB slave and the ``hclk`` half of the bridge, which
are on ``hclk`` and chain 15. The spare gates, ties and tie nets are
dont_touch, and timing repair never sized or buffered them. A spare is counted
with the cells in every figure of this guide, and the scan chain lengths
include the spare flops.

The metal-only change uses 48 of them (5 flops and 43 gates). The picture
``doc/images/meco.png`` shows the used spares in red and the changed nets in
blue. A later metal fix in either of the first two revisions can use every
spare, and one in ``tex_l15_meco`` the 1,018 that remain.

The MODE register
=================

Only ``tex_l15_meco`` has MODE, at word 0x014 of the AHB-Lite registers, with
its window of effect given in *tex_l15 interface*, section "Force filter
positive". It is reset by ``rst_core_n`` alone. With the bit clear the block
behaves as the other two revisions: the bench's workload gives 3.9927 sectors
a cycle and a hit latency of 9 cycles on the patched RTL, and 3.9917 and 9
with the bit set (runs/026-replay-slots.rst). The workload has no post,
so no line is stale there and the bit changes almost nothing in it. With
posts, a set bit turns lookups of lines older than their block into misses,
and the return rate falls toward the L2 port's one sector a cycle.

Known limits
============

- The logic of the north band is placed as one cluster around the crossbars,
  not under the pin groups. The registers of L1 port 0 lie about 75 um east of
  its pins, and port paths carry that wire inside their budget (runs/010).
- The specification's first plan of a placed clock trunk along the band
  boundary is not built. The block keeps the tree builder's own tree, which
  was earlier and no worse in skew (runs/007).
- The SRAMs have typical models only, so every figure through them is an
  estimate, as the section "Views" says.
- The hand-off constraints name reference pins from the block's top. Under a
  hierarchy each needs the instance's path in front of it.
- The timing models cover the functional mode only. Time the shift mode from
  the netlist, the SPEF and ``tex_l15_shift_ss.sdc`` and its other corners.
