=================
tex_l15 interface
=================

This document gives what you see at the ports and registers of tex_l15, fully
enough to verify the block from. The block serves 32-byte sector reads from
four L1 ports out of four banks of cache, reads the L2 on a miss, and drops
lines that a posted invalidation range makes stale. Its design, sizes and
floorplan are given in *tex_l15 specification*.


Ports
=====

Every data input and output is registered at the port. Budgets are the external
input or output delay in the functional mode, against the clock named.

L1 port signals
---------------

There are four L1 ports, N = 0 to 3, each with the same signals.

==================  ===  =====  ========  ======
Port                Dir  Width  Clock     Budget
==================  ===  =====  ========  ======
``l1_N_req_valid``  in   1      clk_core  380 ps
``l1_N_req_ready``  out  1      clk_core  380 ps
``l1_N_req_addr``   in   32     clk_core  380 ps
``l1_N_req_id``     in   16     clk_core  380 ps
``l1_N_rsp_valid``  out  1      clk_core  380 ps
``l1_N_rsp_ready``  in   1      clk_core  380 ps
``l1_N_rsp_id``     out  16     clk_core  380 ps
``l1_N_rsp_data``   out  256    clk_core  380 ps
==================  ===  =====  ========  ======

Invalidation, L2, clock and scan signals
----------------------------------------

=================  ===  =====  ========  =======================================
Port               Dir  Width  Clock     Budget
=================  ===  =====  ========  =======================================
``inv_valid``      in   1      clk_core  470 ps
``inv_ready``      out  1      clk_core  470 ps
``inv_granule``    in   25     clk_core  470 ps
``inv_count``      in   16     clk_core  470 ps
``l2_req_valid``   out  1      clk_core  510 ps
``l2_req_ready``   in   1      clk_core  510 ps
``l2_req_addr``    out  32     clk_core  510 ps
``l2_req_id``      out  16     clk_core  510 ps
``l2_fill_valid``  in   1      clk_core  510 ps
``l2_fill_ready``  out  1      clk_core  510 ps
``l2_fill_id``     in   16     clk_core  510 ps
``l2_fill_data``   in   256    clk_core  510 ps
``clk_core``       in   1      none      943.4 ps period
``rst_core_n``     in   1      none      asynchronous, active low
``hclk``           in   1      none      2.0 ns period, asynchronous to clk_core
``hresetn``        in   1      hclk      900 ps, synchronous, active low
``scan_en``        in   1      none      low in the functional mode
``scan_in``        in   16     see text  470 ps
``scan_out``       out  16     see text  470 ps
=================  ===  =====  ========  =======================================

Scan chains 0 to 14 carry ``clk_core`` flops and chain 15 carries the ``hclk``
flops, so ``scan_in[15]`` and ``scan_out[15]`` are timed on ``hclk`` and the
other bits on ``clk_core``. In the shift mode every port has a budget of
2,000 ps against its clock.

AHB-Lite signals
----------------

=================  ===  =====  =====  ================================
Port               Dir  Width  Clock  Budget
=================  ===  =====  =====  ================================
``ahb_hsel``       in   1      hclk   900 ps
``ahb_haddr``      in   12     hclk   900 ps
``ahb_htrans``     in   2      hclk   900 ps
``ahb_hwrite``     in   1      hclk   900 ps
``ahb_hsize``      in   3      hclk   900 ps
``ahb_hwdata``     in   32     hclk   900 ps
``ahb_hready``     in   1      hclk   900 ps
``ahb_hrdata``     out  32     hclk   900 ps
``ahb_hreadyout``  out  1      hclk   900 ps
``ahb_hresp``      out  1      hclk   900 ps, 0 is OKAY and 1 is ERROR
=================  ===  =====  =====  ================================


Handshakes
==========

A transfer on a valid and ready pair completes at a rising clock edge at which
both are high. The block holds each of its own valid outputs, and the payload
with it, until the transfer completes. You must do the same on the block's
inputs. Once ``l1_N_req_valid``, ``inv_valid`` or ``l2_fill_valid`` is high, it
must stay high with its payload unchanged until the transfer completes. A valid
output of the block never waits for the matching ready.

L1 ports
--------

