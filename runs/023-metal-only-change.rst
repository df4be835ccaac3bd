The change order's hold at FF, and the metal-only change on it
==============================================================

These runs finish the working layouts of release 1.2 on the base of runs/022
(the same routed base, copied): the change order is rerun with hold at FF
repaired in a session of its own, and the metal-only change ``tex_l15_meco``
is made on it. Both were built by ``make eco`` and ``make meco`` from commits
``14d3a11`` and ``8b8b2cd`` and judged by sign-off from copies of their
configurations with the working folder's paths. The record and release runs
rebuild them from a clean checkout.

Hold at FF in a session of its own
----------------------------------

In runs/022 the change order's rounds read 5.9 ps of hold at FF with 10 ps
uncertainty where sign-off read 4.3 ps. The rounds load SS, FF and TT in one
session, and sign-off one corner a session. The port budgets count from the
register whose clock arrives nearest the mean at every loaded corner
(``at_mean_arrival``), so the shared session times the ports at FF from
another register than sign-off does. The change order now runs in four
sessions: the three corners together (slew, setup and hold to 6 ps, as
before), then FF alone, which repairs hold until every end has 5 ps, then SS
and TT alone, which only check. Each round now places and reroutes only the
cells that it changes itself; the first try of the FF session rerouted every
net of the first session's 1,582 new cells again (3,260 nets) and was taken
back for this.

From ``build/flow/reports/asap7/tex_l15/eco/eco_rounds.txt``:

==========================  =========  =========  =========  ==========  ===========
Session and round           Hold FF    Hold SS    Setup SS   Worst slew  Added,
                            (ps)       (ps)       (ps)       SS (ps)     resized,
                                                                         moved
==========================  =========  =========  =========  ==========  ===========
three corners, base         -1.2       +1.8       +48.6      97.1        0, 0, 0
three corners, round 1      +5.9       +8.6       +48.6      84.7        1,582, 26, 2
FF alone, start             +3.8                                         1,582, 26, 2
FF alone, round 1           +6.0                                         1,597, 48, 2
SS alone, check                        +8.6       +49.7      84.7        1,597, 48, 2
TT alone, check             (TT +8.2)                        74.4 (TT)   1,597, 48, 2
==========================  =========  =========  =========  ==========  ===========

The session at FF alone found 15 ends under 5 ps, all on the L2 fill inputs
(the worst ``u_l2_if.fill_data[31]``), added 15 hold buffers, resized 22 cells
and rerouted 44 nets. The whole stage took 15 minutes.

Sign-off of the change order (size, structure, placement, frozen, equiv,
electrical, slack, clocks and goals; 47 minutes):

=====================================  ================  ================
Figure                                 runs/022          This run
=====================================  ================  ================
hold, FF, func and shift (ps)          +4.3              +6.0
hold, SS and TT (ps)                   +8.7, +8.2        +8.7, +8.2
setup, SS, func and shift (ps)         +48.8, +159.0     +49.6, +159.0
worst slew, SS (ps, at most 90)        84.7              84.7
cells touched (at most 3,066)          1,615             1,663
added, resized, moved                  1,582, 26, 7      1,597, 48, 18
clock-pin slew, port skew (ps)         33.9, 15.8        33.9, 15.8
=====================================  ================  ================

Every goal that the run measured passed, the two hold margin goals among them,
so they leave the pending list. The goals on the bench and power errored, as
they must in a partial run. No spare was used or moved (frozen, and the spare
check on the final database).

The metal-only change
---------------------

``make meco`` on that change order took 17 minutes. Every net that the change
joins or cuts kept at least 158.9 ps of setup slack at SS before mapping
(``slack.tsv``; the stop is 60 ps on a cut net):

=======================================  ======  ==========
Net                                      Role    Slack (ps)
=======================================  ======  ==========
``g_bank[3].u_bank.filter_positive``     cut     161.5
``g_bank[2].u_bank.filter_positive``     cut     162.6
``g_bank[0].u_bank.filter_positive``     cut     164.9
``g_bank[1].u_bank.filter_positive``     cut     195.2
``test_positive`` of banks 0 to 3        cut     211.7 to 304.6
response register bit 0 (``_049444_``)   cut     242.3
register block nets                      joined  158.9 to 602.5
=======================================  ======  ==========

The mapping took 45 spares, 5 flops and 40 gates (``spares.tsv``):

==========================================  ===================  ==========  ===============
RTL signal                                  Spare                Distance    Load of limit
                                                                 (um)        (fF)
==========================================  ===================  ==========  ===============
``u_regs.mode_force`` (MODE bit 0)          ``spare_74_flop``    0.9         2.2 of 4.5
``u_regs.mode_force_n_buffered``            ``spare_74_buf_x4``  8.1         12.3 of 25
``u_regs.mode_force_next``                  ``spare_74_aoi21``   15.9        0.8 of 6
``u_regs.mode_force_clear``                 ``spare_74_oai21``   22.2        1.2 of 6
``u_regs.mode_write_n``                     ``spare_74_nand2_x2`` 23.9       2.4 of 12
``u_regs.mode_access_n``                    ``spare_28_nand2_x2`` 6.1        1.5 of 12
``u_regs.word_mode``                        ``spare_28_nor2_x2`` 20.0        8.8 of 12
``u_regs.word_mode_middle_n``               ``spare_28_nand2_x1`` 24.6       2.4 of 6
``u_regs.word_mode_low``                    ``spare_73_nor2_x2`` 18.6        5.5 of 12
``u_bridge_core.response_rdata_base_n[0]``  ``spare_28_inv_x1``  6.4         1.8 of 6
``u_bridge_core.response_rdata_next[0]``    ``spare_28_oai21``   7.3         1.8 of 6
``mode_force`` (trunk head)                 ``spare_72_inv_x3``  10.8        0.6 of 12
``mode_force_1`` to ``mode_force_9``        ``spare_72``, ``19``  1.0 to     8.0 to 18.8
(trunk)                                     to ``26_buf_x4``     2.1         of 25
``g_bank[N].u_bank.compare_force``          ``spare_9``, ``11``, 20.6 to     2.1 to 4.2
                                            ``13``, ``16_flop``  28.6        of 4.5
