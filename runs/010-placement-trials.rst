Placement trials
================

The layout of run 008 packed nearly all logic into the middle third of the
north band. The registers of L1 port 0 had their median at x = 155 um, 74 um
east of their pin group (0 to 81 um), and those of port 3 at 293 um, 42 um
west of theirs (335 to 414 um). Every bank's registers had their median between 146 and 236 um,
whatever its column. Global placement ran at a density of 0.62 while the cells
need 0.29 of the free room (``GPL-1004``), and the timing-driven placement kept
31,241 buffers and inverters of its own repair (run 011).

Nine trials were run from the same netlist and floorplan to global routing,
each in a folder of its own with the flow's scripts and one change given on
the make command line. Each was judged on the placer's wire length, the cells
and setup slack after the tree and its repair, the global router's overflow
and wire length, the worst slack after the router's repair, the hold buffers
of the two repairs so far, and the standard-cell power at SS that the global
route report gives (the flow's default activity, not the workload's).

Trials
------

A
   Placement density 0.45, derived from the measured cell area (below).
B
   As A, with the port registers of each pin group (the flops that a port
   reaches through buffers alone, 274 for each L1 port and 312 for L2) fenced
   in a strip along the north edge over the group's pins, as tall as their
   area needs at the density (11 or 12 rows).
C
   Density 0.62, with none of the timing-driven placement's buffers kept
   (``GPL_KEEP_OVERFLOW = 0``).
E
   As A, with each whole L1 port slice fenced under its pins. A script labels
   the synthesized logic by spreading each slice's register names through the
   gates that connect only to that slice, four rounds deep, which gave each
   fence about 4,000 cells in 78.5 x 29.4 um.
F
   As A and C together: density 0.45, no placement buffers kept.
G
   As F, with a hold margin of 5 ps instead of 10 and hold repair that pads
   only the ends under the margin (run 011).
H
   As F, with each bank's labelled logic fenced over its column above the
   data RAMs and in its channel (about 6,200 cells a bank, 102 x 31 um above
   the RAMs).
I
   As G, at a density of 0.40.

D was not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placer wire length (um)
     - Cells after the tree
     - Setup WNS after the tree (ps)
     - Overflow (gcell edges)
     - Routed wire length (um)
     - Worst slack after global route (ps)
     - Hold buffers to global route
     - Cell power at SS (mW)
   * - run 008
     - 1,108,693
     - 110,705
     - +5.0
     - 72
     - 1,533,760
     - +21.6
     - 5,026
     - 107.2
   * - A
     - 1,144,381
     - 108,832
     - -2.6
     - 19
     - 1,553,310
     - +20.1
     - 5,804
     - 106.9
   * - B
     - 1,173,346
     - 109,498
     - +0.5
     - 69
     - 1,583,888
     - +15.0
     - 6,622
     - 108.6
   * - C
     - 1,032,870
     - 101,383
     - +15.3
     - 583
     - 1,543,566
     - +29.4
     - 4,990
     - 112.1
   * - E
     - 1,447,450
     - 117,393
     - +1.8
     - 1,775
     - 1,956,579
     - +0.5
     - 6,642
     - 124.6
   * - F
     - 1,064,980
     - 102,638
     - +5.6
     - 97
     - 1,558,491
     - +25.7
     - 6,602
     - 103.7
   * - G
     - 1,064,980
     - 100,992
     - +5.6
     - 80
     - 1,556,577
     - +23.7
     - 1,817
     - 103.2
   * - H
     - 2,154,333
     - stopped
     - -638 at detailed placement
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
   * - I
     - 1,080,343
     - 101,903
     - -26.4
     - 98
     - 1,577,034
     - +19.1
     - 2,170
     - 106.7

Diagnosis
---------

Fencing by the data flow lost on every figure. The crossbars join each port to
every bank, so the logic that the fences left free (the bank fronts in E, the
port slices in H) gathered in the middle, and every crossbar wire then ran the
whole distance from a fence to that centre. E overflowed on 1,775 edges
against 19 for A (0.8% of the die over 100%), with 26% more wire and 17% more
power. H doubled the placer's wire length and needed 30,564 buffers in the
placement's repair for a setup miss of 638 ps, so it was stopped there. Fencing only the port registers (B) moved the long wire from
the ports' paths, which have the port budget's slack, into the crossbars,
which have less.

The density decided the spread. At 0.45 the cluster covers most of the band
and reaches the west and east port groups' inner halves, and the overflow of A
fell from 72 to 19 edges. At 0.40 (I) the setup repair after the tree missed
by 26.4 ps, and global routing needed 1,248 more buffers for setup, overflowed
on 98 edges and ended with 4.6 ps less slack than G.

The placement buffers are the largest cause of the growth (run 011). C and F
keep none of them: the placement's own repair then adds about 16,200 buffers,
and the cells after the tree fall by 8,000 to 9,300 with better setup slack
than with them.

Decision
--------

G is taken: density 0.45, no buffers kept from the timing-driven placement,
and the hold repair of run 011. Against run 008 it has 9,700 fewer cells after
the tree, 2.1 ps more slack after global routing, 3,200 fewer hold buffers by
then and 3.7% less cell power, for 1.5% more wire and 8 more overflowing edges
(80, all with free tracks). The density is the measured cell area after the
tree (17,000 um2 in 55,900 um2 of free core, 0.31) with half as much again
for the tree, the hold buffers and the router's repairs.

The cells do not follow the order of the pin groups, and the specification's
section "Placement" says so with these figures. The fence trials' scripts
were not kept.

Not checked
-----------

The trials were judged at global routing only; G alone was routed, in the
runs that follow. Each trial is one placement at the flow's fixed seed, so
differences of a few picoseconds are within the spread that another seed
would give.
