First route to GDS
==================

The six-entry netlist was taken from placement through the clock trees,
global and detailed routing, fill and the GDS merge with ``make final``, and
the result was given to one whole sign-off run. Timing is at SS for setup and
FF for hold, with propagated clocks, 5% OCV, the 10% macro derate and the
specification's uncertainties. The routed figures come from extracted
parasitics read for each corner.

Clock trees
-----------

The tree builder balances both clocks to a skew bound of 30 ps and estimates
clock wires with the resistance of M5. The SRAM clock pins are taken off the
clock net before the tree is built. The first try hung each of them on the
nearest register leaf, and the 25 fF of an SRAM clock pin then slowed those
leaves to 160 ps of slew, which broke the transition limit at 417 flops. Each
SRAM now gets a leaf buffer of its own, fed from the same net as the nearest
register leaf, so its clock arrives with the flops around it.

The first tree of RVT buffers had 437 to 450 ps of latency at SS. With the
5% derate on that latency, the ``l1_3_rsp_ready`` input path stayed 27 ps
short after repair. SLVT clock buffers brought the latency to 269 to 287 ps and the
path to a pass, for about 1,000 cells of the SLVT share. A slew aim of 55 ps
left the clock gates of the return storage at 61.7 ps at the typical corner
once routed, so the aim is now 45 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency at SS
     - Skew of the tree at SS
   * - ``clk_core``
     - 269 to 287 ps
     - 17 ps
   * - ``hclk``
     - 84 to 85 ps
     - 0.6 ps

The worst clock-pin slew at the typical corner over both trees is 38.8 ps
after the tree and 35.6 ps routed and extracted.

The planned trunk along the boundary between the bands is not built yet.

Repair and routing
------------------

Hold is repaired to 10 ps at both corners after the tree, at global route and
once more on extracted wires. The flow's constraints leave ``scan_en`` free,
so the scan paths of the shift mode are repaired with the functional ones,
while paths that start at ``scan_en`` itself are not repaired.
After the tree, the nets of the scan enable tree are released for repair,
because their routed wires gave the upper buffers of that tree up to 410 ps
of slew. Slew is repaired toward 90 ps where that is cheap.

The figures below are read with each mode's own constraints and three
corners in one session, on the layout that sign-off judged. The slew counts
of this report left out the scan enable network, which its mode holds
constant, and the report now counts it too. The flow's own session, with
``scan_en`` free and two corners, read +27.0 ps of setup and +10.2 ps of
hold at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clocks
     - After the tree
     - Routed, extracted
   * - WNS at SS, func
     - +40.5 ps
     - +21.9 ps
     - +36.5 ps
   * - TNS at SS, func
     - 0
     - 0
     - 0
   * - WNS at SS, shift
     - n/a
     - +66.0 ps
     - +127.0 ps
   * - Worst hold at FF, func and shift
     - n/a
     - +7.0 ps
     - +12.8 ps
   * - Hold ends under 10 ps at FF
     - n/a
     - 180
     - 0
   * - Pins over 120 ps, scan enable network left out
     - n/a
     - 0
     - 0
   * - Pins over 90 ps, scan enable network left out
     - n/a
     - 5
     - 2
   * - Cells, fill and taps aside
     - 103,006
     - 105,246
     - 112,099
   * - SLVT share
     - 5.72%
     - 6.62%
     - 6.20%

Global routing left no gcell edge beyond its tracks. It ended with 182
tracks over the adjusted capacity on 175 edges, all of which still had free
tracks, and the tightest gcell at 104% of what detailed routing can fill. The
detailed router closed all signal wiring in five rounds. It leaves 28 markers
on the supply mesh, where VDD and VSS straps of 1.6 um stand 0.8 um apart on
M8 and M9, while the technology LEF asks 1.0 um beside wires over 1 um wide:

.. code-block:: text

   Violations left: 19 Metal Spacing on M9, 9 Metal Spacing on M8.
     1 at ( 8.36 2.15 ) - ( 9.16 206.29 ): pins or wires hemmed in by obstructions or supply wires

The ASAP7 LEF has no antenna rules, and antenna repair found nothing.

