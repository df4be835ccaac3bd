Replay slots: a stalled port keeps no miss entry, and the layouts of release 1.2 again
=====================================================================================

After runs/025 a port that held ``rsp_ready`` low no longer held back another
port's deliveries, but its own misses still kept their miss entries. The
locked bench's third delivery isolation case shows it: port 0 stalls, misses
on six sectors of bank 1 (each miss gave its credit back at E4), spends its
nine credits on hits, and when the fills land all six entries of bank 1 wait
for port 0's credits. The bank's reservation then closed bank 1 to every port,
and ports 1 and 2 were not answered in 1,000 cycles (finding D4).

RTL
---

A delivery needs room in its port's return storage, and a stalled port has
none, so a bounded mend has to put every sector that waits for a stalled port
somewhere the other ports do not share. Three forms were tried on the locked
bench:

================================================  ==============================================
Form                                              Bench
================================================  ==============================================
every miss after the first keeps its credit       R2 fails (172 of 200 hits in 400 cycles, four
                                                  credits left for hits), R7 fails (hit latency
                                                  12 with credits held by misses)
misses covered by 2, 3 or 4 replay slots, the     R7 fails at seed 1 or 2 (hit latency 10 or 11)
rest by held credits
misses covered by 6 replay slots (one for each    every run passes, workload 3.9927 sectors a
entry of a bank), the rest by held credits        cycle, hit latency 9
================================================  ==============================================

Each port slice now has six replay slots of 48 bits (sector address and ID).
A miss is promised a slot and gives its credit back at E4, or keeps its credit
when all six are promised, and a delivery uses a kept credit first. A port
with no free, reserved or kept credit is blocked, and a bank offers it its
waiting sectors as replays: the delivery register carries the address in place
of the data, the port writes address and ID into a slot, and the entry drops
the target. The port looks the request up again, ahead of its input FIFO, once
it has a credit. A replay's lookup is not counted in ``HITS``, ``MISSES`` or
``STALE_DROPS``, so the bench's counter checks still see each request once.

A reviewer with no part in the change read the statement of work, the changed
sections and the RTL, and ran monitors of credits, targets and replay slots
over review, workload, random seeds 1 to 23, cases, resets and five stress
modes with one to three stalled ports (0 errors; the live port's longest wait
80 to 112 cycles). The review found that the first form's per-port "slot
promised" signal, the entry's mask of blocked ports without one and a withdraw
term could never act, since each target of a blocked port holds a promised
slot (finding D5); they were removed before layout. Sign-off's ``rtl`` check
then stopped on the slot arrays, which its RTL reader turned into a memory
cell (``$mem_v2``); the slots now sit in their own generate blocks, like the
return slots.

Sign-off's mutant run left two survivors of 30 (20 of 20 in control logic):
bit 1 of the skip history inverted, which ``make delivery-gap`` kills as
before, and ``'!replay_shifted[i]' stuck at 1`` in port 2's slot choice, which
writes every replay into the first slot. ``tests/replay_queue_tb.sv`` kills it:
each port stalls with six misses in one bank, then with eight over all banks
(six replays and two kept credits), and every round must queue six replays at
once, answer every request and end with every credit and slot back. It passes
on the RTL (eight rounds, 152 requests) and fails on the mutant (one replay
queued at once, five requests lost), in ``make replay-queue`` and
``make replay-queue-selftest``, which CI runs. The tests now share one L1 port
harness (``tests/port_harness.svh``), and CI also runs the review cases at
seed 2 (``make review-seed-2``), which the bench list of twelve runs has no
room for.

Synthesis gives 76,268 cells (71,978 in runs/025), and the netlist fills the
frozen core to 46.96% at the floorplan, 47.44% with taps and spares. The first
form, with module-level slot arrays, gave 78,291 cells and 47.24%, over the
floorplan's bound of one point, which is now two points (section "Outline" of
the specification), since the die area goal holds the outline.

Layouts
-------

Every layout was rebuilt by ``make`` in ``/work/main`` from files equal to
those of commit ``6004fa7``: the base (``make views``), the change order
(``make eco``, ``make views-eco``) and the metal-only change (``make meco``,
``make views-meco``). Four things failed on the way, each at its own stage.

