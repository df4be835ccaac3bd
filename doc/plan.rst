=====================
tex_l15 specification
=====================

tex_l15 is the texture L1.5 cache of one shader array. It sits between the
private L1 texture caches of the array's compute units and the L2, and it keeps
their reads correct while render-target transitions and shader writes make
address ranges stale. It is built in ASAP7 for 1.06 GHz as one flat level with
20 SRAM macros, planned at about 50,000 cells. The section "Cell count and
MISS_ENTRIES" gives the synthesized count.

Four L1 ports send 32-byte sector reads through a request crossbar to four
address-interleaved banks. A bank looks up its tags and its copy of a blocked
Bloom filter, reads the sector from its data RAMs and sends it back through a
return crossbar. A miss waits in the bank's miss table, which reads the L2 over
one shared port and keeps the fill until every requester has it. The
invalidation port posts ranges of 4 KB granules, and the post engine hashes
each granule into all four filter copies. A hit on a line whose granule tests
positive, and whose data is older than the post, is treated as a miss and the
line is dropped. Registers and counters are reached over AHB-Lite on their own
clock.

What you see at the ports and registers, and every rule that verification
needs, is given in *tex_l15 interface*. This document derives the sizes,
margins, floorplan and clocking behind it.


Data flow
=========

A request passes through four places on the die. Its port slice, under the
port's pins on the north edge, holds a two-entry input FIFO, the port's return
storage and its output register. The bank front and miss table sit in the north
band above their bank. The tag, filter and data RAMs sit in the south band,
with the bank pipeline in a channel between the two data RAMs. The return
crossbar carries each sector back north and across to its port slice.

Each bank holds 16 KB in 64 sets of four ways of 64-byte lines. Its memories
are listed below. Every macro sits behind a wrapper, and every wrapper holds
its enables low while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 22 28 12 38

   * - Memory of a bank
     - Macro
     - Size (um)
     - Contents
   * - data RAM 0 and 1
     - fakeram7_256x256, 1RW
     - 33.25 x 84
     - RAM s holds sector s of every line, one word a way and set
   * - tag RAM 0 and 1
     - fakeregfile_64x64, 1R1W, bit mask
     - 8.36 x 28
     - two ways a word, each with tag, sector valids and fill epoch
   * - filter RAM
     - fakeram7_64x28, 1RW
     - 14.63 x 6
     - one filter block a word, with block epoch and 21 filter bits

The word layouts and the hash are given in *tex_l15 interface*, sections "Tag
and filter words" and "Hash".

A fill writes its tag word and its data word at the same edge. The tag RAM's
read of a word written at the same edge is undefined for the whole 64-bit word,
and a written word can be read only from the next read on. Every tag write is
therefore forwarded, as the whole word, to each lookup behind it that read the
set before the write became readable. The macro model returns unknowns for the
whole word on such a collision, so a missing forward shows up in simulation.


Hit pipeline
============

Cycle n ends at clock edge En, and the request handshake completes at E0.

=====  ============  ==========================================================
Cycle  Place         Work
=====  ============  ==========================================================
1      port slice    input FIFO head, bank decode, round-robin grant for each
                     bank, credit and miss-entry check
2      bank front    bank request register, active-post range check, filter
                     block hash
3      bank channel  set and block index travel south to the tag and filter RAM
                     address pins
4      bank channel  tag compare, filter test and way select. The way drives
                     the data RAM address, and hit or miss is registered.
5      bank channel  data RAM read into the bank return register beside the
                     read pins
6      north band    return bus north and across the return crossbar into the
                     port's capture register
7      port slice    write into a return storage slot
8      port slice    output register, which a hit written at E7 always takes,
                     so ``l1_N_rsp_valid`` rises after E8
=====  ============  ==========================================================

With ``rsp_ready`` high the response handshake completes at E9. The hit latency
is therefore 9 cycles, which is the specification's limit, for a request
granted in the cycle after its handshake. Waits for a bank conflict, or for a
slot taken by a fill, a walk or a sweep, delay the grant and are counted
separately (see *tex_l15 interface*, section "Hit latency and throughput").

Cycle 4
-------

Cycle 4 cannot be split. Every one of the nine cycles already carries work, so
another stage would make the hit latency 10. The tag RAM read is registered, so
its data appears only after E3, and the data RAM samples its address at E4.
Reading all four ways and selecting afterwards would take the way off the
address path, but each data RAM gives one 256-bit word a cycle and this would
take four times the RAM. Only tag match and sector valid therefore steer the
data RAM address. The filter test and the epoch compare decide only whether the
registered result is a hit, which keeps them off that path.

The table gives the budget at the slow corner, with the macros' typical-only
timing derated by 10%. It is an estimate.

=================================  =====
Part of cycle 4                    ps
=================================  =====
clock period                       943.4
tag RAM clock to output            240
tag compare and way select         230
wire to the data RAM address pins  20
data RAM address setup             55
setup uncertainty                  28
slack left                         370
=================================  =====

The wire term stays small because the tag and filter RAMs are placed beside the
data RAM address pins, so that cycle 4 stays within the 34 um channel. In
release 1.1 the worst path of the routed block lies in cycle 4 itself, from a
tag RAM's read data through the compare and the drop test to the same RAM's
write mask, with +60.7 ps at SS (runs/020-release-1.1.rst).

Cycle 6
-------

Cycle 6 is the longest wire path of the block. A 272-bit return word travels up
to 120 um north from the bank return register and up to about 330 um across the
north band, through a 4:1 select in the return crossbar. The return buses run
north over the data RAMs on M5 and M7, where the macros block nothing.


Return storage and credits
==========================

A request is granted only with a credit for its port's return storage, so that
a response never waits for a place to land. The credit loop sets the count. A
hit granted in cycle 1 gives its credit back at its response handshake at E9,
and the grant that can use it is decided in cycle 10. One credit therefore
serves one grant every nine cycles, and a port needs nine credits to be granted
in every cycle. With eight it would be granted eight times in nine cycles, and
four ports would return 3.56 sectors a cycle instead of four.

Each port slice has nine sectors of storage, its output register included, so
that nine credited hits in flight still land when ``rsp_ready`` stays low. At
272 bits a sector this is about 2,450 flops a port and 9,800 for the block.

A lookup that misses gives its credit back at E4 and is promised one of its
port's six replay slots instead, so up to six waiting misses of a port hold no
return storage through an L2 round trip. A miss that finds all six promised
keeps its credit, which the port's next delivery uses first. Six slots, one for each entry of a bank, let a
port whose misses fill every entry of one bank keep all nine credits for hits.
A delivery from a miss table takes a credit like a hit before it enters the
output stage, and goes out in a slot that its port leaves empty by skipping a
grant. Hits therefore keep the output register and their 9 cycles, and
deliveries wait a bounded time.

A bank's delivery register and its miss entries are shared by the ports, so
neither may wait on a port that holds ``rsp_ready`` low and runs out of
credits. Each port slice tells the banks, from a register, when it has no
free, reserved or kept credit (it is blocked). Every miss holds a promised
replay slot or a kept credit until its sector is delivered or sent back, so
each target that a blocked port has in the banks holds a promised slot. A bank
offers a blocked port its targets as replays and no delivery. The delivery
register then carries the sector address in place of the data, the port writes
address and ID into the slot, and the entry drops the target. An offer of the
wrong kind, left standing when the port's state changes, goes back to its entry
and is offered again. An entry hands out its lowest pending target, which any
port can take as one kind or the other, so no target waits behind another's
port, and a blocked port keeps no entry busy. The port looks its replays up
again, ahead of its input FIFO, once it has a credit. The replay slots cost 48
bits each, 1,152 flops for the block. A replay's lookup
is not counted in ``HITS``, ``MISSES`` or ``STALE_DROPS``, so that each request
is counted once. While a bank has a delivery for a port, the port's grants
leave one credit free for it, so a port that takes its responses seldom looks
blocked to the bank. The rule is given in *tex_l15 interface*, section "L1
ports".


Miss entries
============

Each bank has ``MISS_ENTRIES`` entries, planned at 8 and accepted from 6 to 12.
An entry holds the sector address, a fill epoch, a poison bit, up to four
targets (port and ID) and a 256-bit data buffer, which is about 370 flops. The
block keeps up to ``4 x MISS_ENTRIES`` L2 reads in flight.

