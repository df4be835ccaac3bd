Clock trunk trial
=================

The first plan ran ``clk_core`` along a placed trunk east on the boundary
between the bands, with the tree builder balancing the leaves below it. Three
trunks were built on the placed database of run 004 and judged after the tree
and its repair, in the functional mode, against the builder's own tree on the
same placement. None was routed. The trunk scripts were not kept.

Attempts
--------

Each trunk is a chain of BUFx16f SLVT buffers from the clock pin, with a tap
at the west end of the north band and one at the mouth of each bank channel.
The sinks are moved to the tap of their column, the builder balances each tap
net, and pad buffers bring the early taps to the latest one.

t1
   A balanced H trunk to the four channels. The trees behind the 65 clock
   gates were built first, each gate's net on its own.
t2
   As t1, with the gated trees taken from a first whole tree, because the
   gated trees of t1 came out one level deeper with 80 to 114 ps of slew on
   their upper nets.
t3
   As t2, with the trunk as one chain from the pin down the west edge and east
   1.35 um above the data RAMs, which shortens the trunk.

A single call of the tree builder with the taps and the gated nets listed
together balanced each net alone and left 223 ps of spread between the
registers, so it was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder's tree
     - t1
     - t2
     - t3
   * - Register latency at SS (ps)
     - 269 to 300
     - 377 to 407
     - 369 to 394
     - 346 to 378
   * - Register spread at SS (ps)
     - 30.7
     - 29.9
     - 25.3
     - 31.3
   * - Worst clock-pin slew at TT (ps)
     - 38.8
     - 53.0
     - 42.7
     - 42.5
   * - Setup WNS at SS, func (ps)
     - +21.9
     - +1.3
     - +8.6
     - +14.3
   * - Hold WNS at FF (ps)
     - +7.0
     - +9.9
     - +8.5
     - +9.2
   * - Hold buffers after the tree
     - 1,178
     - 3,879
     - 2,652
     - 2,504
   * - Pins over 90 ps
     - 5
     - 34
     - 22
     - 14
   * - Cells
     - 106,652
     - 109,945
     - 108,083
     - 107,965

Diagnosis
---------

The clock pin sits 171 um from the south edge, so a trunk must first drop
82 um to the boundary. With each BUFx16f and 100 um of wire costing about
37 ps, the trunk alone reaches the taps 190 to 214 ps after the pin at SS.
Most of the logic lies 30 to 120 um north of the boundary, so the column trees
climb back to it, and every tap is padded to the slowest column. The best
trunk therefore ends 77 ps later than the builder's tree. The worst setup path
in every run is the ``l1_3_rsp_ready`` input into the port's credit counter,
which pays the 5% derate on the whole latency. The trunk also splits the tree
at its top, so scan paths between different clock gates share less of their
clock path and need about twice the hold buffers.

The trunk met every after-tree target in t3, but it lost to the builder's
tree on latency, setup, hold buffers and slew, and gained no skew. The block
keeps the builder's tree from the pin, and the specification describes it.
