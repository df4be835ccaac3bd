Cell growth and hold buffers
============================

The routed base of run 008 held 117,426 cells (taps included, fill and macros
aside) against 70,918 synthesized, and 8,490 of the 46,508 added cells were
hold buffers. ``make growth`` lists every stage's database, names the flow
step that added or removed each cell by comparing the stages, and follows each
added buffer or inverter back to its original driver and forward to its sinks
to name the kind of net it sits on. The first rule that matches gives the
class, in this order: clock, scan (scan enable, scan input or scan port),
macro pin, port, return bus or crossbar, a select that fans out to more than
32 sinks, other logic. It then times every end that a hold buffer feeds in
both modes at FF and SS on the OpenROAD extraction of the routed DEF. The
report was seen to fail on a missing stage database and on a listing line it
could not parse.

Before
------

On the layout of run 008:

.. code-block:: text

   step                                       port  macro  return/xbar  fanout  scan  clock  other   total
   placement timing-driven repair_design     2,933  7,062        8,944   4,472     0      0  7,830  31,241
   placement repair_design                      73    432        1,754      89   155      0    712   3,215
   CTS repair_design                             0     13            0       1 1,430      0     44   1,488
   CTS repair_timing hold                      746     95            2       0   943      0      4   1,790
   global route repair_timing hold              57     23           18       0 3,131      0      7   3,236
   detailed route repair_routed_timing hold     26     31           24       0 3,380      0      3   3,464

Taps and end caps added 7,304, scan enable buffers 1,036, port buffers 1,210
and the clock tree 1,034.

Two causes gave most of the growth. Timing-driven global placement ran its own
repair while the cells were still moving and kept 31,241 buffers and
inverters (``GPL-1013 Total timing-driven delta area: 2289.89 (+16.59%)``)
at a worst slack of +9.9 ps. Hold repair then kept a margin of 10 ps and padded
ends that already met it. The last round found 5 ends under the margin and
inserted 3,464 buffers on 3,465 ends, none of which had been under 10 ps
before it (least 10.2 ps, median 16.6 ps on placement wires). Scan links took
7,454 of the hold buffers. Their flops were a median 1.4 um apart, so the
chain order was already local; skew between neighbouring leaves and the
margin made the buffers.

Fix
---

- No buffers kept from the timing-driven placement (``GPL_KEEP_OVERFLOW =
  0``), so the placement's own repair buffers only the nets that break a
  limit, and its setup repair the paths that need it (run 010, trial F).
- A hold margin of 5 ps in every repair, which with the constraints' 5 ps
  covers the change order's 10 ps of hold uncertainty.
- Every hold repair pads only the ends under its margin (tools/README.rst
  names the option).

After
-----

On the layout of this fix, the base that run 014 signs off:

.. code-block:: text

   step                                       port  macro  return/xbar  fanout  scan  clock  other   total
   placement repair_design                     629  1,932        2,661   2,864 1,037      0  2,255  11,378
   placement repair_timing setup               484  4,639        3,961     895   282      0  2,510  12,771
   CTS repair_design                             4     49            9       8 1,538      0     65   1,673
   CTS repair_timing hold                      823     87           14       0   141      0      1   1,066
   global route repair_timing hold               6      0           20       0   242      0      1     269
   detailed route repair_routed_timing hold      0      1            0       0     6      0      0       7

The placement's repair added 16,158 buffers, of which its setup repair took
4,780 out again while adding 12,771, and these now stand where slew or setup
asks for them: on the SRAM read pins (6,730 in all), the return buses and
crossbars (6,682) and wide selects (3,903).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - This fix
   * - Cells, taps included
     - 117,426
     - 101,526
   * - Growth over synthesis
     - 46,508
     - 30,608
   * - Cell area (um2)
     - 17,810
     - 16,990
   * - Hold buffers
     - 8,490 (3.75% of cell area)
     - 1,342 (0.67%)
   * - Hold buffers on scan links
     - 7,454
     - 389
   * - Setup WNS at SS, func, flow's extraction (ps)
     - +29.9
     - +32.0
   * - Hold WNS at FF, flow's extraction (ps)
     - +11.9
     - +4.0

The 1,342 hold buffers reach 772 ends. Counted by buffer and end, 867 reach
flop data inputs, most of them fed from the L2 fill and L1 request ports
(``u_l2_if.fill_data``, ``fill_id``, ``queue_addr``), 389 reach scan inputs
and 143 reach SRAM write data, address and mask inputs. Every scan-link
buffer is needed in shift mode at FF, and every other one in functional mode
at FF; the slow corner has 27 ps or more at each of these ends. None sits on a
crossing between ``hclk`` and ``clk_core``.

Open
----

The port-path hold buffers come from the zero minimum input delay of the L2
fill and L1 request ports, which the constraints take from the port budgets.
A parent that gives a real minimum delay would need fewer of them. The scan
enable network still takes 1,044 tree buffers and 1,538 slew repairs after
the tree, and its tree is built before the cells settle.