A bank grants a lookup only while its free entries exceed the lookups in its
cycles 2 to 5, so every lookup that misses is sure of an entry. Allocation
writes never wait on this reservation. Without it a full table would leave
misses in flight with nowhere to wait, and stalling the pipeline instead would
block the allocation writes that free entries. A miss searches the table in the
cycle that allocates, so back-to-back misses to one sector merge, but a miss
never joins a poisoned entry.

``l2_fill_ready`` is high outside reset and initialization, because every entry
owns its buffer. An entry frees after its allocation write, once every target
has been delivered or sent back to its port as a replay, so a port that holds
``rsp_ready`` low keeps no entry busy (section "Return storage and credits"). The L2 ID carries the entry in four bits, so it keeps its format for any
value of ``MISS_ENTRIES`` you choose in the accepted range.

Cell count and MISS_ENTRIES
---------------------------

The table gives the planned budget at eight entries a bank, which is an
estimate.

=========================================  ======  ======
Unit                                       Flops   Cells
=========================================  ======  ======
miss tables, 4 x 8 entries                 11,800  20,000
return storage, 4 x 9 sectors              9,800   15,000
bank pipelines                             2,000   6,000
crossbars and input FIFOs                  500     3,000
post engine and hash                       500     2,000
registers, counters, AHB slave and bridge  1,000   3,000
total                                      25,600  49,000
=========================================  ======  ======

The budget took one entry at about 625 cells, so each step of ``MISS_ENTRIES``
would move the block by about 2,500 cells. ``MISS_ENTRIES`` is set to the value
from 6 to 12 that brings the block nearest 50,000 cells. The first synthesis
(runs/001-first-synthesis.rst) measured the range.

================  ======  =========  ======================
``MISS_ENTRIES``  Cells   Registers  Area with macros (um2)
================  ======  =========  ======================
6                 70,767  23,726     36,086
8                 81,272  26,749     37,782
10                90,945  29,794     39,412
12                99,585  32,818     40,952
================  ======  =========  ======================

Each step of ``MISS_ENTRIES``, one entry in each bank, costs about 4,800 cells,
nearly twice the budget's figure, and the block apart from the miss tables
takes about 42,500 cells against the budget's 29,000. About 14,300 of the cells
at eight entries are inverters, largely behind the kit's flops, which have only
an inverted output. Every value in the accepted range is above 50,000 cells,
and 6 is the nearest, so the package sets ``MISS_ENTRIES`` to 6. At that size
the committed RTL synthesizes to 71,039 cells and 23,726 registers, and the
placed block holds 103,607 cells (runs/003-placement-six-entries.rst). The
outline below follows the cell area at six entries.


Invalidation
============

Posts fan out to four filter copies, one in each bank, so that every bank tests
its own lookups in cycle 4 without reaching across the die. Each bank keeps a
7-bit epoch, which every accepted post advances. The post's range is held as
the active post range while the post engine walks its granules into the
filters, so lookups stay correct before the walk has reached their granule.

A granule costs every bank a read and a write of its single-port filter RAM,
which is two slots. A walk that took every slot would stop lookups for the
whole post, so it takes idle slots and at most one lookup slot in four. At that
rate a granule takes at most 8 cycles while lookups keep at least three
quarters of a bank's rate.

The filter only fills. A bank counts the bits it newly sets and sweeps past a
threshold, which clears its filter and resets its epoch to 0. The reset value
of the threshold, 672, is half of a bank's 1,344 filter bits. A sweep must not
overlap a walk, because the walk would go on writing block epochs above the
reset bank epoch and fresh lines would then test stale. For the same reason no
post is accepted from the end of a walk until every sweep it caused has
finished, and a bank whose epoch reaches 127 sweeps before the next post.

The rules for posts, walks, the stale test, sweeps and seeds are given in
*tex_l15 interface*, section "Invalidation".


Registers and the AHB-Lite clock
================================

The AHB-Lite slave runs on ``hclk`` and holds only its own state. ``hresetn``
is its synchronous reset, timed as an ``hclk`` input, because AHB-Lite releases
it on an ``hclk`` edge and a master can start a transfer in the first cycle
after. A synchronizer on it would lose that transfer. The registers and
counters sit in the ``clk_core`` domain and are reached through a four-phase
request and acknowledge bridge with a two-flop synchronizer on each side. Only
the request, acknowledge and state registers of the bridge are reset. Its
payload registers load only when a transfer or response starts, so a reset of
one side never changes a payload that the other side is sampling.


Clocks, resets and modes
========================

========  ========  =========================  ================================
Clock     Period    Uncertainty (setup, hold)  Domain
========  ========  =========================  ================================
clk_core  943.4 ps  28 ps, 5 ps                everything but the AHB slave
hclk      2.0 ns    60 ps, 5 ps                AHB slave and its half of the
                                               bridge, asynchronous to clk_core
========  ========  =========================  ================================

Sign-off has two modes.

=====  ======================================================================
Mode   Setting
=====  ======================================================================
func   both clocks at their functional periods, ``scan_en`` low
shift  both clock ports at 10 ns, ``scan_en`` high, every RAM enable held low
       by its wrapper and every clock gate enabled through its test enable
=====  ======================================================================

ASAP7's scan flops have no asynchronous reset, so every register resets
synchronously. ``rst_core_n`` passes through a three-flop synchronizer. The
port handshake registers are reset from its second stage and the rest of the
core from its third, so every port closes one cycle before the logic behind it
is cleared. After the core reset each bank writes its tag and filter RAMs to
zero over 64 cycles before the ports open. What each reset does alone, and its
minimum length, are given in *tex_l15 interface*, section "Resets".

Timing exceptions
-----------------

Each mode reads seven exceptions, so sign-off counts 14. Four of them bound the
crossings between ``clk_core`` and ``hclk`` to one ``clk_core`` period
(943.4 ps) without clock latency, in each direction, and take hold off those
paths. The bound is shorter than the two-flop synchronizers' latency, so a
bridge payload is stable before the side that reads it sees the request or
acknowledge that qualifies it. Two give the path from ``rst_core_n`` to its
synchronizer the same bound and no hold check. The last holds ``scan_en`` at
the mode's value. There are no multicycle paths, no clock groups and no false
paths beyond the hold exceptions, and ``hresetn`` is timed as an ``hclk``
input like the AHB-Lite ports.

The table gives the endpoints that each exception covers at the slow corner.
A ``set_max_delay`` and the ``set_false_path -hold`` beside it cover the same
endpoints, so the 1,472 endpoints that sign-off adds up are 368 pins, each
counted twice in each mode. No exception covers a path that starts and ends on
one clock. The change order's constraints add no exception.

The bound keeps the bridge payload's delay short, but a payload that moved
while it was taken would still be wrong, so two assertions back the bound. One
in the core half of the bridge fails if the bridge word, write flag or write
data change between the edge that raises the synchronized request and the
rise of the acknowledge. One in the AHB slave fails if the response data
change between the edge that raises the synchronized acknowledge and the load
of ``ahb_hrdata``. Every bench run with AHB-Lite traffic evaluates both at each
transfer, and ``make bridge-payload-selftest`` shows each failing on a copy of
the RTL whose payload moves while it is taken.

=====  ==========================  =========  ================  ==================================  ======================
Mode   Exception                   Endpoints  Clocks            Covers                              Backing
=====  ==========================  =========  ================  ==================================  ======================
func   ``set_case_analysis 0`` on  none       none              scan enable of the 23,726 scan      mode setting, cuts no
       ``scan_en``                                              flops and test enable of the 81     path
                                                                clock gates, held low
func   ``set_max_delay 943.4``     1          ``rst_core_n``    ``rst_core_n`` into the first       asynchronous input
       from ``rst_core_n``                    (none) to         stage of its synchronizer
                                              ``clk_core``
func   ``set_false_path -hold``    1          ``rst_core_n``    the same path                       asynchronous input
       from ``rst_core_n``                    (none) to
                                              ``clk_core``
func   ``set_max_delay 943.4``     333        ``hclk`` to       request into its synchronizer (1),  between asynchronous
       from ``hclk`` to                       ``clk_core``      bridge word, write flag and write   clocks
       ``clk_core``                                             data into the seeds (64),
                                                                threshold (11), sweep command (1),
                                                                counters (224) and response
                                                                register (32)
func   ``set_false_path -hold``    333        ``hclk`` to       the same paths                      between asynchronous
       from ``hclk`` to                       ``clk_core``                                          clocks
       ``clk_core``
func   ``set_max_delay 943.4``     34         ``clk_core`` to   acknowledge and core-up flag into   between asynchronous
       from ``clk_core`` to                   ``hclk``          their synchronizer (2), response    clocks
       ``hclk``                                                 register into ``ahb_hrdata`` (32)