The spare clusters. On the first base of this run two clusters were split by
legalization: the flop and tie of ``spare_4`` stood 93.6 um from its gates,
and ``spare_13`` spread over 72.7 um. The change order then stopped, since its
repair tried to split the ``spare_4`` tie net, a spare's, which read 104.9 ps
with the change order's extraction. The spare check now fails a cluster that
spreads over 15 um; on that base it reported both clusters. Each cluster's
cells now stand FIRM, side by side, on the free sites of the row span nearest
its point, so legalization moves the logic round them. The snapping of two
grid points to one logic cell, first suspected, was not the cause, and its
guard changed nothing.

The metal-only change's wiring. With the route topped at M3, as before, the
force net that climbs out of bank 3's channel read 120 ps at SS with OpenROAD's
extraction, and 111 ps with M4 as the top layer; with M5 no pin passed 90 ps.
The route now starts at M5 (``tools/pnr_meco.mk``).

The metal-only change's decode. Word bits 2 and 3 and the word [1:0] term come
from x1 cells, and the nearest cluster stood 23 um away: the word[2] net read
103.7 ps. The spare placement now lays a cluster at each word address register
that has none within 10 um, and bins the fine grid's cells to their nearest
point, so ``spare_80`` stands at (54.6, 105.3) beside word bits 0 to 3.

A trunk buffer. In the cluster above bank 2's west RAM the router left three
markers at every top layer between the trunk buffer's output and the
cluster's tie net, for the ``BUFx4``, the ``BUFx2`` and an inverter pair alike.
The trunk now goes round through the clusters 40 um north.

The base has 82 clusters of 13 cells (1,066 spares, 129.1 um2), and every
logic cell lies within 28.3 um of one. The change order's rounds, from
``build/flow/reports/asap7/tex_l15/eco/eco_rounds.txt``:

==========================  =========  =========  =========  ==========  ===========
Session and round           Hold FF    Hold SS    Setup SS   Worst slew  Added,
                            (ps)       (ps)       (ps)       SS (ps)     resized
==========================  =========  =========  =========  ==========  ===========
three corners, base         -2.0       +10.3      +45.8      117.0       0, 0
three corners, round 1      +6.0       +10.4      +45.8      85.4        1,211, 41
FF alone, start             -1.5                                         1,211, 41
FF alone, round 1           +6.0                                         1,498, 95
SS alone, check                        +10.4      +45.8      85.4        1,498, 95
==========================  =========  =========  =========  ==========  ===========

The metal-only change maps 48 gates onto 48 spares (5 flops, 43 gates), every
spare within its load limit (the largest, bank 3's force register, 4.1 of
4.5 fF). Its nine inputs were found in the new change order by their logic
cones. It routes 87 nets (44 changed, 43 added) on M2 to M5 in one round;
113,910 nets are byte for byte the change order's, and OpenROAD's check finds
693 markers around the changed nets before and after, none new. The rerouted
spare tie nets leave M6, where they had 23.8 um of wiring.

Sign-off
--------

The three sign-off runs used ``--record`` at 8 threads, the base beside the
change order, then the metal-only change beside the change order:

.. code-block:: sh

   signoff run signoff/tex_l15.toml --record -j 8 --out build/signoff/full
   signoff run signoff/tex_l15_eco.toml --record -j 8 --out build/signoff/eco
   signoff run signoff/tex_l15_meco.toml --record -j 8 --out build/signoff/meco

The change order's run was killed for memory twice, once beside the base's
run and the equivalence prover, once beside the metal-only change's run and a
views check; its record below is from a third run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tex_l15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tex_l15_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tex_l15_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