A request carries a sector address and an ID. ``l1_N_req_ready`` comes from a
register, and the port accepts up to two requests ahead of its grant. Unless a
core reset discards it, every accepted request gets exactly one response on the
same port, with the same ID and the 256-bit sector that the address names. The
block returns the ID unchanged and never compares IDs. Responses on one port
can leave in any order.

``l1_N_rsp_ready`` may be low in any cycle. While it is low the output register
holds its response, and every response already granted lands in the port's
return storage, which has room for all nine that a port can have in flight.

The return storage of a port is its capture register (E6), seven slots (E7) and
the output register (E8). A hit written into a slot at E7 always takes the
output register at E8. Other stored returns (deliveries, and hits held while
``rsp_ready`` was low) leave in round-robin order over the slots, in cycles
with no such hit.

A sector that arrives for a miss is delivered by the bank's miss table. When a
bank offers a delivery to a port, the port skips its grant in the next cycle
and reserves a credit. Each port takes the banks' deliveries in round-robin
order. The delivery enters the port in the first later cycle in which no hit
enters the capture register and the storage has room, at the latest in the gap
of the skipped grant five cycles later, and it leaves in the output cycle of
that gap. A port that reserved its credit for an offer that was then withdrawn
skips a grant again when the next offer finds no gap on its way, so that offer
enters within six cycles. A port takes at most one delivery every 3 cycles, and one every 7
cycles while it streams hits. A delivery never delays a hit.

A grant takes a credit. A hit gives it back at its response handshake. A miss
gives it back when the bank reports the miss at E4, in time for a grant in the
next cycle, and is promised one of the port's six replay slots instead. A miss
that finds all six slots promised keeps its credit, and the port's next
delivery uses that credit before any other.

A delivery waits only for a credit of its own port. A port is blocked when it
has no free, reserved or kept credit. A bank offers a blocked port no delivery
and withdraws one that stands to it, so that the entry's other targets and
other ports' deliveries go first. It offers such a port its waiting sectors as
replays instead. The port takes the request's address and ID into a replay
slot, and the miss entry drops the target. When the port has a credit again,
it looks the request up again ahead of its input FIFO, and the response comes
as for any request, from a hit, or from a new miss if the line has been
replaced or its fill was poisoned in the meantime. A miss entry hands out its
targets lowest first, each as a delivery or, to a blocked port, as a replay.
While a bank has a delivery for a port, that port is granted only while it has
a second credit, so the delivery gets the first credit that frees.

A port that holds ``rsp_ready`` low therefore never delays another port's
responses. Each of its waiting sectors goes into its return storage or back to
it as a replay, so it keeps no miss entry busy and holds no bank's delivery
register, and its replays take lookup slots only once it takes responses again.


Invalidation port
-----------------

A post carries a first granule (``inv_granule``) and a count of granules
(``inv_count``). ``inv_ready`` is low:

* from the core reset (edge E3 in the section "Resets") until initialization
  ends,
* from a post's handshake until 4 cycles after its walk ends,
* then while any bank has a sweep pending or running,
* while a sweep command waits or runs.

A post is accepted at its handshake and covers each granule g for which
``(g - first) mod 2^25 < count``. The range wraps at 2^25. A post of count 0 is
accepted and advances the epochs, but covers nothing.

L2 port
-------