func   ``set_false_path -hold``    34         ``clk_core`` to   the same paths                      between asynchronous
       from ``clk_core`` to                   ``hclk``                                              clocks
       ``hclk``
shift  ``set_case_analysis 1`` on  none       none              the same pins held high, and the    mode setting, cuts no
       ``scan_en``                                              40 enables of the RAMs held low     path
shift  ``set_max_delay 943.4``     1          ``rst_core_n``    ``rst_core_n`` into the first       asynchronous input
       from ``rst_core_n``                    (none) to         stage of its synchronizer
                                              ``clk_core``
shift  ``set_false_path -hold``    1          ``rst_core_n``    the same path                       asynchronous input
       from ``rst_core_n``                    (none) to
                                              ``clk_core``
shift  ``set_max_delay 943.4``     333        ``hclk`` to       request into its synchronizer (1),  between asynchronous
       from ``hclk`` to                       ``clk_core``      bridge word, write flag and write   clocks
       ``clk_core``                                             data into the seeds (64),
                                                                threshold (11), sweep command (1),
                                                                counters (224) and response
                                                                register (32)
shift  ``set_false_path -hold``    333        ``hclk`` to       the same paths                      between asynchronous
       from ``hclk`` to                       ``clk_core``                                          clocks
       ``clk_core``
shift  ``set_max_delay 943.4``     34         ``clk_core`` to   acknowledge and core-up flag into   between asynchronous
       from ``clk_core`` to                   ``hclk``          their synchronizer (2), response    clocks
       ``hclk``                                                 register into ``ahb_hrdata`` (32)
shift  ``set_false_path -hold``    34         ``clk_core`` to   the same paths                      between asynchronous
       from ``clk_core`` to                   ``hclk``                                              clocks
       ``hclk``
=====  ==========================  =========  ================  ==================================  ======================

Every endpoint of the crossings is either the first stage of a two-flop
synchronizer or a payload register that a synchronized request or acknowledge
qualifies, as the crossing entries of the sign-off configuration list them.
The case analysis cuts no path. The scan inputs of the flops stay timed against
their clock in the functional mode, because the cells' checks on them do not
depend on the scan enable.

Clock gates
-----------

Clock gates are the kit's ICG cells behind a wrapper, with the test enable on
``scan_en``. They gate the large banks of registers that load on an enable,
and from release 1.1 the clocks of the data RAMs and the tag RAMs' write
ports.

=====================================  =====  ===========
Gated registers or clock               Gates  Cell
=====================================  =====  ===========
miss entry data buffers                24     ICGx1
return storage slots of the ports      28     ICGx1
port capture and output registers      8      ICGx1
bank return registers                  4      ICGx1
L2 fill register                       1      ICGx1
data RAM clocks                        8      ICGx8DC
tag RAM write clocks                   8      ICGx8DC
total                                  81
=====================================  =====  ===========

Each macro clock gate is an ICGx8DC behind its own wrapper, inside the RAM
wrapper, and it is the macro pin's only driver. A data RAM's gate opens on the
RAM's chip enable, which comes from the compare stage's registers (slot valid,
kind and sector), so it stays off the tag-to-data path. A tag RAM's write gate
opens on the write enable, which is a superset of the writes that does not
wait for the tag compare. It is high during initialization, for a sweep's test
write, for a fill, and for a lookup that a post can drop: one whose granule is
in the active range or whose filter test is positive. Every tag write stays at
the end of the compare cycle, as before. A write moved one cycle later would
meet the next slot's write on the one write port, and a read of the same set
that the forward path does not cover. At the workload no post is active and no
filter bit is set, so the write gates stay closed. An assertion in the bank
checks in every lookup that a closed write gate hides no drop (the write mask
is zero), and the bench's runs with posts and drops exercise it. The tag read
clocks and the filter clocks run in every lookup and are not gated.

In scan shift the gates stay open through their test enable, as every clock
gate does, and the RAM wrappers hold every enable low.


Floorplan
=========

Outline
-------

The core is a 2:1 rectangle sized to 46% utilization, counting standard cells
and macros over the core area as the placer does. It was first sized from the
budget, with a scan flop at 0.365 um2 and any other cell at 0.08 um2.

==========================  ======
Area in the budget          um2
==========================  ======
25,600 flops x 0.365        9,344
23,400 other cells x 0.08   1,872
8 data RAMs x 33.25 x 84    22,344
8 tag RAMs x 8.36 x 28      1,873
4 filter RAMs x 14.63 x 6   351
total                       35,784
core at 46%, 35,784 / 0.46  77,791
==========================  ======

A 2:1 core of area A is sqrt(A/2) high, which gave 197.2 by 394.4 um, rounded
to 395 by 198 um.

The RTL of release 1.0 was frozen at commit ``e544dbb``. Its netlist, with
six entries a bank and 70,938 cells, gives 13,682.1 um2 of cells with every
flop counted at its scan flop's size. With the macros' 24,567.8 um2 the core
takes ``(13,682.1 + 24,567.8) / 0.46 = 83,151.9`` um2, which is 407.808 by
204.120 um (83,241.8 um2) once snapped to the 0.054 um sites and 0.27 um rows.
Margins of 2.16 um on the north and south edges and 4.536 um on the west and
east edges give a die of 416.880 by 208.440 um (86,894.5 um2), which is
exactly 2:1, since the outline that the parent sees is the die. Utilization
is 45.95% at the floorplan and 49.1% after placement, which adds repair
buffers and the scan enable tree. The outline is frozen with the RTL, and four
goals of the sign-off configuration hold the core and die to it. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test.

Release 1.1 changes the RTL for the macro clock gates, with the power
breakdown of section "Power at the workload" as its reason, and adds the
bridge and tag write assertions. Its RTL is frozen at commit ``f04809e``. Its
netlist of 71,146 cells gives 13,717.4 um2 of cells, which would size the core
4 sites wider. The die area goal holds the outline, so the floorplan keeps
the frozen outline as long as the netlist's utilization in it stays within two
points of the 46% target. Release 1.1 has the outline of release 1.0, at
45.99% utilization at the floorplan. The delivery isolation changes of release
1.2 (section "Return storage and credits") grow the netlist to 76,268 cells,
most of the growth in the replay slots, and take the utilization at the
floorplan to 46.96% of the same outline, and to 47.44% with the taps and spare
cells that ``make check-utilization`` counts (runs/026).

Placement
---------

The four banks are columns from west to east, each a quarter of the core width
(102.0 um). In each column data RAM 0 stands at the west side in R180 and data
RAM 1 at the east side in MX, each 0.54 um from the column edge. Both turn
their pins toward a channel of about 34 um between them, with the read pins at
the top and the address pins at the bottom. The south band is the 84 um of the
data RAMs.

Tag RAM 0 (MY) and tag RAM 1 (R0) sit at the south end of the channel with
their pins toward its middle, 2.16 um from the data RAMs' pin walls, which
leaves a routing gap beside those pins. The filter RAM (MY) sits above tag RAM
0, 5.16 um from it, so that the pocket between the tag RAMs opens to the north.
A closed pocket left power rails without a strap. Every macro sits on the row
grid with its first pin on an M4 track and has a keep-out of 1.08 um. This
keeps cycle 4 within the channel's width. The bank pipeline of cycles 3 to 5 is
placed in the channel, and the bank return register sits at its top beside the
read pins.

The north band is the remaining 125 um. The logic of the port slices, the bank
fronts, the miss tables, the crossbars, the L2 interface and the post engine is
placed there as one cluster around the crossbars, not slice by slice under the
pin groups. Because each port reaches every bank, the crossbars pull both ends
of every path to the middle of the band. Fences that put each port slice under
its pins, or each bank front over its column, left the other side of the
crossbars in the middle and made every crossbar wire span the distance to a
fence. The table gives the trials at global routing
(runs/010-placement-trials.rst).

==============================  ==========  =========  ============  ==========
Placement                       Overflow    Wire (um)  Slack (ps)    Power (mW)
==============================  ==========  =========  ============  ==========
cluster at density 0.62         72          1,533,760  +21.6         107.2
port registers fenced at pins   69          1,583,888  +15.0         108.6
port slices fenced under pins   1,775       1,956,579  +0.5          124.6
bank fronts fenced over banks   stopped     n/a        -638, placed  n/a
cluster at density 0.45, built  80          1,556,577  +23.7         103.2
==============================  ==========  =========  ============  ==========