=====================================  ===============  ===============  ===============
Figure (sign-off)                      ``tex_l15``      ``tex_l15_eco``  ``tex_l15_meco``
=====================================  ===============  ===============  ===============
setup, SS, func (ps)                   +51.2            +51.2            +51.3
setup, SS, shift (ps)                  +152.3           +152.2           +150.4
hold, FF, both modes (ps)              +1.4 (5 ps)      +6.0 ps (10 ps)     +5.8 (10 ps)
hold, SS (ps)                          +15.2            +10.2 ps            +10.2
worst slew at SS (ps, limit)           117.1 (120)      85.5 (90)        85.5 (90)
clock-pin slew, port skew (ps)         38.2, 13.8       38.1, 13.8       38.2, 13.9
power at the workload (mW)             159.1            159.2            159.2
IR drop, VDD and VSS (%)               1.50, 2.99       1.50%, 2.99%       1.50, 2.99
placed cells                           109,439          110,937          110,937
cells touched (limit)                  n/a              1,644 (3,066)    0 of each
mutants, control mutants               28/30, 20/20     28/30, 20/20     28/30, 20/20
lines, branches covered                100%, 100%       100%, 100%       100%, 100%
DRC, router markers                    0, 0             0, 0             0, 0
=====================================  ===============  ===============  ===============

The bench gives 3.9927 sectors a cycle and a hit latency of 9 cycles in every
revision. The two survivors of each revision's mutant run are killed by
``make delivery-gap-selftest`` and ``make replay-queue-selftest``. The base's
worst slew, 117.1 ps at a rebuffer's input, is 2.9 ps under its limit, and the
change order takes it to 85 ps. The worst VSS node, 2.99%, is a hold buffer at
the foot of bank 2's channel (246.8, 35.6 um); the base of runs/025 dropped
2.02% at a node 3 um from it.

With MODE bit 0 set (``make meco-power-mode``), the metal-only change draws
176.3 mW at the workload, 17.1 mW more than with it clear, 17.3 mW of it in the
macros, and drops 1.58% on VDD and 3.11% on VSS, over the 3% limit, at the same
hold buffer as with the bit clear. The run therefore ends ``SIGNOFF FAIL`` on
``ir``; the power and drop with the bit set are given beside the goal's, which
are taken with it clear. The workload then gives 3.9917 sectors a cycle and a
hit latency of 9 cycles.

Project checks
--------------

.. code-block:: text

   four state: PASS, no control output X or Z after reset
   bumps: signoff/tex_l15.bumps.toml matches the routed grid
   check eco: pass, macros in place, hold buffers 1.40 % under 10.0 %
   spare coverage: pass, every logic cell within 28.3 um of a cluster (limit 30 um)
   check utilization: pass, utilization 47.44 % with spares within 44 to 48 %
   scan shift: PASS, all 16 chains (base, change order, metal-only change)
   check vt: pass, SLVT 8.45 % of cells (base), 8.34 % (change order and metal-only change)
   replay queue: 8 rounds, 152 requests, 152 responses; PASS
   eqcheck: EQUIVALENT, the change order's hand-off netlist against the RTL (18 s)
   eqcheck: EQUIVALENT, the patched synthesis against the patched RTL (19 s)
   eqcheck: INCONCLUSIVE, the metal-only change's hand-off netlist against the patched RTL

``make views-check`` read the hand-off constraints at SS and FF in both modes
and found every figure equal to the committed constraints' to 0.000 ps
in every revision. In OpenROAD the base's views read setup at SS as +41.1 ps and
hold at FF as +3.9 ps in the functional mode. ``make clock-latency`` measured
the base's insertion delays for the integration guide (``clk_core`` at SS:
230.9 to 309.7 ps over every register and SRAM pin from a BUFx4).

The metal-only change's hand-off netlist could not be proved by the
equivalence tool: with the project's job, it found no relation between the
registers, since the spare flops that hold MODE and the four force bits keep
their spare names and the synthesis hints do not pair them, and a job that
names both resets had not ended after 15 minutes. Sign-off's ``equiv`` and
``rtl`` checks passed on that revision. ``make signoff`` runs this proof, so a
release run would stop there until a job that pairs those registers is
written.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit
``66b5bda`` in 531 s, with the replay queue test, its self-test and the
review cases at seed 2.

The release run, ``make -j 8 signoff`` from a clean checkout with the release
bars, has not been made for these layouts.