A read carries the sector address of a miss and an ID. The block sets
``l2_req_id`` to {10'b0, bank[1:0], entry[3:0]}, where entry is the miss entry
in that bank. Reads of the four banks leave in round-robin order through a
two-entry queue, which sustains one read a cycle. The round robin starts at the
bank after the one it served last, and after a core reset it starts at bank 1.
Reads that all four banks raise in the same cycle after a core reset therefore
leave in the order of banks 1, 2, 3 and 0.

``l2_fill_ready`` is a register, high outside reset and initialization, so the
L2 may send a fill in any cycle. A fill returns the ID of its read and the
256-bit sector. The L2 must return exactly one fill for each read, with any
delay and in any order among reads. A fill whose ID names no entry that is
waiting for a fill is accepted, dropped and counted in ``UNEXPECTED_FILLS``.
This covers IDs with any of bits 15 to 6 set, entry numbers of ``MISS_ENTRIES``
or more, free entries and entries whose fill has already landed.

The L2 is assumed to return, for a read whose handshake is after a post's
handshake, data that includes every write the post covers.

AHB-Lite
--------

The slave decodes word accesses only. A transfer starts in an address phase
with ``ahb_hsel`` and ``ahb_hready`` high and ``ahb_htrans`` NONSEQ or SEQ.
IDLE and BUSY get a zero-wait OKAY. ``ahb_hwdata`` is taken in the data phase.

* ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` other than 0, gives an
  ERROR response and has no effect.
* Every other transfer crosses the bridge to the register block in the
  ``clk_core`` domain. ``ahb_hreadyout`` stays low while the bridge works, and
  the transfer then ends with OKAY, or with ERROR if the core is in reset.
* An unmapped word address reads 0 and ignores a write, with OKAY.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
the second with it high, and ``ahb_hresp`` high in both. ``ahb_hrdata`` is
valid in the last cycle of an OKAY read.

At the functional periods a data phase that crosses the bridge lasts 5 or 6
``hclk`` cycles, by the phase of the two clocks, with ``ahb_hreadyout`` low for
4 or 5. A transfer whose address phase falls in the last data-phase cycle of
another, or in the cycle after it, first waits up to two cycles for the bridge
handshake to return to idle, which makes about 8 cycles a transfer back to
back. The master must accept any number of wait states.

``hclk`` may stop between transfers. The ``clk_core`` domain and its ports do
not need it, so L1, L2 and invalidation traffic goes on, and AHB-Lite transfers
resume when ``hclk`` runs again.


Addresses
=========

Requests and L2 reads carry a sector address ``a``, which is byte address bits
36 to 5.

==============  =========  ====================================
Field           Bits of a  Use
==============  =========  ====================================
sector in line  a[0]       selects data RAM 0 or 1
bank            a[2:1]     lines interleave over the four banks
set             a[8:3]     64 sets of 4 ways
tag             a[31:9]    23 bits
granule (4 KB)  a[31:7]    25 bits, hashed into the filter
==============  =========  ====================================


Hit latency and throughput
==========================

The hit latency is the number of ``clk_core`` cycles from a request's handshake
edge to its response's handshake edge with ``rsp_ready`` high. It is 9 cycles
for a request that hits and is granted in the cycle after its handshake. A
request can wait for its grant because another port was granted its bank, or
because the bank gave the slot to a fill, a walk or a sweep, or held lookups
for its miss-entry reservation, or because a replay of its own port went
first. These waits are counted separately and are not
part of the hit latency. The bench reports the largest hit latency it sees as
``FIGURE hit_latency_cycles``, which must be at most 9.

The ports do not show whether a grant waited, so the bench counts a response
toward that figure only when its sector was answered at least 32 cycles
before, no post is running, and none of these was near it: a request to the
same bank from another port, or to another bank from the same port, in the 4
cycles before the handshake, a delivery on the same port 1 to 16 cycles after
it, a fill for the bank from 20 cycles before to 2 cycles after it, or a bank
with so many busy miss entries that its reservation can hold lookups.

With the four ports on four different banks, hitting, and ``rsp_ready`` held
high, the block returns four sectors a cycle. The bench measures
``FIGURE sectors_per_cycle`` over a steady window of at least 2,000 cycles, and
it must be at least 3.98.

Each bank grants one lookup a cycle, in round-robin order over the ports that
have a request for it at their head and a free credit. A port's head is its
oldest replay, or the head of its FIFO when no replay waits. A bank gives
its pipeline slots in this order:

#. initialization and sweeps, which take every slot while they run,
#. a slot reserved for the walk, at most one in four,
#. a lookup granted by the crossbar,
#. an allocation write, which closes the next slot to lookups when it finds no
   idle one,
#. the walk, in any idle slot.

A bank also closes to lookups while its free miss entries do not exceed its
lookups in cycles 2 to 5.


What a read returns
===================

Every response carries the sector its request names, as the L2 returned it. For
a post whose handshake completes at edge T:

* a request whose handshake is at T or later returns data at least as new as
  the post, which is data that an L2 read issued after T returns, or newer,
* a request whose handshake is before T may return the data from before the
  post or from after it.

A response never carries the data of another sector.


Invalidation
============

Epochs
------

Each bank keeps a 7-bit epoch, 0 after reset. Every accepted post advances the
epoch of every bank by one, and the post's epoch in a bank is that bank's new
value. When a miss entry is allocated, it takes the bank epoch as its fill
epoch, and a fill that writes the cache writes that fill epoch into its way.
Epochs compare as unsigned numbers. They never wrap, because a bank whose epoch
reaches 127 sweeps before the next post is accepted.

Posts and walks
---------------

When a post is accepted, every occupied miss entry of every bank whose sector
lies in the range is poisoned, whatever its state, and the range becomes the
active post range with the post's epoch. A poisoned entry takes no more
targets. Its fill is still delivered to the targets it has, but it is not
written into the cache. A fill that lands in an entry already poisoned is
counted in ``POISONED_FILLS``, and an entry poisoned after its fill landed is
not. An allocation
write of a covered sector that is already in a bank pipeline completes, and its
line then tests stale.

The post engine then walks the granules of the range in order. For each granule
every bank reads the filter block that the hash names, sets the three mask
bits, writes the block's epoch to the bank's epoch and adds the number of bits
it newly set to its count. The walk takes idle slots and at most one lookup
slot in four, so lookups keep at least three quarters of a bank's rate, and a
walk of N granules takes at most 8N cycles. At the end of the walk the active
range is released.

The stale rule
--------------

A lookup that matches a valid sector of a line is stale when either holds:

* its granule is in the active range, and the line's fill epoch is less than
  the active post's epoch,
* all three filter bits of its granule are set in its block, and the line's
  fill epoch is less than the block's epoch.

A stale lookup counts as a miss and in ``STALE_DROPS``. It drops the line by
clearing both sector valids and then allocates or joins a miss entry as any
miss does.

A fill allocates an invalid way of its set, or else a round-robin victim. The
victim pointer is one two-bit pointer a bank, shared by its 64 sets. It is 0
after the core reset and advances by one at each allocation write that evicts
a line, and a hit does not move it. A fill for a line that is already present writes that way. If the present line
tests stale in the fill's slot, its other sector is dropped first, because the
line has one fill epoch for both sectors.

Sweeps
------

At the end of a walk a bank becomes sweep pending when its count of newly set
bits exceeds ``THRESHOLD`` or its epoch is 127. The sweep command makes every
bank sweep pending. A sweep starts only when no walk runs, and only after the
bank's lookups and allocation writes have drained from its pipeline. While it
runs the bank takes no lookups.

A sweep reads every set, drops each valid way that tests stale by the filter
rule and writes the fill epoch of each surviving way to 0. It then clears the
64 filter words, sets the bank's count and epoch to 0 and sets the fill epoch
of every occupied miss entry to 0, those with landed data included. After the
drain a sweep takes 257 cycles to test the 256 ways and 64 to clear the filter,
about 325 cycles in all. Each sweep adds one to ``SWEEPS`` when it ends.

Hash
----

Each granule names one filter block of 64 and one bit in each of three groups
of seven. The hash uses the active seeds, which are reset to seed0 =
32'h9E37_79B9 and seed1 = 32'h7F4A_7C15 and change only at the end of a sweep
command. Bits 31 to 25 of each seed are unused.

.. code-block:: text

   x     = granule ^ seed0[24:0]
   block = x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ {5'b0, x[24]}
   y     = granule ^ seed1[24:0]
   f0    = y[5:0] ^ y[11:6]
   f1    = y[11:6] ^ y[17:12] ^ {y[24], 5'b0}
   f2    = y[17:12] ^ y[23:18] ^ y[5:0]
   pos_k = f_k mod 7, for k = 0, 1, 2
   mask bit 7k + pos_k is set, for k = 0, 1, 2

Tag and filter words
--------------------

Tag RAM 0 holds ways 0 (bits 31:0) and 1 (bits 63:32) of each set, and tag RAM
1 holds ways 2 and 3. The filter RAM holds one block a word.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Word
     - Bits
     - Field
   * - tag, one way
     - [31:9]
     - tag
   * - 
     - [8:7]
     - sector valid, bit 7 for sector 0 and bit 8 for sector 1
   * - 
     - [6:0]
     - fill epoch
   * - filter block
     - [27:21]
     - block epoch
   * - 
     - [20:0]
     - filter bits, group k in bits [7k+6:7k]

A way is invalid when both its sector valids are 0. Initialization writes every
tag and filter word to 0.


Registers
=========

Registers are 32 bits at word addresses on ``ahb_haddr``. They sit in the
``clk_core`` domain and are reset by the core reset only. A write takes effect
in the core before its OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - R/W
     - 0
     - bit 0 starts the sweep command when written with 1, and reads 1 while
       the command is in progress
   * - 0x004
     - STATUS
     - R
     - 0
     - bit 0 initialization busy, bit 1 walk active, bit 2+b sweep of bank b
       pending or running
   * - 0x008
     - THRESHOLD
     - R/W
     - 672
     - bits 10:0, newly set filter bits above which a bank sweeps
   * - 0x00C
     - SEED0
     - R/W
     - 0x9E3779B9
     - staged seed 0, loaded into the hash by the sweep command
   * - 0x010
     - SEED1
     - R/W
     - 0x7F4A7C15
     - staged seed 1, loaded into the hash by the sweep command
   * - 0x014
     - MODE
     - R/W
     - 0
     - ``tex_l15_meco`` only (section "Force filter positive"): bit 0 forces
       every filter test of a present line positive. In ``tex_l15`` and
       ``tex_l15_eco`` the word is unmapped
   * - 0x020
     - HITS
     - R, write clears
     - 0
     - lookups that hit and are not stale
   * - 0x024
     - MISSES
     - R, write clears
     - 0
     - lookups that miss, stale ones included
   * - 0x028
     - STALE_DROPS
     - R, write clears
     - 0
     - lookups that found a stale line and dropped it
   * - 0x02C
     - SWEEPS
     - R, write clears
     - 0
     - bank sweeps finished
   * - 0x030
     - POSTS
     - R, write clears
     - 0
     - posts accepted, those of count 0 included
   * - 0x034
     - POISONED_FILLS
     - R, write clears
     - 0
     - fills that landed in an entry poisoned by then. Poisoning an entry
       whose fill has already landed does not count it
   * - 0x038
     - UNEXPECTED_FILLS
     - R, write clears
     - 0
     - fills dropped because they named no waiting entry

Unused bits read 0, and a write to STATUS is ignored. Every other word address
is unmapped.

The counters sum all four banks and wrap at 2^32. Each request is counted once,
by its first lookup, in ``HITS`` or in ``MISSES``. The lookup of a replay
(section "L1 ports") is not counted, nor is a line that it drops. Walks, fills
and sweeps are not lookups, and ways dropped by a sweep are not counted in
``STALE_DROPS``.
``UNEXPECTED_FILLS`` counts both the fills that the L2 interface drops for a
bad ID and those that a bank drops. A read can miss the events of the last two
cycles before its access. A write of any value clears a counter. A clearing
write in a cycle with events sets the counter to the number of those events, so
no event is lost.

The sweep command
-----------------

A write of 1 to CONTROL bit 0 starts the command, and CONTROL bit 0 reads 1
from the second ``clk_core`` cycle after the write's access. When no walk runs,
the command makes every bank sweep pending, and a bank that is already sweeping
then sweeps once more. When all four banks have finished, the active seeds load
from SEED0 and SEED1 as they stand, at the edge at which CONTROL bit 0 clears,
one cycle before ``inv_ready`` rises. A seed write whose OKAY response comes
before ``inv_ready`` rises is therefore used, and one whose address phase
follows that rise is not. ``inv_ready`` is low from the write to that rise. A
command written during a walk acts after the walk's end, so a bank that the end
of that walk makes sweep pending sweeps twice. A write of 0 has no effect, and
so does a write of 1 while a command is in progress. Writes to SEED0 and SEED1 change only the staged values that they
read back.


Force filter positive
---------------------

This register exists only in the revision ``tex_l15_meco``. In ``tex_l15`` and
``tex_l15_eco`` word 0x014 is unmapped, like every word not in the table.

MODE bit 0, force filter positive, makes every test of a present line take its
filter test as positive, as if all three filter bits of the line's granule were
set in its block:

* the lookup's test: a line whose fill epoch is less than the epoch of its
  granule's block is stale, so a lookup that matches it counts as a miss and
  in ``STALE_DROPS``, drops the line and allocates or joins a miss entry,
* the fill's test of a present line: such a line's other sector is dropped
  when the fill writes, and
* the sweep's test: such a line is dropped by a sweep.

The active range rule (section "The stale rule") applies as before. Posts,
walks, the sweep command, ``THRESHOLD``, the seeds and every counter keep
their rules while the bit is set: a walk still sets filter bits and stamps each
block with its post's epoch, and sweeps still follow the threshold. Clearing
the bit therefore returns at once to ordinary filtering, with no sweep. Other
bits of MODE read 0 and ignore writes. MODE is reset to 0 by the core reset,
and ``hresetn`` alone leaves it unchanged. Writes to CONTROL, including those
that start the sweep command and read-modify-writes of CONTROL during a
command, leave MODE unchanged.

A write of MODE takes effect in the core before its OKAY response, as every
register write does, and a read after that response returns the new value.
Let X be the first ``clk_core`` edge after the write's OKAY response. Each bank
takes the bit into a register of its own before X, and tests use it as
follows:

* a lookup whose request handshake completes at or after X, a fill whose L2
  response handshake completes at or after X, and every way of a sweep that
  starts after X use the new value,
* a lookup whose response handshake completed before the write's address
  phase, a fill whose allocation write completed before it, and a sweep that
  ended before it, used the old value,
* every other lookup, fill or sweep way may use either value. This includes a
  lookup accepted before the address phase that waits in its port for a bank
  that is sweeping, and the ways of a sweep that runs across the write.

While the bit is set, a line older than its block tests stale on every lookup,
so hits on such lines become misses and their fills go to the L2, and the
block's return rate falls toward the L2 port's one sector a cycle for them. The
pipeline's slot rate and the hit latency of a hit are unchanged. The tag RAM
write clocks of a bank also open in every lookup, so power rises (*tex_l15
specification*, section "Power with the bit set").

Resets
======

``rst_core_n`` resets the ``clk_core`` domain and ``hresetn`` the ``hclk``
domain. No port accepts a transfer while the logic behind it is in reset.

Core reset
----------

``rst_core_n`` is asserted asynchronously and passes through a three-flop
synchronizer. If it falls between edges E0 and E1, the stages take it at E1, E2
and E3.

====  =========================================================================
Edge  Effect
====  =========================================================================
E3    ``l1_N_req_ready``, ``inv_ready`` and ``l2_fill_ready`` clear, and so do
      ``l1_N_rsp_valid`` and ``l2_req_valid``. E3 is the last edge at which a
      request, post or fill can be accepted, and the last at which a response
      or L2 read can complete.
E4    Every other ``clk_core`` register clears. Transfers accepted up to E3 and
      not yet answered are discarded, with queued requests, stored returns,
      miss entries, L2 reads not yet issued, any walk and any sweep command.
      Registers and counters return to their reset values and the active seeds
      to theirs.
====  =========================================================================

While ``rst_core_n`` is low and until initialization ends, the ports accept
nothing and offer nothing. After ``rst_core_n`` rises, each bank writes every
tag and filter word to 0 over 64 cycles, and STATUS bit 0 reads 1. All the
ready outputs rise together at the 68th ``clk_core`` edge after the first edge
that samples ``rst_core_n`` high, so a request, post or fill offered through
the reset is accepted at the 69th. ``inv_ready`` stays low past that edge while
a sweep command written during initialization waits or runs.

A core reset alone leaves the AHB slave running. A transfer that starts while
the slave sees the core in reset ends with ERROR. A transfer in flight when the
core reset is seen ends with ERROR, or with OKAY if the core had already
answered it. A write answered with ERROR never takes effect. After the reset
the core side carries out no request that was raised before it until it has
seen that request fall.

The L2 side of the L2 port must be reset with ``rst_core_n``, or drained of
every read of the block before ``rst_core_n`` is asserted, so that no fill
issued before a core reset arrives after it under a reused ID.

``rst_core_n`` must be low for at least 8 ``clk_core`` cycles and at least 4
``hclk`` cycles, which is 8 ns at the functional periods, with both clocks
running. The first synchronizer stage needs up to two ``clk_core`` cycles to
take it. The core's ready flag to the AHB side stays low for the length of the
reset, and must stay low for two ``hclk`` periods so that the AHB side's
two-flop synchronizer sees it and ends a waiting transfer with ERROR. Four
``hclk`` cycles give one period of margin.

AHB reset
---------

``hresetn`` is synchronous to ``hclk`` and has no synchronizer. It clears the
AHB slave and the ``hclk`` half of the bridge, so the slave returns to idle
with its request low, ``ahb_hreadyout`` high and ``ahb_hresp`` low. The
registers, counters and the whole ``clk_core`` domain keep their state, and L1,
L2 and invalidation traffic goes on. A write in flight when ``hresetn`` is
asserted may take effect or not, and no other register changes.

``hresetn`` must be low for at least 8 ``hclk`` cycles (16 ns, or 17
``clk_core`` cycles), with ``clk_core`` running. That lasts until the core side
has seen the request fall and dropped its acknowledge, at most about four
``clk_core`` cycles, and the AHB side's synchronizer shows the acknowledge low,
two ``hclk`` cycles. A transfer whose address phase is at the first edge after
``hresetn`` rises is accepted, and its data phase waits until the bridge is
idle.

Both resets together act as the core reset and the AHB reset each alone.


Where requests meet
===================

The table gives the outcome wherever requests can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The same sector from several ports in one cycle
     - The bank grants them one at a time in round-robin order, and each gets
       the sector. If it is absent, the first lookup allocates a miss entry and
       the later ones join it, up to four targets an entry, or take another
       entry. The order of the responses and the number of L2 reads are free.
   * - A request against a post
     - A request whose handshake is at or after the post's handshake returns
       data at least as new as the post. An earlier one may return either.
   * - A miss against an occupied entry of its sector
     - The miss joins the entry, even one whose data has landed, unless the
       entry is poisoned or has four targets. It then takes a new entry.
   * - A fill against a lookup of its set
     - The fill writes its tag word and data word at the same edge, in a slot
       of the bank pipeline. A lookup in an earlier slot sees the set as it
       was, and one in a later slot sees the new line and not the evicted one.
   * - A fill whose ID names no waiting entry
     - Accepted, dropped and counted in ``UNEXPECTED_FILLS``. No response and
       no cache state changes.
   * - A post against a miss in flight
     - Entries in the range are poisoned when the post is accepted. Their
       targets get the fill, and the cache does not take it.
   * - A lookup against a walk that writes its filter block
     - Free: the lookup tests the block as it was or as the walk wrote it.
   * - A post against a sweep
     - They never overlap. ``inv_ready`` stays low from the end of a walk until
       every pending or running sweep has finished.
   * - A bank passing its threshold during a walk
     - The bank sweeps when the walk ends, and the next post waits for it.
   * - The sweep command against a walk
     - The banks sweep after the walk ends, then the seeds load. No post is
       accepted in between.
   * - A write to SEED0 or SEED1
     - Changes only the staged value. The hash changes only at the end of a
       sweep command, never through a threshold sweep.
   * - Hits and a delivery on one port
     - The hits keep the output register and their 9 cycles. The delivery
       enters in a cycle with no hit, at the latest in the gap of its port's
       skipped grant.
   * - Deliveries to a port without credits and to another port, from one bank
       or one miss entry
     - The other port's delivery goes out. The first goes back to its port as a
       replay, and its entry frees once it has no other target.
   * - A replay against a replacement of its line or a post
     - The replay's lookup is an ordinary lookup. It hits, or misses and reads
       the L2 again.
   * - Responses of one port
     - Any order.
   * - A counter write against a counted event
     - The event is counted once, before or after the clear.
   * - AHB against a core reset
     - ERROR, as in the section "Resets".
   * - AHB against its own reset
     - A write in flight may take effect or not.