The three rounds of hold repair added 7,971 hold buffers (1,188 after the
tree, 3,373 at global route and 3,410 on extracted wires), which is 7.1% of
the cells and about 4% of the cell area. The last round padded every end
near the margin after one end fell to 9.9 ps, so it added far more than the
one miss needed.

Sign-off
--------

One whole run, ``signoff run signoff/tex_l15.toml --out build/signoff/full``,
judged the layout described above and took 53 minutes. It ended with
``SIGNOFF FAIL``. Setup slack was +40.5 ps and hold slack +12.7 ps over both
modes and all corners, and slack, clocks, corners, routing, LVS, placement,
grid, power and the constraint checks passed. Five checks failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``crossings`` ``other/rst_core_n``
     - no crossing matched
     - the entry for the shift mode names a mode that the check does not search
   * - ``electrical`` ``slew/func/SS`` and the other five modes and corners
     - 1,844 pins over 120 ps at SS, worst 326.2 ps at ``scan_en_buffer_l0_206/A``
     - the scan enable network and the ten constant ``l2_req_id`` outputs, whose
       slew the flow never saw
   * - ``drc`` ``rule/M6.W.2``
     - 329 markers, largest vertical width of M6 over 640 nm
     - via stacks of the grid from M5 to M8
   * - ``drc`` ``rule/V7.M7.EN.1``
     - 78 markers
     - the same via stacks
   * - ``ir`` ``drop/VDD`` and ``drop/VSS``
     - 5.93% and 5.87% against 3%, 41.5 mV at tag RAM 0 of bank 0
     - the south edge of bank 0, farthest from the mesh
   * - ``record``
     - no row in ``runs/signoff.csv``
     - the run was not recorded

.. code-block:: text

   fail slew/func/SS: 1844 pins over; worst scan_en_buffer_l0_206/A 0.3262 ns (at most 0.12)
   fail drop/VDD: 5.9329 % (at most 3), 41.5 mV at g_bank[0].u_bank.g_tag[0].u_ram.u_macro (42.304, 16.08)
   SIGNOFF FAIL tex_l15 (not signed off): 24 passed; failed: crossings, ir, drc, electrical, record

The slew misses came from the flow itself. The constraints were read at the
start of each stage with ``scan_en`` under case analysis, and a second reading
only adds to the first, so the scan enable network stayed constant for the
timer and repair saw none of its slew. Once its nets were released, repair
even shrank one of its BUFx8 cells to a BUFx2. The clock tree hook now removes
that case analysis, keeps repair off paths from ``scan_en`` (both sign-off
modes hold it constant) and repairs only its slew and load. It also gives each
of the ten constant ``l2_req_id`` outputs its own buffer, since one BUFx12f
drove all ten at 150 ps. The rebuilt layout has no pin over 120 ps in
OpenROAD with the sign-off libraries, and ``signoff run --only electrical``
passed all 13 items on it. It now stands in ``build/flow``, and the judged
layout is kept in ``build/flow/route-judged``.

.. list-table::
   :header-rows: 1

   * - Figure, routed and extracted
     - Judged layout
     - After the fix
   * - WNS at SS, func and shift
     - +36.5 ps, +127.0 ps
     - +36.1 ps, +122.5 ps
   * - Worst hold at FF
     - +12.8 ps
     - +12.4 ps
   * - Sign-off's electrical check
     - 1,844 pins over 120 ps at SS
     - 13 of 13 items pass
   * - Cells, fill and taps aside
     - 112,099
     - 113,548
   * - Hold buffers
     - 7,971
     - 8,064
   * - SLVT share
     - 6.20%
     - 6.77%

Open
----

The grid's spacing on M8 and M9, its via stacks and its IR drop belong to the
floorplan scripts and are not changed by this run. The placed clock trunk of
the plan is not built. The last round of hold repair adds about 3,400 buffers
for a single miss and should keep to the ends that fail. The layout has about
113,500 cells, above the ceiling of 100,000 in the limits. The crossing entry
for the shift mode, which named a mode that the check never searches, was
taken out afterwards, and ``--only crossings`` then passed 7 of 7 on the
routed layout. The record row is open. The fixed layout was checked for electrical limits only and
was not given a second whole sign-off run.