``g_bank[N].u_bank.compare_force_n_``       ``spare_9``, ``11``, 6.2 to      3.1 to 6.3
``buffered``                                ``13``, ``16_buf_x4`` 21.0       of 25
``g_bank[N].u_bank.filter_positive_n``      INVx1 or INVx3 of    2.8 to      1.0 to 1.2
                                            clusters 9, 11, 13,  15.9        of 6 or 12
                                            70
``g_bank[N].u_bank.filter_forced``          NAND2x1 of the same  1.8 to      1.0 to 5.6
                                                                 19.8        of 6
``g_bank[N].u_bank.test_positive_n``        INVx1 or INVx3 of    5.7 to      1.9 to 2.3
                                            clusters 9, 11, 13,  23.7        of 6 or 12
                                            16
``g_bank[N].u_bank.test_forced``            NAND2x2 of the same  6.0 to      2.2 to 5.4
                                                                 23.2        of 12
==========================================  ===================  ==========  ===============

The distance is from the spare to the point that the mapping chose for the
gate. The table in the flow's reports folder gives every row with its pins.

Routing: 79 nets (39 existing nets, among them 17 tie nets and 5 scan hops of
the used flops, and 40 new ones) were routed with every other net held, in the
first session with M3 as the top layer, with no router violation. OpenROAD's
check of the spliced layout found no new marker around the changed nets in
the first round. ``meco_def.py diff``: 107,754 nets byte-identical, 39
changed, 40 added, none removed. Wire of the changed nets before and after:
M2 and M3 only afterwards; 385.4 um before (with 122.9 um on M4, 10.4 on M5
and 3.5 on M7) and 1,365.5 um after. ``doc/images/meco.png`` shows the used
spares and the new wires.

Power and IR drop with the bit set
----------------------------------

``make meco-power-mode`` runs sign-off's power and IR checks of the third
revision at the workload with ``+mode=1``, the same run with MODE bit 0
written first (the bench prints "MODE written with 1"). A first try named the
run by ``[power] workload`` in a copy of the configuration whose patched
bench was an older copy without that write; it measured the bit clear
(158.796 mW), and the run's own log showed no MODE write.

=============================  ===================  ===================
Figure (sign-off)              Bit clear            Bit set
=============================  ===================  ===================
power at the workload (mW)     158.8                175.9
of it in the macros (mW)       110.2                127.5
IR drop VDD, VSS (%)           1.34, 1.86           1.38, 2.02
sectors a cycle, hit latency   3.9927, 9            3.9917, 9
=============================  ===================  ===================

The bit costs 17.1 mW, the tag write clocks that every forced lookup opens.
The review of the plan estimated about 18 mW. The power goal (at most 170 mW)
is taken with the bit clear.

Sign-off of the third revision
------------------------------

The first full sign-off of the third revision was killed by the kernel for
lack of memory 16 minutes in, while three other sign-off runs of 4 to 7
threads each ran beside it (47 GB in all). It was started again with one
other run beside it and took 82 minutes. Every check passed (29), and only
``record`` failed, since the copy of the configuration has a name of its own
with no row in runs/signoff.csv.

=====================================  ================  ================
Figure (sign-off)                      Change order      Metal-only change
=====================================  ================  ================
setup, SS, func and shift (ps)         +49.6, +159.0     +48.7, +144.3
hold, FF, func and shift (ps)          +6.0, +6.0        +6.0, +6.0
hold, SS (ps)                          +8.7              +8.7
worst slew (ps, at most 90)            84.7              88.2
cells added, removed, resized, moved   (1,597, 0, 48,    0, 0, 0, 0
                                       18 from the base)
frozen items unchanged                 6 of 6            10 of 10
power at the workload (mW)             n/a (partial)     158.8
IR drop VDD, VSS (%)                   n/a (partial)     1.34, 1.86
clock-pin slew, port skew (ps)         33.9, 15.8        33.9, 15.8
mutants, control mutants               n/a (partial)     30 of 30, 20 of 20
coverage, lines and branches           n/a (partial)     900 of 900, 349 of 349
DRC, router markers                    n/a (partial)     0, 0
=====================================  ================  ================

The shift setup loss (14.7 ps) is on ``request_word[6]`` to
``u_regs.counter[4][31]`` through ``_030740_`` (word bits 7 to 4 zero), which
took 22.8 um more wire and a NAND2x1 input. The worst slew moved onto a
changed net: bank 2's sweep test at the input of its ``INVx3``
(``spare_13_inv_x3/A``, 88.2 ps at SS, 1.8 ps from the limit), which the
mapping's lumped load limit (2.3 of 12 fF) does not see, since the net runs
23.7 um. The patched bench's 12 runs passed on the patched RTL, with 3.9927 sectors a
cycle and a hit latency of 9 at the workload, and the gate simulation passed
24 of 24 items on the patched synthesis and the final netlist.