Overflow counts the global router's edges over the adjusted capacity, slack is
the worst setup slack at SS after the router's repair, and power is the
standard cells' at SS with the flow's default activity. The built placement
uses a density of 0.45. The cells after the tree take 0.31 of the core that
the macros leave (17,000 of 55,900 um2), and the density gives them half as
much room again for the tree, the hold buffers and the router's repairs. At
0.45 the cluster spans most of the band's width. The registers of L1 port 0
have their median at x = 156 um, 75 um east of that port's pin group, and
those of L1 port 3 at 325 um, 10 um west of its group, so port 0's pins reach
their registers over 75 to 155 um of wire. The port paths still meet their
380 ps budget at SS. The AHB slave, the bridge, the registers and the reset
synchronizers sit at the band's west end, because the south band leaves no
room for a west strip.

The layout scripts find each macro by its master name and by the bank, data RAM
and tag RAM numbers in its instance path. If you restructure the RTL, keep
those numbers in the wrapper instance names.

Pins
----

Every data input and output is registered at the port. The north edge carries
1,663 pins and the west edge 123.

======================  ====  =====  =================
Group                   Pins  Edge   Order
======================  ====  =====  =================
L1 port 0               324   north  1, from the west
L1 port 1               324   north  2
L2                      324   north  3
invalidation            43    north  4
L1 port 2               324   north  5
L1 port 3               324   north  6
AHB-Lite, inputs first  86    west   1, from the south
clocks and resets       4     west   2
scan                    33    west   3
======================  ====  =====  =================

The north order is the shader array spine's port order and is kept in one
committed file. On the west edge the clocks and resets run ``hclk``,
``clk_core``, ``hresetn``, ``rst_core_n`` from the south, and the scan pins
``scan_en``, ``scan_in[0..15]``, ``scan_out[0..15]``. North pins are spread
evenly on M5, where 1,663 pins over 407.9 um take about one track in five. Each
L1 group then spans about 81 um, so the L2 and invalidation pins fall over the
centre of the band, where the L2 interface and the post engine sit. West pins
are placed on M4 above the south band (more than 88 um from the south edge),
because bank 0's data RAM blocks M4 below that.


Power at the workload
=====================

The first estimate of the block's power at the workload was 103 to 123 mW,
the specification's 63.2 mW for the 20 macros and 40 to 60 mW of logic. It
left out the power of the macros' own Liberty models. Each clock pin of these
models charges 1.345 pJ on every edge, rising and falling, whether or not the
macro is enabled in that cycle, which is 2.85 mW a pin at 1.06 GHz. The 20
macros have 28 clock pins (one on each data and filter RAM, a read and a write
clock on each tag RAM), so in release 1.0 the clock pins alone draw 79.8 mW,
and the block draws 195.0 mW at the workload at the typical corner
(runs/018-power-release-1.0.rst).

===========================================================  ===========  ===========
Class at the workload, typical corner                        Release 1.0  Release 1.1
                                                             (mW)         estimate (mW)
===========================================================  ===========  ===========
8 data RAM clock pins                                        22.8         9.1
8 tag RAM read clock pins                                    22.8         22.8
8 tag RAM write clock pins                                   22.8         0.6
4 filter RAM clock pins                                      11.4         11.4
other macro Liberty power (enables, outputs, leakage)        3.0          3.0
specification's macro figures                                63.2         63.2
macros                                                       146.0        110.1
registers                                                    18.2         18.2
repair buffers                                               16.2         16.2
clock tree buffers and gates                                 8.1          8.6
combinational logic                                          5.1          5.1
port, hold and scan enable buffers                           1.4          1.4
standard cells                                               49.0         49.5
total                                                        195.0        159.6
===========================================================  ===========  ===========

The specification's macro figures are fixed, so only the macro clock pins and
the standard cells can be brought down, and the clock pins are the larger and
cheaper part. Release 1.1 gates two of them, each for a reason that the
breakdown shows.

- Each data RAM's chip enable is high in 39% to 41% of the cycles at the
  workload, since a lookup reads one sector from one of the two data RAMs. A
  data RAM clock that runs only then saves about 13.7 mW.
- The real tag writes are rare (initialization and fills, 1.8% to 3.4% of the
  cycles), but the bank drives the write enable in every lookup, with a zero
  mask, so the write enable is high 81% of the time. A gate on that enable
  would save only 4.2 mW. The write gate therefore opens on the superset
  given in section "Clock gates", which at the workload is initialization and
  fills, and saves about 22 mW.
- The tag read and filter clocks are needed in every lookup, and gating them
  would save at most 4.6 and 2.1 mW, so they run free.

The 16 gates and their branch buffers add about 0.5 mW. The estimate gives
about 160 mW against the goal of 170 mW. The routed base of release 1.1 reads
158.9 mW at the workload, 44.1 mW of it in the macro clock pins
(runs/019-macro-clock-gates.rst). The standard cells are left as they are,
since the repair buffers and registers that dominate them follow from timing
and function.

Power grid and IR drop
======================

Signals route on M1 to M7, and M8 and M9 carry only power. The grid climbs one
layer at a time, and every via joins two adjacent layers. A stack from M5
straight to M8 would leave pads on M6 and M7 wider than the kit's 640 nm limit
for those layers.

=====  ==========  ==========  ==========  ========================================
Layer  Direction   Width (um)  Pitch (um)  Role
=====  ==========  ==========  ==========  ========================================
M1     rails       0.018       0.54        standard-cell rails
M2     rails       0.018       0.54        standard-cell rails
M5     vertical    0.12        5.4         ties the rails up, at 2.7 over data RAMs
                                           and 1.08 over tag and filter RAMs, where
                                           it meets their M4 supply bars
M6     horizontal  0.288       10.8        2.7 over tag and filter RAMs
M7     vertical    0.544       21.6        5.4 over tag and filter RAMs, and one
                                           more pair in each bank column
M8     horizontal  1.6         5.4         mesh
M9     vertical    1.6         5.4         mesh and the block's supply pins
=====  ==========  ==========  ==========  ========================================

Each pitch is that of one VDD and VSS pair. M6 and M7 also carry the return
buses, so their straps take about 5% of each layer outside the tag and filter
RAMs, while the mesh covers 59% of M8 and of M9. Widths on M6 and M7 are odd multiples of the layer's minimum
width, and the mesh keeps the 1.0 um spacing that the kit asks between wires
over 1 um wide.

The macros dominate the load. In release 1.0, with every macro clock running,
a tag RAM drew 7.3 mW at the workload (5.8 mW from its Liberty model and the
specification's 1.5 mW) in a footprint of 8.36 by 28 um, and a data RAM 9 mW
in 33.25 by 84 um. With the gated clocks of release 1.1 they draw about 4.6
and 7.3 mW, and the grid is unchanged. Fed through one or two M5
straps, as in the first grid, the tag RAMs dropped about 27 mV below the cells
around them, so each tag and filter RAM has dense M5, M6 and M7 straps of its
own that reach the mesh within a few microns.

Between tag RAM 0 and the filter RAM of each bank lies a pocket of about 15
by 6.5 um, open to the east, whose M6 strap ends short of both macros. The
21.6 um pitch of M7 crosses the pockets of banks 1 and 2 but misses those of
banks 0 and 3, where the M6 strap reached the mesh only through the rails from
the pocket's open end. In release 1.2 a clock branch buffer (BUFx12f) was
legalized into bank 3's pocket, and VSS dropped 4.09% (28.7 mV) there. A
second M7 pair in each bank column, 41.58 um from the column's west edge,
crosses every pocket.

The parent's bumps are assumed to form a square array with 43.2 um between
bumps of one rail, starting 10.8 um from the die's lower left corner, with the
VSS array moved by 21.6 um in both directions so that the rails alternate like
a chessboard. Each bump has a 16 um pad, which joins every M9 stripe of its
rail under it, and the IR run is fed at those stripes at the bump's centre.
signoff/tex_l15.bumps.toml lists the points. It is generated from the routed
DEF by scripts/bump_sources.py, and ``make bumps`` fails when the committed
points no longer match the grid. The drop is measured from these points, so
it is the block's own part. The drops of the levels add, so the parent's grid
must bring the supply to these points within what the block leaves of the 3%.
A sparser bump array needs a parent grid that does so.

=======================================================  ==========
Load at the workload, typical corner, release 1.1        mW
=======================================================  ==========
8 data RAMs, Liberty model and 6 mW each                 58.5
8 tag RAMs, Liberty model and 1.5 mW each                36.6
4 filter RAMs, Liberty model and 0.8 mW each             15.1
standard cells                                           48.7
total                                                    158.9
=======================================================  ==========

The routed block of release 1.1 drops 1.47% (10.3 mV) on VDD and 1.95%
(13.7 mV) on VSS from these points (runs/020-release-1.1.rst), which leaves
1.05% of the VSS budget to the parent's grid. Release 1.0, at 195.0 mW,
dropped 1.56% and 2.24%. The worst VSS node lies at the south end of
bank 0's channel, beside its tag RAMs, where the macros' keep-outs cut the
block's straps.

Sign-off adds the specification's figure for each macro to the power that the
macro's Liberty model gives at the workload. The models are abstract, so the
macro loads are estimates. The figures are those of the first whole sign-off
run (runs/004-first-route.rst). Power and drop are judged at the typical
corner, where at 0.7 V each rail carries about 276 mA and the budget of 3% is
21 mV a rail.

Clock tree
==========

``clk_core`` enters at the west edge, about 171 um from the south edge, and
the tree builder balances one tree from the pin to every register and clock
gate, with a skew bound of 30 ps, a slew aim of 45 ps at the slow corner and
sink clusters of at most 40 um, which keeps the clock gates that stand apart
in the spread placement off one long leaf. Its buffers are SLVT, which brings
the latency at SS to about 250 to 300 ps, and its wires are estimated on M5.

The SRAM clock pins are taken off their nets before the tree is built, since
the builder would otherwise give the macros a tree of their own, clocked well
before the flops. The gates of the macro clocks are taken off ``clk_core``
too. Left on it, a gate would be balanced as a sink, and its macro would be
clocked one gate delay after the flops.

After the tree each SRAM clock gets a leaf driver of its own, which stands
beside the nearest register leaf buffer and carries the clock the last 5 to
20 um to the pin. An ungated pin (a tag RAM's read clock, a filter RAM's
clock) gets a new BUFx12f buffer, and a gated pin keeps its gate, given the
SLVT flavour. At SS into one clock pin and a short wire (30 fF) the SLVT
ICGx8DC takes 32 ps with 42 ps of slew, and the BUFx12f 30 ps with 33 ps. An
ICGx1 would take 216 ps with 427 ps of slew, over both transition limits, and
its macro's inputs would need about 230 ps of minimum delay at SS.

The leaf drivers of one parent net are fed by a branch buffer, a BUFx12f that
is a twin of the buffer driving that parent net: same input, same place. The
macro clocks then pass as many stages as the flops' clocks and arrive with
them, with no intended skew. Hung on the parent net itself, as the ungated
buffers of release 1.0 were, the gates' 6 fF clock pins slowed that net to
75 ps of slew at TT, over the 60 ps that the clock pins are held to. The
scripts stop when a gated pin's net has no gate, when a gate is not clocked
from ``clk_core``, when a parent net has no buffer, or when a clock is left
without a driver, and a tag RAM's read and write clocks keep their own
drivers.

A later data RAM clock would buy nothing, since cycle 4 has
slack to spare, and a data RAM clocked 50 ps late would need 105 ps of minimum
delay on its locally launched inputs at the slow corner where a scan flop
gives about 85 ps.

The first plan placed a trunk east along the boundary between the two bands.
Three trunks were built and measured after the tree (runs/007-clock-trunk-trial.rst).
From the west pin the trunk reaches the bank columns 190 to 214 ps late at SS,
the column trees then climb back north into the logic, and the best trunk
ended 77 ps later than the builder's own tree, with no better skew. It cost
7.6 ps of setup at the ports through the 5% derate and twice the hold
buffers, so the block keeps the builder's tree.

The port budgets of the specification count from the clock as it arrives at
the block's port registers, which is how sign-off measures them. The parent
must therefore clock the neighbours of a port as late as the block's insertion
delay of about 220 to 300 ps at SS (266 ps at the mean port register,
runs/020-release-1.1.rst), or send the block its clock that much earlier.
The Liberty views of the block give the insertion delay as clock tree arcs,
226 to 280 ps at SS, and include it in their clock-to-output arcs.

``hclk`` has its own small tree at the west end of the north band. Because the
change order freezes both trees, each is built so that its slew stays under
90 ps at the slow corner.


Threshold voltage mix
=====================

Synthesis maps to RVT and LVT only, and the flops and taps are RVT. The clock
tree is built of SLVT buffers (section "Clock tree"), and the 16 macro clock
gates are given the SLVT flavour when they are placed. Otherwise SLVT comes
only from timing repair, where a path needs it. SLVT must stay at most 28% of
the standard cells, clock cells included. Synthesis at six entries uses no SLVT (92.3%
RVT, 7.7% LVT), and repair during placement raised SLVT to 4.5%
(runs/003-placement-six-entries.rst). The routed block of release 1.1 has 6.93%
SLVT, read from the final DEF by ``make check-vt`` (runs/020-release-1.1.rst).


Scan
====

Every flop is scanned. After the floorplan each flop is swapped for the kit's
scan flop with the same data, clock and output pins, and its scan enable on
``scan_en``. The 16 chains are stitched by placement after the first global
placement. The ``clk_core`` flops are cut into 15 horizontal strips of equal
count, chains 0 to 14 from north to south, and each chain runs east along the
lower half of its strip and back west along the upper half. Chain 15 carries
the ``hclk`` flops, so no chain crosses clocks. At six entries a bank the
chains hold 1,576 or 1,577 flops, and chain 15 holds 85, so a full load at 100
MHz takes about 15.8 us.

Each scan flop inverts from its scan input to its output, and repair may add
inverters between flops, so a shift simulation takes each chain's polarity from
the netlist. Each ``scan_out`` pin is driven by its own buffer. ``scan_en`` has
its own buffer tree, built by location, and a check in CI holds the placed
design to the 16 chains.

No chain ends on a synchronizer's first stage, so that the output of a flop
that may go metastable drives only its second stage and a nearby scan input,
never a port. The stitching finds first stages by the register name ``stage1``
in the synchronizer modules, so keep that name if you add a synchronizer.


Change order
============

The change order raises the hold uncertainty to 10 ps at both corners and
tightens the signal transition limit to 90 ps, for the next stepping. The
current stepping ships without it, so both revisions are delivered: the base
(``tex_l15``) and the change order (``tex_l15_eco``). The change order is a
script on the base's routed database. RTL, pins, macro placement and the clock
tree stay as they are, up to 3% of the instances may be added, resized or
moved, setup must stay met at SS, and hold buffers stay under 10% of the cell
area.

Budget
------

The routed base of release 1.1 has 102,757 cells with fill aside, so 3% is
3,082 cells (release 1.0's base had 101,526 and allowed 3,045), and the same
3% must cover hold and slew repair. Every hold repair of the base
keeps 5 ps of slack on top of the constraints' 5 ps of uncertainty, which is
the change order's 10 ps, and pads only the ends under that margin. The base
also repairs slew toward 90 ps where that costs little. The change order is
then left with the ends whose slack moved between the flow's extraction and
sign-off's, and the nets that the base's repairs left between 90 and 120 ps.

Rounds
------

``make eco`` reads the base's routed database and both revisions' constraints:
the mode's own file, then ``constraints/tex_l15_eco.sdc``, which sets the hold
uncertainty of both clocks to 10 ps and the transition limit to 90 ps. Clock
nets, the cells that drive them, every register and every macro are marked
don't-touch, so that the tree and its sinks keep their masters and places.

Each round then does the following:

1. It extracts the layout as sign-off does and times it at SS, TT and FF.
2. It removes the fill, resizes or buffers every net whose slew is over 95%
   of the limit (85.5 ps), and puts a buffer halfway along each long net that
   resizing could not bring under that target.
3. It repairs hold only where an end is short of 2 ps of slack, and setup only
   where it has become negative.
4. It places the new and resized cells between the unchanged ones, which are
   locked meanwhile, and routes again every net on a changed cell.
5. It fills the rows and extracts again.

The rounds stop once no pin is over 90 ps at any corner, no hold end is
negative and setup is met, and the script fails after three rounds if they
are not. ``build/flow/reports/asap7/tex_l15/eco/eco_rounds.txt`` records
the figures of the base and after each round.

The extraction of each round runs in OpenROAD from a DEF, because the
router's own extraction spreads the resistance of a long net differently and
read 22 ps less slew at the far load of one net of the base than sign-off.

The table gives the rounds on release 1.1's base. One round sufficed. It
inserted hold buffers on the 17 ends short of its 2 ps target and repaired the
7 pins over 90 ps, which touched 237 cells (160 added, 77 resized) against the
3,082 allowed (runs/019-macro-clock-gates.rst). On release 1.0's base one
round touched 147 cells (runs/012-change-order-on-new-base.rst).

==============================  ==========  =============
Figure                          Base        After round 1
==============================  ==========  =============
Setup WNS at SS (ps)            +60.7       +60.7
Hold WNS at FF, 10 ps (ps)      -3.4        +2.0
Hold WNS at TT, 10 ps (ps)      +2.3        +9.1
Worst slew at SS (ps)           96.1        84.4
Worst slew at TT (ps)           84.0        77.7
Worst slew at FF (ps)           81.6        75.4
Pins over 90 ps                 7           0
Cells added, resized, moved     n/a         160, 77, 0
Hold buffers, share of area     0.62%       0.70%
==============================  ==========  =============

Sign-off of the change order
----------------------------

``signoff/tex_l15_eco.toml`` runs every check of the base on the change
order's layout, with both modes read from the mode's file and the change
order's file together. Its limits add the 10 ps hold uncertainty of both
clocks in both modes. The 90 ps limit stands in the change order's
constraints, which sign-off holds slew to, because the locked limits already
set a transition limit that another file can't replace. The ``[frozen]``
table compares the layout with the base's routed DEF and keeps ports, logic,
clock tree, pins, pin order and outline, and a goal holds the cells added,
resized and moved to 3% of the base's cells. The goal counts twice a resized
cell that detailed placement also shifted, so in release 1.0 it read 151 where
147 cells changed (runs/017).
``make check-eco`` checks the rest: every macro
in its base place and orientation, and hold buffers under 10% of the cell
area.

In release 1.0 both revisions passed a whole sign-off from one ``make
signoff`` (runs/014-clean-signoff.rst). The change order met setup at SS with
+36.4 ps and hold with +2.1 ps at FF under 10 ps of uncertainty, touched 151
cells, and its worst slew was 86.4 ps, at the input of a clock tree leaf buffer
that it keeps as built. The figures of release 1.1 are in
runs/020-release-1.1.rst.


Release 1.2: spare cells and a metal-only change
================================================

Release 1.1 has no spare cells, so a change of function found after its base
layers are released would need a new full-layer revision. Release 1.2 puts
spare cells into the base and proves them with one change of function made in
the metal layers alone, on the change order's routed database.

Revisions
---------

=================  =========================================  ==================
Revision           What it is                                 Starts from
=================  =========================================  ==================
``tex_l15``        the base, release 1.1's function, with     the frozen RTL
                   spare cells
``tex_l15_eco``    the change order: 10 ps hold uncertainty   the routed base
                   and 90 ps transition, as before
``tex_l15_meco``   the metal-only change: the MODE register   the routed change
                   and its force filter positive bit          order
=================  =========================================  ==================

The base and the change order keep release 1.1's function. Their RTL differs
from release 1.1's only by the two kept test nets of each bank (below) and the
guard of one assertion (finding F12 of *tex_l15 design review*). The
third revision's RTL is the frozen RTL with the patch in ``eco/``, which make
applies to a copy in the build folder, with the same patch applied to a copy of
the testbench and its reference model. The released testbench in tb/ is not
changed.

The change
----------

A register MODE at word address 0x014 (word 5) holds one bit, force filter
positive, reset to 0 by the core reset (*tex_l15 interface*, section
"Registers"). While it is set, every test of a present line takes its filter
test as positive: the lookup's, the fill's test of the line's other sector and
the sweep's. The walk still sets filter bits and stamps blocks, so clearing the
bit returns at once to ordinary filtering.

The patched RTL has these parts:

* In the register block, the MODE flop, written by an access of word 5 and
  read back in bit 0 of that word. A read of word 5 returned 0 before, so the
  read adds one term to bit 0 of the bridge's response register.
* In each bank, a force register ``compare_force`` loaded every cycle from the
  MODE bit. The bit reaches the banks through this register, so its net from
  the register block to bank 3 (about 400 um) has a whole cycle.
* In cycle 4, the filter test of a lookup or fill is ``filter_positive |
  compare_force``. The force thus enters cycle 4 from a register loaded in
  cycle 3, and only on the filter test's side: the tag match, sector valid
  and way select that drive the data RAM address gain no gate, and the filter
  test already arrives before the epoch compares that it is combined with.
* In the sweep's test cycle, the filter test is forced the same way, from the
  same register (a bank takes no lookups while it sweeps).
* The tag write gate's term for lookups takes the forced filter test, so that
  a forced drop finds its write clock open. It is not qualified further, so
  with the bit set the tag write clocks open in every lookup. The cost is
  measured (section "Power with the bit set" below).

Synthesis merges each filter test into the logic around it. In release 1.1
the lookup's test is one net a bank only by chance, and the sweep's is folded
with the epoch compare, so that forcing it would take a 7-bit compare built
from spares (about 20 gates a bank, in a chain across clusters). The base of
release 1.2 therefore names both tests in the bank (``filter_positive`` and
``test_positive``) and keeps them as nets through synthesis. This changes no
function, and each becomes one net with one driver, which the metal change
cuts at the driver's output to insert its gate. The base's flow checks that
both nets exist in every bank.

Estimate of the spare cells that the change takes: in the register block the
MODE flop and about 19 gates (word decode, write enable and hold, the reset,
and the read term); in each bank the force flop, two or three gates for each
of the two tests and a buffer after the flop; and about 6 buffers on the bit's
net. That is 5 flops and about 50 gates.

Drive. The spares cannot be resized, so the mapping takes a spare only within
a load of 6 fF for a x1 gate, 12 fF for a x2 gate, 4.5 fF for the flop and
25 fF for ``BUFx4``, and puts a ``BUFx4`` of the same cluster after any that
would exceed it. The MODE and force flops drive only such a buffer. Every new
net and every existing net that gains a load is timed for slew before routing.

Spare cells
-----------

The spares are about 1% of the base's cells. They are placed as clusters, and
each cluster holds the same 13 cells:

==============================  =====  ============================================
Cell                            Count  Use
==============================  =====  ============================================
``INVx1``, ``INVx3`` (L)        1, 1   inverters of two drives
``BUFx2``, ``BUFx4`` (L)        1, 1   buffers of two drives, for long nets
``NAND2x1``, ``NAND2x2`` (L)    1, 1   two-input gates of two drives
``NOR2x1``, ``NOR2x2`` (L)      1, 1   two-input gates of two drives
``AOI21x1``, ``OAI21x1`` (L)    1, 1   complex gates
``XOR2x1`` (L)                  1      compares and parity
``SDFHx1`` (R)                  1      a scan flop, as every register of the block
``TIELOx1`` (R)                 1      ties every gate input and the flop's D low
==============================  =====  ============================================

The gates are LVT, because a change has no repair behind it and its paths run
through the wires between clusters. The flop is RVT, as every register. About
80 clusters give about 1,040 cells, about 120 um2 of cell area, which raises the
utilization of the frozen outline by about 0.15 points.

Placement. The clusters follow the logic. After global placement, a script lays
a grid of 11 by 6 points, about 40 um apart, over the core and keeps every point
off the macros; a point on a macro moves to the nearest logic cell within
20 um, else it is dropped, and it is also dropped where a cluster already
stands within 10 um. Points off the logic are kept, because repair later puts
buffers in empty stretches of the north band. It then lays a grid of 20 um over
the register block and the AHB bridge and over each bank's compare stage,
gives each cell of the group to its nearest point, and lays a cluster at the
centre of the cells of each point that has at least 8 and no cluster within
10 um. Each register of the AHB request's word address gets a cluster within
10 um, since a new register's decode taps those bits from x1 drivers, which
take little added wire within the change order's 90 ps (runs/026). Last, it
measures the straight-line distance from every logic cell to its nearest
cluster and adds a cluster at the farthest cell until none is over 28.5 um,
which leaves 1.5 um of the 30 um for legalization. Each cluster's cells stand
side by side, FIRM, on the free sites of the one row nearest its point that
misses every tap, end cap and other cluster, so that legalization moves the
logic around them and never splits a cluster (a cluster placed loose and
legalized by the flow had its flop and tie pushed 94 um from its gates, and
its tie net read 105 ps). A record in the base's results folder gives each
spare's master, place, orientation and, for a flop, its clock.

Ties and dont_touch. Each cluster's tie cell drives every gate input and the
flop's D. Spare gates, the tie cells and their nets are dont_touch, so no
timing repair sizes, removes or buffers them.

Spare flops. A spare flop is not dont_touch, because the clock tree builder
stops on a dont_touch sink, and because hold repair must reach the scan hops
into and out of it. Its clock pin is on ``clk_core`` before the tree is built,
so it becomes a sink of the ungated tree; its scan enable is on ``scan_en``;
and it is stitched into the chain of its strip like any flop, since the
stitching takes every scan flop on ``clk_core``. The strips are cut to equal
counts after the spares are in, so the 15 ``clk_core`` chains stay within one
flop of each other. A flop that a change takes keeps its clock and its scan
path, and only its D and output are reconnected. The clusters over the AHB
slave and the ``hclk`` half of the bridge take their flop on ``hclk`` instead,
at least two of them, on chain 15, so that a change there needs no new
crossing.

Checks. ``flow/spare_check.tcl`` runs after placement, the tree and its repair,
global and detailed routing, and on the final database. It fails where a spare
is missing, has a new master or a new place, where a spare gate input is not on
its tie, where a spare gate output has a net, where a spare flop is off
``clk_core``, ``scan_en`` or the chains, or where a cluster's cells spread over
more than 15 um. On the metal change it exempts the
spares that its mapping table names, and checks those against the table. The
flow's reports give the spares'
count and area apart from the design's cells, and ``make check-utilization``
gives the utilization with and without them.

Change order on the new base
----------------------------

The change order runs by its script on the new base, which neither uses nor
moves a spare. Its 3% was counted on the first new base's 102,210 cells, its
988 spare cells aside, and the goal stays at 3,066. The base rebuilt with the
replay slots has 108,373 cells without its spares, whose 3% is 3,251, so the
goal is 185 cells tighter than 3% (runs/026). The metal change that follows adds, removes,
resizes and moves no cell, so it cannot repair what its wiring costs, and the
change order leaves it a margin: two goals of its sign-off hold FF hold at
5 ps or more beyond the 10 ps uncertainty, in both modes.

The change order runs in four sessions (``flow/eco.tcl``, then
``flow/eco_corner.tcl`` at FF, SS and TT). The first loads SS, FF and TT and
repairs slew, setup and hold in rounds, each end short of 6 ps. The second
loads FF alone and repairs hold there in rounds until every end has 5 ps, and
writes the revision. The last two load SS and TT alone, repair nothing, and
fail where setup, slew or hold there is broken. Each round places only the
cells that it adds or resizes, and reroutes only their nets. The sessions also
release the dont_touch that they put on registers and clock nets before they
write the layout, because a spare flop must stay free of it.

The session at FF alone is needed because sign-off times one corner a session.
The port budgets count from the register whose clock arrives nearest the mean
at every loaded corner, so a session with three corners times the ports at FF
from another register than sign-off does. In runs/022 the shared session read
5.9 ps of hold at FF on the L2 fill inputs where sign-off read 4.3 ps, and a
target of 8 ps there padded 1,440 more ends and left that end at 4.3 ps. The
session at FF alone read 3.8 ps on the same layout, with 15 ends under 5 ps,
and one round of 15 buffers and 22 resized cells took it to 6.0 ps
(runs/023).

The metal-only change
---------------------

``make meco`` is a scripted stage on the routed database of ``tex_l15_eco``:

#. Synthesis of the patched RTL with the base's synthesis script. Its netlist
   is ``files.synth`` of the third revision, and the netlist that the metal
   change must equal.
#. Mapping. The change is written by hand as a small netlist of spare-cell
   functions, ``eco/meco_change.v``, each gate named by the RTL signal that
   it carries. Its inputs name nets of the routed change order: register
   outputs, the kept ``filter_positive`` and ``test_positive`` nets of each
   bank, and existing combinational nets of the register block that already
   carry a term that the change needs (the word decode of address bits, the
   access and write strobes and the write data's bit 0). Each such net is
   named with its function in the netlist, the equivalence of the third
   revision with the patched synthesis proves it, and the slack step times
   every path through it. Joining those nets took the register block's part
   from about 19 gates to 11. A script maps each gate onto the nearest free
   spare of its master: unhinted gates are placed between their neighbours
   (the midpoint of two, the median of more, so that a chain spreads evenly
   and a branch sits at its Steiner point), and a gate may carry a place
   hint. The MODE trunk to the banks needs hints, since the straight path
   from the register block runs over the data macros, where no spare stands:
   its nine buffers sit in the north band's clusters. Placement can put a
   bank's two tests far apart (bank 3's filter test lies in bank 2's channel
   in runs/026), and then repeaters in the clusters above the RAMs carry the
   force between them. A flop takes only a spare
   flop on its own clock, and a buffer that is a flop's only load comes from
   the flop's cluster. The script refuses a spare over its load limit, from
   Liberty's SS pin capacitance and a spanning tree of the net's pins at
   0.19 fF/um: 6 fF on an x1 cell, 12 fF on an x2, ``INVx3`` and ``BUFx2``,
   4.5 fF on the flop and 25 fF on a ``BUFx4``. No new wire hangs on a scan
   flop's own output, whose slew has no margin for it. The script writes the
   table of RTL signal to spare instance.
#. Reconnection. The spare's tie connections are taken off, its inputs and
   output joined to the change's nets, and its dont_touch lifted. A spare flop
   keeps its clock, scan input, scan output and scan enable.
#. Routing. In a scratch session read from the change order's DEF, every
   other net is made special with its wires as special wiring, so the router
   sees them as fixed shapes; only the changed nets are routed, and their
   wiring is spliced back into the change order's DEF. No neighbour and no
   clock wire moves. The top layer is the lowest on which both the router and
   the 90 ps limit are met. That is M5, since on M2 and M3 the force net that
   climbs out of bank 3's channel reached 120 ps, and on M2 to M4 111 ps
   (runs/026). The router takes a higher one only where M5 leaves a marker.
#. Finishing as for the other revisions: fill check, extraction and the GDS,
   then ``make views-meco`` for the hand-off views.

Equivalence. ``make signoff`` proves the third revision's hand-off netlist
equal to the patched RTL, with the stages of the patched RTL's synthesis as
hints. The registers built from spare flops keep their spare names, so the
proof is given the mapping table, and its hints name each such register by its
spare; the proof believes no hint and proves every pairing. It passes on the
layouts of runs/026 (runs/027). A copy of the netlist whose MODE read-back gate takes the
response bit without its inverter must fail the same proof with both resets held low at its
start (``make meco-equivalence-selftest``, runs/029).

``signoff/tex_l15_meco.toml`` has the change order's limits and a ``[frozen]``
table against the change order's DEF that keeps base_layers, ports, pins, pin
order, outline and clock tree, and layers M8 and M9 with their vias. The bench,
the mutants and the coverage run the patched RTL and testbench. The run record
gives the spares used, the nets rerouted and the layers changed, with setup,
hold and slew before and after.

Timing. Each test's new gate sits after the test's driver and before its
loads, in cycle 4 for the lookup and in the sweep's test cycle. The filter test
feeds only the stale terms and the tag write gate, off the tag-to-data path,
and reaches them before the epoch compares that it is combined with, so a
spare gate and about 30 um of detour (about 40 ps at SS) are expected to fit.
The slack of every path through the two nets is read on the change order's
layout before mapping, and a test net with less than 60 ps of setup slack at
SS stops the stage. The MODE bit's nets to the banks have a whole cycle each
and are buffered every 60 to 80 um on M4 or M5. Hold on the new paths is safe,
since every one starts at a flop or RAM and runs through spares and long wires.

Neighbours. A new wire beside an existing one adds coupling that no repair can
take back, and the change order's worst slew is within a few ps of its 90 ps
limit. The plan was to route the changed nets with a double-spacing rule. That
rule did not converge in the held-net routing, so the changed nets are routed
at the normal rule, and sign-off's timing and electrical checks time every net
with its new neighbours. An OpenROAD check of the routed change compares its
markers around the changed nets with the change order's in the same box, and
allows no new one.

The third revision's database is written from the spliced DEF, which carries
no dont_touch, so that step puts dont_touch back on every unused spare gate,
tie cell and tie net, and the spare check holds each used spare to the
mapping table's connections.

If the change cannot close after three different, well-founded attempts, its
misses stay pending with their best figures, no change of base layers stands
in for it, and the base and the change order are released signed off.

Power with the bit set
----------------------

The power goal is taken at the workload with the bit clear, and the IR drop
limit of 3% a rail holds in both states. With the bit set, every lookup opens
its bank's tag write clocks, which the review of this plan put at about 18 mW
more (about 177 mW). A forced test also turns hits on lines older than their
block into misses, whose fills add data and tag writes, and the return rate
then falls toward the L2 port's one sector a cycle. The workload has no post,
so every block epoch stays 0 and no line tests stale there, and only the write
clocks add power. The power and the IR drop of each rail are measured at the
workload with the bit set, on the third revision, and given beside the goal's
figure. The spares add under 0.1 mW of clock pin power for their flops, and
leakage.

Measured on the third revision of runs/026 (``make meco-power-mode``): with
the bit set the workload draws 176.3 mW against 159.2 mW with it clear,
17.1 mW more, of which 17.3 mW in the macros, the tag write clocks that every
forced lookup opens. The cells' share falls by 0.2 mW. The IR drop rises to
1.58% on VDD and 3.11% on VSS, over the 3% limit, which the block meets with
the bit clear (2.99%). The workload then gives 3.9917 sectors a cycle and a
hit latency of 9 cycles. The power goal of at most 170 mW is taken with the
bit clear; with the bit set the block draws 6.3 mW over it, and a parent that
sets the bit must budget 177 mW and a better VSS feed.

Verification of the change
--------------------------

The patched bench keeps every run of the released bench, the workload with the
bit clear included, and adds ``+test=mode``, written from *tex_l15 interface*:

* a post that stamps a line's block but not its bits, then with the bit set a
  lookup that must miss and drop the line, a fill of the other sector that
  must not keep the first, and a sweep that must drop the line,
* clearing the bit returns to ordinary filtering, with no sweep,
* the bit written in mid-traffic, with lookups inside and after its window,
* a core reset alone clears the bit,
* writes and read-modify-writes of CONTROL, with and without a sweep command,
  leave MODE unchanged.

The reference model takes the bit from the write's access and allows either
value for the tests inside the window that *tex_l15 interface* gives.

Verification
============

The bench is self-checking against a reference model written from *tex_l15
interface*, and it is written apart from the RTL. Its runs are named by
``+test``.

======================  =======================================================
Run                     What it checks
======================  =======================================================
``+test=workload``      four ports hitting four banks for a steady window of at
                        least 2,000 cycles, then a mix of misses and hits. It
                        reports ``FIGURE sectors_per_cycle`` and
                        ``FIGURE hit_latency_cycles`` and gives the activity
                        for power.
``+test=review``        the directed cases of the design review's findings
``+test=cases``         the directed cases of the second review
``+test=murphi``        the counterexamples of the Murphi models, replayed at
                        the ports
``+test=resets``        each reset alone and both together, in mid-traffic and
                        at the minimum length, with an access in the first
                        cycle after each
``+test=reset_cycles``  the core reset in each cycle of a request's path, and
                        each reset in each ``hclk`` cycle of a register write
``+test=random``        random traffic with posts, sweeps and register accesses
``+test=ahb``           every register and response of the AHB-Lite slave
======================  =======================================================

The findings and the run that covers each are listed in *tex_l15 design
review*. The sign-off bench list holds at most twelve runs, so CI runs
``+test=review`` at seed 2 as well (``make review-seed-2``).


Model checking
==============

The invalidation protocol is checked in two Murphi models in model/, run by
``make model`` outside CI. Both work at the smallest size at which requests
collide, and both stand in for data by its age, the number of covering posts
since it was read from memory.

* The message model follows requests, L2 reads and fills, deliveries,
  allocation writes, posts, walks and sweeps of one bank as atomic messages. A
  message that a state does not expect, such as a fill for an entry that is not
  waiting, is an error.
* The pipeline model follows one bank cycle by cycle, one rule a clock edge,
  with its tag, filter and miss tables, the tag RAM's undefined read at the
  edge of a write, and only the stalls and forwards given in this document.

They check that every response carries its own line's data and is no older than
any post whose handshake was at or before its request's handshake, that no ID
is reused while its read is out, that no lookup misses with its miss table
full, and that the bank cannot deadlock.

Results
-------

With every rule kept, both models pass. Each rule left out by its switch makes
its run fail, and ``make model`` checks the error of each. Every counterexample
is kept as a case in tests/cases/, and ``+test=murphi`` replays the seven of
the message model at the ports. The figures are from one run of ``make model``
at eight threads, which is not kept as a run record. The IDs in the table are those of
*tex_l15 design review*.

==================================  ============  ==========
Run                                 States        Time
==================================  ============  ==========
message model, every rule kept      3,325,935     65 s
pipeline model, every rule kept     1,726,749     36 s
message model, each rule left out   5k to 116k    under 1 s
pipeline model, each rule left out  15k to 1.23M  up to 18 s
==================================  ============  ==========

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Rule left out
     - Error
     - Case
   * - poison covered entries at the post
     - response older than a post
     - murphi_poison_merge
   * - no merge into a poisoned entry
     - response older than a post
     - murphi_merge_poisoned
   * - active range check during the walk
     - response older than a post
     - murphi_active_range
   * - sweep before the epoch wraps
     - response older than a post
     - murphi_epoch_wrap
   * - no sweep during a walk (R5)
     - response older than a post
     - murphi_sweep_in_walk, murphi_sweep_in_walk_pipeline
   * - sweep clears every occupied entry's fill epoch (C2)
     - response older than a post
     - murphi_filled_entry_epoch, murphi_fill_during_sweep
   * - ``inv_ready`` low until every sweep ends (C3)
     - response older than a post
     - murphi_post_at_walk_end, murphi_post_during_sweep_start
   * - lookup reservation (R3)
     - lookup missed with the miss table full
     - murphi_full_miss_table
   * - a full table stalls the pipeline instead (R3)
     - deadlock
     - murphi_full_miss_table_stall
   * - tag and data written at the same edge (R6)
     - response with another line's data
     - murphi_tag_after_data
   * - whole-word tag forward (C1)
     - response from an empty way
     - murphi_tag_word_forward

Decisions
---------

Writing the models settled these points, which the RTL must follow:

* A request and a post whose handshakes share an edge are ordered post first,
  and a request's handshake is taken as the edge before its grant.
* ``post_start`` follows the post's handshake by exactly one cycle, and the
  bank loads its epoch, poisons and active range at the edge that ends that
  cycle. A request granted at the earliest is range-checked in its cycle 2, so
  this has no margin, and any register added between the handshake and
  ``post_start`` needs the same delay on lookups.
* An L2 read issued at the edge of a post's handshake may return data from
  before the post. The poison at ``post_start`` covers it. A miss entry
  allocated at that edge is not poisoned and keeps the old epoch, which is safe
  because its read leaves after the post, and its line then tests stale.
* Misses search the table and allocate at E5, and the reservation counts the
  lookups in cycles 2 to 5.
* A stale hit clears its way with a tag write at E4, through the same forward
  as a fill's write. The whole 64-bit word is forwarded to the one slot that
  reads the set at the edge of the write, and the slot after that reads the
  RAM.
* A fill's allocation write is cancelled if its entry is poisoned by the edge
  of the write. An entry with an allocation write granted or in flight frees
  only after that write has passed cycle 4, even if it is poisoned meanwhile.
* A walk granule takes two consecutive slots, a filter read at E3 and its write
  at E4.
* A sweep tests valid ways against the filter only, since it never overlaps a
  walk, and clears the fill epoch of every occupied entry, landed ones
  included.
* When a miss finds its sector's entry full of targets, it takes a new entry.
  Two entries can then write one line, so an allocation write uses the line's
  own way when the line is present. The models do not cover this case.

What the models leave out
-------------------------

* Size: one bank and one set. The message model has one way, two lines in two
  granules, two ports, two entries and epochs 0 to 3. The pipeline model has
  two ways in one tag word, three one-sector lines over two granules, two
  requests, two entries and epochs 0 to 2. Both use a threshold of 0.
* The filter is one block with one bit a granule, so the hash and the seeds are
  not modelled, and lines have one sector, so the drop of a stale other sector
  by a fill is not checked.
* The victim is fixed, the walk's limit of one lookup slot in four is not
  modelled, and the pipeline model issues each L2 read at allocation and
  delivers all targets of an entry in one step.
* Port slices, credits, replays, the return crossbar, resets, the AHB bridge
  and initialization are outside both models.
* The pipeline model is checked for deadlock, not for livelock. Its liveness
  check ran past five minutes and was cut. The message model keeps the check
  that a state with nothing in flight can always be reached.
