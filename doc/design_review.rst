=====================
tex_l15 design review
=====================

The plan was reviewed before design work by reviewers who had no part in it and
read only the statement of work and the plan. They worked concrete cases
through it and reported the faults they could show, each with its failing case.
The plan was then fixed. Findings R1 to R13 come from that review, and C1 to C4
from a second review of the fixed plan. Findings L1 to L7 come from a review of
the outline, power grid and clock tree sections after layout results changed
them, by a reviewer who read only the statement of work and those sections.
Findings F1 to F7 come from a review of the signed-off layouts of both
revisions and of the hand-off, made from the repository and the layout
pictures with no flow run. Findings F8 to F11 come from the review of release
1.0.

Each finding is covered by a bench run, named by its ``+test``, or by a run
record in runs/. Figures in the failing cases are those of the plan and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A port streams hits with ``rsp_ready`` high. A credit returns at the
       E9 handshake and is used by a grant in cycle 10, so eight credits give
       eight grants in nine cycles and the block returns 3.56 sectors a cycle.
     - serious
     - Nine credits and nine sectors of storage a port, output register
       included. ``rsp_ready`` acts on the output register directly.
     - ``+test=workload``, ``FIGURE sectors_per_cycle`` at least 3.98
   * - R2
     - Eight misses from one port hold all its credits for an L2 round trip.
       If a miss gave its credit back instead, a delivery held with
       ``rsp_ready`` low would overfill the return storage and lose a hit.
     - serious
     - A lookup that misses returns its credit at E4. A delivery takes a
       credit of its port before it enters the output stage.
     - ``+test=review``, with ``rsp_ready`` low while hits and deliveries
       collide, and with one port keeping every entry of a bank busy
   * - R3
     - Seven entries of a bank are busy and four ports send it four absent
       sectors in four cycles. The first takes the last entry and three miss
       with nowhere to wait. Stalling the pipeline would block the allocation
       writes that free entries, and the bank would deadlock.
     - serious
     - A bank grants a lookup only while its free entries exceed its lookups
       in cycles 2 to 5. Allocation writes never wait on this reservation.
     - ``+test=review``, every entry of one bank busy and four ports streaming
       misses into it, and the pipeline model's deadlock check
   * - R4
     - A walk of one granule every two cycles takes every slot of every bank.
       A post of 2,025 granules stops all lookups for 4,050 cycles.
     - serious
     - The walk takes idle slots and at most one lookup slot in four, at most
       8 cycles a granule. The active range keeps lookups correct meanwhile.
     - ``+test=review``, a long post while four ports stream hits, measuring
       the lookup rate and the time ``inv_ready`` stays low
   * - R5
     - Bank epoch 40, a post takes 41 and the threshold is passed mid-walk. A
       sweep sets the epoch to 0, the walk goes on writing 41, and every fresh
       line in those blocks tests stale on each hit.
     - serious
     - A sweep never overlaps a walk. A bank passing its threshold sweeps when
       the walk ends, and no post is accepted before that sweep ends.
     - both models, and ``+test=review`` with a post that sets more bits than
       the threshold
   * - R6
     - A fill writes line M into way 2 of a set, evicting V, with its data at
       E4 and its tag at E5. The next slot looks up V, reads the old tag and
       returns M's sector as V's.
     - serious
     - A fill writes tag and data at the same edge. Every tag write is
       forwarded to each lookup that read the set before the write became
       readable.
     - pipeline model, and ``+test=review`` with a fill followed in the next
       slot by a lookup of the evicted line
   * - R7
     - Port 0 streams hits and a delivery from bank 1 takes the output
       register at E8 by round robin. The waiting hit hands over at E10 and
       every hit behind it slips a cycle.
     - serious
     - Hits always take the output register. A delivery makes its port skip
       one grant. The 9 cycles hold for a request granted in the cycle after
       its handshake, and waits for the grant are counted separately.
     - ``+test=workload``, ``FIGURE hit_latency_cycles`` at most 9, and
       ``+test=review`` with port 0 taking deliveries from bank 1 between hits
   * - R8
     - Entry 0 of bank 0 has a read out when the core is reset. A new miss
       takes entry 0 with the same ID, and the old fill lands as the new
       sector.
     - serious
     - The L2 side is reset with ``rst_core_n`` or drained before it, a rule
       of the interface. The bench's L2 model drops its reads on a core reset.
       A fill for no waiting entry is dropped and counted.
     - ``+test=resets``, the core reset alone in mid-traffic
   * - R9
     - ``rst_core_n`` falls between E0 and E1. With two synchronizer stages
       every flop is cleared at E3, but ``l1_0_req_ready`` is still high in
       cycle 3, so a request completes its handshake and is lost.
     - serious
     - A three-flop synchronizer. The port handshake registers are reset from
       the second stage and the rest from the third.
     - ``+test=reset_cycles``, the core reset asserted in each cycle of a
       transfer
   * - R10
     - ``hresetn`` rises after edge H0 and a write is sampled at H1. Behind a
       synchronizer the slave is still in reset and drops the write with OKAY.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain, timed as an
       ``hclk`` input, with no synchronizer.
     - ``+test=resets``, a write in the first cycle after ``hresetn`` rises,
       read back
   * - R11
     - About 2,300 macro input nets are repaired at the fast corner against
       the RAMs' 50 ps hold and stop within one buffer delay of the margin.
       Raising the hold uncertainty by 5 ps touches about 2,800 instances,
       more than 3% of the block.
     - serious (estimate)
     - The base repairs hold to 10 ps of slack at both corners and in both
       modes, and slew toward 90 ps where that costs little.
     - runs/009-change-order.rst: on the routed base with 10 ps of hold
       uncertainty no hold end fails and 3 pins are over 90 ps, and the change
       order's one round touches 7 cells of the 3,522 allowed
   * - R12
     - Four columns of 96.5 um leave about 9 um beside bank 0 in the south
       band, too narrow for taps and the registers' logic.
     - minor
     - The AHB slave, bridge, registers and synchronizers sit at the west end
       of the north band, with the west pins above the data RAM.
     - floorplan check in CI, pin sides and keep-outs
   * - R13
     - A data RAM clocked 50 ps late needs 105 ps of minimum delay on locally
       launched inputs at the slow corner, where a scan flop gives about
       85 ps.
     - minor
     - The RAM clock pins hang on the register tree with no intended skew.
     - runs/004-first-route.rst, hold +12.7 ps at FF in both modes
   * - C1
     - A fill writes one way of a tag word at the edge at which a lookup reads
       the set. Only the written way was forwarded, but the RAM returns the
       whole 64-bit word undefined, so the other way of the word was read as
       garbage.
     - serious
     - The whole tag word is forwarded. The RAM model returns unknowns for the
       whole word on such a collision.
     - ``+test=cases`` and the pipeline model
   * - C2
     - A fill landed during a sweep and kept its fill epoch. The sweep set the
       bank epoch to 0, the line was written later with the old, higher
       epoch, and later posts did not catch it.
     - serious
     - When the bank epoch is set to 0, the fill epoch of every occupied entry
       is cleared, those with landed data included. Lookups and allocation
       writes drain before a sweep starts.
     - ``+test=cases`` and both models
   * - C3
     - A post was accepted in the cycle in which a threshold sweep started.
       The sweep then set the bank epoch to 0 and the post's epoch no longer
       marked anything.
     - serious
     - ``inv_ready`` stays low from the end of a walk until every pending or
       running sweep in all banks has finished.
     - ``+test=cases`` and both models
   * - C4
     - A reset of one side of the register bridge changed its payload while
       the other side was sampling it, so a transfer used a wrong address or
       data.
     - serious
     - Payload registers are not reset and load only when a transfer or
       response starts. Only the request, acknowledge and state registers are
       reset.
     - ``+test=reset_cycles``, each reset in each ``hclk`` cycle of a register
       write
   * - L1
     - The drop is measured from the assumed bumps, and the parent's grid
       adds its own. A mesh model with bumps 86.4 um apart gives 15 to 23 mV
       on M8 and M9 alone, against 21 mV for the whole 3%.
     - serious
     - The bump array is an integration requirement of the block. The drop
       measured from it is the block's part, and the parent must deliver the
       supply to those points within what the block leaves of the 3%.
     - sign-off ``ir`` fed at signoff/tex_l15.bumps.toml, and ``make bumps``
   * - L2
     - Counted from the ideal clock at the pin, 300 ps of insertion delay
       with its 5% derate leaves the L2 outputs 90 ps of their cycle.
     - serious
     - The specification states that port budgets count from the clock at
       the port registers, as sign-off measures them, and gives the insertion
       delay that the parent must allow for. The Liberty views carry it.
     - sign-off ``slack`` with the port budgets, and ``make views``
   * - L3
     - The core is 2:1 but the die was 412.128 by 208.440 um, 1.977:1.
     - minor
     - The west and east margins grow to 4.536 um, for a die of 416.880 by
       208.440 um.
     - ``make check-floorplan`` (outline), sign-off ``goals``
   * - L4
     - The section gave no corner or voltage for the drop, and 3% at
       0.63 V is 18.9 mV.
     - minor
     - The drop is judged at the typical corner, 0.7 V, where sign-off
       measures power.
     - sign-off ``ir``
   * - L5
     - The macro loads add the Liberty models' power to the specification's
       figures, so a tag RAM counts 7.3 mW rather than 1.5 mW.
     - minor
     - The specification states sign-off's method and marks the macro loads
       as estimates of abstract models.
     - sign-off ``power``
   * - L6
     - The mesh covers 59% of M8 and M9, not a third, and the M6 and M7
       straps about 5%, not 7%.
     - minor
     - Figures corrected.
     - none needed
   * - L7
     - The section derived no drop for the grid it describes.
     - minor
     - The measured drop of the routed block is given with its run.
     - runs/008-clean-signoff.rst
   * - F1
     - The placed picture of run 008 showed nearly all logic in the middle
       third of the north band. The registers of L1 port 0 had their median
       74 um east of their pin group and those of port 3 42 um west of theirs,
       while the specification placed each port slice under its pins and
       each bank front over its column.
     - serious
     - Fences by the data flow were tried: port registers at their pins,
       whole port slices under their pins, and bank fronts over their
       columns. Each lost on wire length, overflow, slack and power, because
       the crossbars join every port to every bank. The cluster is kept at a
       density derived from the cell area (0.45 for 0.62), and the
       specification's section "Placement" describes it with the figures.
     - runs/010-placement-trials.rst
   * - F2
     - The routed base held 117,426 cells against 70,918 synthesized, and
       38,000 of the added cells were explained nowhere.
     - serious
     - The growth is broken down by flow step and kind of net by ``make
       growth``. Timing-driven placement had kept 31,241 buffers of its own
       repair. It now keeps none, and the base holds 101,526 cells.
     - runs/011-cell-growth-and-hold.rst
   * - F3
     - Hold repair added 8,490 buffers, and its last round added 3,464 for 5
       ends under its margin.
     - minor
     - Every hold repair pads only the ends under its margin, and the margin
       is 5 ps. The base holds 1,342 hold buffers (0.67% of cell area), 389
       of them on scan links. Each is placed by end class, mode and corner.
     - runs/011-cell-growth-and-hold.rst
   * - F4
     - No run record gave the worst paths of the final layouts.
     - minor
     - ``make worst-paths`` writes the five worst setup paths of each mode at
       SS and the five worst hold ends at FF, split into cell, wire, macro,
       port and clock terms, for either revision.
     - runs/013-worst-paths.rst
   * - F5
     - Sign-off counted 14 exceptions over 1,472 endpoints, and no document
       said which.
     - minor
     - The specification's section "Timing exceptions" lists each with its
       endpoints. None covers a path inside one clock.
     - sign-off ``sdc`` and ``record``
   * - F6
     - The Makefile named the equivalence tool's folder variable, and a run
       record quoted the tool's log line.
     - minor
     - Both moved under tool-neutral names; the tool's names stand only in
       tools/.
     - none needed
   * - F7
     - The hand-off SDC sourced sign-off's SDC script by an absolute path, so a
       parent's timer without that installation stopped at its first line.
     - serious
     - ``make views`` writes each mode's constraints as plain SDC, with the
       change order's folded in for its revision and the reference pins'
       clock arrivals noted. ``make views-check`` reads them in an OpenROAD
       session without that script and compares setup and hold with the
       committed constraints.
     - runs/015-standalone-constraints.rst, and again on the release in
       runs/017-release-1.0.rst
   * - F8
     - ``make -j 8 signoff`` in a clean clone of release 1.0 stopped at once:
       the change order's first stage needed the routed base database, which
       no rule made. The serial make passed only because the views came first.
     - serious
     - The routed base database is a target of the rule that finishes the
       base, beside its DEF and GDS.
     - the release 1.1 runs, made with ``make -j 8 signoff`` from a clean
       checkout (runs/020-release-1.1.rst)
   * - F9
     - The bank wrote both tag RAMs on every lookup, with a zero mask unless a
       line was dropped, and clocked both data RAMs although a sector read
       enables one. At the workload neither does work in nearly every cycle,
       and their clock pins drew about 34 mW of the 195.0 mW.
     - serious (power)
     - Macro clock gates on the data RAM clocks and the tag RAMs' write
       clocks, with the write enable narrowed to a superset of the writes
       (specification, sections "Clock gates" and "Power at the workload").
     - runs/018-power-release-1.0.rst, runs/019-macro-clock-gates.rst
   * - F10
     - The README gave the power target as an estimate of 103 to 123 mW
       against 195.0 mW measured and said nothing of the gap. The estimate
       left out the macros' Liberty power.
     - minor
     - The specification derives the power by class, with the 79.8 mW of the
       28 macro clock pins, and gives release 1.1's estimate beside release
       1.0's figure. The README's power row names the goal and both figures.
     - runs/018-power-release-1.0.rst
   * - F11
     - No check covered the stability of the bridge's payload while its
       request crossed between ``hclk`` and ``clk_core``, and sign-off's
       crossing check does not judge data stability.
     - minor
     - Assertions in the core half of the bridge and in the AHB slave fail
       when the request payload or the response data change while they are
       taken. They are named beside the max-delay bound in the
       specification's section "Timing exceptions".
     - every bench run with AHB-Lite traffic, and ``make
       bridge-payload-selftest``, which sees each fail on a mutated bridge

The counterexamples of the Murphi models are replayed at the ports by
``+test=murphi`` and listed in *tex_l15 specification*, section "Model
checking".

Release 1.1
===========

The macro clock gates change the clocking, so the changed plan was reviewed
again. Findings R1 to R4 of this table come from the review of the work order
for release 1.1 and have their own numbering. Findings V1 to V6 come from a
reviewer who read only the statement of work and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tag write moved one cycle later, to wait for the tag compare, meets
       the next slot's write on the one write port, and a read of the same
       set that the forward path does not cover (the macro model returns X).
     - serious
     - Every tag write stays at the end of the compare cycle. The write gate
       opens on a superset that does not wait for the compare:
       initialization, a sweep's test write, a fill, or a lookup in the active
       range or with a positive filter test. An assertion checks that every
       write with a mask finds its write clock open.
     - every bench run; ``make tag-write-gate-selftest`` sees the assertion
       fail 338 times in ``+test=review`` on a gate without the filter term
   * - R2
     - The clock tree scripts took every SRAM clock pin off its net and
       checked that it had been on ``clk_core``. On a gated net they would
       stop, or put the pin back ungated.
     - serious
     - The scripts keep each pin's net. An ungated pin gets a new buffer, a
       gated pin keeps its own gate, and a tag RAM's read and write clocks
       keep their own drivers. They stop where a gated net has no gate, where
       a gate is not clocked from ``clk_core``, or where a clock is left
       without a driver.
     - runs/019-macro-clock-gates.rst (the 28 clocks and their drivers), and
       sign-off's ``equiv`` of the routed netlist
   * - R3
     - An ICGx1 drives a macro clock pin alone at about 179 ps and 357 ps of
       slew at SS, over both transition limits, and a macro clocked that late
       needs about 234 ps of minimum delay on some 3,200 inputs.
     - serious
     - The gate is an ICGx8DC in SLVT (32 ps and 42 ps of slew at SS into
       30 fF), placed beside the nearest register leaf buffer and fed by a
       branch buffer twin of that leaf's parent, so that the macro is clocked
       with its flops.
     - runs/019-macro-clock-gates.rst (gate slews and macro clock arrivals on
       the routed base), sign-off ``clocks`` and ``electrical``
   * - R4
     - With the power row pending, ``make signoff`` with the release bars
       fails, since nothing may be open.
     - minor
     - If the goal were missed after three attempts, the release run would be
       a plain ``make signoff`` that ends SIGNOFF OPEN with only that row, and
       release 1.0 would stay the signed-off release.
     - runs/020-release-1.1.rst
   * - V1
     - The specification still named release 1.0's RTL freeze and its change
       order figures, so a change order proved against that RTL could not
       hold for release 1.1, whose clock pins differ in every idle cycle.
     - serious
     - Release 1.1 is a new base. Its RTL freeze commit is named, the base is
       rebuilt, the change order runs again on it, and its 3% is counted on
       the new base's cells. Release 1.0 figures are marked as such.
     - runs/019-macro-clock-gates.rst, runs/020-release-1.1.rst
   * - V2
     - The gates' clock pin slews were given only into an assumed load, with
       no figure at SS for the branch nets, which the change order cannot
       repair since its clock tree is frozen.
     - serious
     - The slews at every gate's clock pin and output and at every branch
       buffer were read on the routed base at SS, TT and FF.
     - runs/019-macro-clock-gates.rst, and the change order's rounds, which
       fail over 90 ps at any corner
   * - V3
     - The section on the threshold mix said that clock buffers are RVT,
       while the tree is SLVT and the new gates are SLVT.
     - minor
     - The section is corrected. The SLVT share counts every clock cell.
     - ``make check-vt`` in the release runs
   * - V4
     - The exception table counted 65 clock gates, which does not fit release
       1.1.
     - minor
     - The specification gives the 81 gates by class, and the table counts
       them.
     - sign-off ``sdc``
   * - V5
     - An assertion on lookups alone would miss a fill whose write gate did
       not open: the data RAM takes the sector, the tag keeps its old word,
       and the next request misses and refetches correct data, so the bench
       still passes.
     - minor
     - The assertion checks every write with a mask, whatever its source, in
       each tag RAM. No cover statement was added for each enable term.
     - every bench run (``+test=cases`` and ``+test=random`` fill and drop)
   * - V6
     - The power section rounded the duty cycles differently from one line to
       the next (4.2 against 4.3 mW).
     - minor
     - The savings are those that the record computes from each pin's
       measured duty cycle.
     - runs/018-power-release-1.0.rst

Release 1.2
===========

The spare cells and the metal-only change were reviewed before any script was
written. Findings R5 to R9 of this table come from the review of the work
order for release 1.2 and continue the numbering of release 1.1's table.
Finding F12 comes from the review of release 1.1. Findings W1 onwards come from
a reviewer who read only the statement of work and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5
     - Line L has sector 0 at fill epoch 3, and a post of epoch 4 stamps L's
       block but sets none of L's bits. With the bit set, a sweep that tests
       unforced keeps L at epoch 0 and clears the block, and a fill of sector
       1 at epoch 4 keeps sector 0 by the unforced test, so stale data hits.
       A model written from the same text agrees, so the bench passes.
     - serious
     - The force applies to every test of a present line (the lookup's, the
       fill's other-sector test and the sweep's), never to the walk's bit
       setting, and each case has a test.
     - ``+test=mode`` of the patched bench
   * - R6
     - A forced test is positive in every lookup, so the tag write gate opens
       in every lookup: about 18.5 mW more at the workload with the bit set
       (about 177 mW against the goal of 170), and VSS drop back toward 2.2%.
     - serious
     - Power and IR drop at the workload with the bit set are measured and
       given beside the goal's figure, which is taken with the bit clear.
     - run record of the third revision's power with the bit set
   * - R7
     - The tree builder stops on a dont_touch flop, dont_touch keeps hold
       repair off the scan hops into and out of spare flops, and it blocks
       the change from reconnecting D.
     - serious
     - Spare flops stay free of dont_touch through the tree and repair, and
       only spare gates and ties are dont_touch. A check after each stage
       shows every spare kept its master and place.
     - ``flow/spare_check.tcl`` in each stage, run records of the base
   * - R8
     - The change order ends at +2.0 ps of hold at FF with 10 ps, the metal
       change adds no cell, and the incremental router also moves neighbouring
       nets and clock wires, which the frozen clock tree check does not see.
       A 3 ps shift at a macro input fails hold with nothing to repair it.
     - serious
     - The changed nets are routed with every other net held as special
       wiring from the DEF, and spliced back. The change order repairs hold
       to at least 5 ps of slack at FF beyond its 10 ps, and fails otherwise.
     - run records of the change order and the metal change
   * - R9
     - Writing 1 to CONTROL to start a sweep would clear a bit 1 in the same
       word, and a read-modify-write during a command writes bit 0 back as 1
       and can start a second command.
     - minor
     - The bit has its own word, MODE at 0x014, bit 0.
     - ``+test=mode`` (CONTROL writes leave MODE unchanged)
   * - F12
     - The miss table's assertion that a lookup finds an entry fired from a
       random start state before the core reset took effect, in 11 of 2,000
       seeds of ``+test=resets``.
     - minor
     - The assertion is guarded by the reset having taken effect, and checks
       as before after it.
     - the 2,000-seed probe, a mutated miss table, and the base's netlist
       compared before and after
   * - W1
     - Every spare gate was a x1 cell. At SS a x1 NAND2 or NOR2 reaches 90 ps
       of rise time at about 7 fF and the spare flop at about 5 fF, while the
       gate that replaces the lookup's filter test drives six to nine inputs
       and about 30 um of wire (about 11 fF, 135 ps), and nothing can be
       resized afterwards.
     - serious
     - Each cluster also holds ``NAND2x2`` and ``NOR2x2``. The mapping
       refuses a spare over its load limit (6 fF for x1, 12 fF for x2,
       4.5 fF for the flop, 25 fF for ``BUFx4``), and the change netlist puts
       a ``BUFx4`` where a load is over it. Every net that the change cuts or
       joins is timed for setup before mapping, and sign-off times slew.
     - run record of the metal change (slew before and after)
   * - W2
     - The plan found the sweep's filter test by its fan-in, but synthesis had
       merged it with the epoch compare, so no net carried it. Forcing it
       would take a 7-bit compare of about 20 spare gates a bank in a chain
       across clusters, or a gate on each valid-bit write mask net, which ends
       the block's worst path (+60.7 ps at SS).
     - serious
     - The base names the lookup's and the sweep's filter tests in each bank
       (``filter_positive``, ``test_positive``) and keeps them as nets
       through synthesis, with no change of function. The flow checks that
       both exist, and the change cuts each at its driver.
     - the base's synthesis and layout records, and the metal change's
       mapping table
   * - W3
     - The window of the bit was given by the cycle of a bank's test, which
       the ports do not show. A lookup accepted before the write but queued
       behind a 325-cycle sweep tests long after the OKAY response, so a bench
       either fails it falsely or accepts either value for every lookup
       accepted before the OKAY, and then passes a bank that applies the bit
       hundreds of cycles late.
     - serious
     - The window is given in port terms from X, the first ``clk_core`` edge
       after the OKAY response, for lookups, fills and sweep ways. The model
       switches at X, and a test queues a lookup behind a sweep.
     - ``+test=mode`` of the patched bench
   * - W4
     - The interface said that the bit changes no throughput. With it set, one
       post of 256 granules stamps about 63 of 64 blocks, so about 98% of
       present lines miss on their next lookup and refill through the one L2
       port, and those fills add writes that the 18 mW estimate leaves out.
     - minor
     - The interface says that the slot rate and the hit latency of a hit are
       unchanged and that hits on older lines become misses. The power goal
       stands with the bit clear, the 3% IR limit in both states, and power
       and IR drop are measured with the bit set.
     - run record of the third revision's power with the bit set
   * - W5
     - Every spare flop was on ``clk_core``, so a metal fix that needs a state
       bit in the AHB slave would have made a new clock crossing.
     - minor
     - The clusters over the AHB slave and the ``hclk`` half of the bridge,
       at least two, take their flop on ``hclk``, on chain 15.
     - ``flow/spare_check.tcl``, and the base's spare counts
   * - W6
     - Spares taken by the change still carry their spare names, so the
       spare check would fail on every used spare of the third revision.
     - minor
     - Names stay as they are, since the frozen base layers compare cells by
       name. The check exempts the spares in the mapping table and checks
       them against it. Equivalence matches registers by function.
     - ``flow/spare_check.tcl`` on the third revision, sign-off ``equiv``
   * - W7
     - The change order's worst slew is 84.4 ps against 90. A new wire on the
       next track for 50 um adds about 2.5 fF to a x1-driven neighbour and can
       take it past the limit, which no repair can take back and the frozen
       table does not see.
     - minor
     - Planned: a double-spacing rule on the changed nets. It did not
       converge in the held-net routing, so the changed nets take the normal
       rule, sign-off times every net with its new neighbours, and an
       OpenROAD check allows no new marker around the changed nets.
     - sign-off ``slack`` and ``electrical`` of the third revision, the
       routing stage's marker comparison

Delivery isolation
==================

Finding D1 was found in the RTL of release 1.2 after its record run. The mend
changes the return path's flow control, so it was reviewed by a reviewer who
had no part in it and read the statement of work, the changed sections and the
RTL. Findings D2 and D3 come from that review, which also ran a
credit-conservation monitor beside the bench. Finding D4 was found in the
mended RTL. Its fix adds the replay slots, and a second reviewer with no part
in it reviewed the fix in the same way, with monitors of credits, targets and
replay slots and a stress run of one to three stalled ports. Finding D5 comes
from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Port 0 holds ``rsp_ready`` low with its nine credits spent, and bank 1
       offers it a delivery. The bank's one delivery register holds that offer,
       so port 1's fill on bank 1, or port 1's target behind port 0's in the
       same miss entry, is not delivered while port 0 stays stalled, and with
       enough such misses every entry of bank 1 stays busy and the bank closes
       to every port.
     - serious
     - A port flags itself blocked when it has no free, reserved or kept
       credit. A bank offers a blocked port no delivery and withdraws a
       standing delivery offer to it, so the register serves other targets
       (the blocked port takes its own sectors back as replays, finding D4),
       and a port keeps one credit for a delivery that waits for it.
     - ``+test=review`` (the two delivery isolation cases)
   * - D2
     - A bank loads an offer for port 1 in the cycle that port 1 spends its
       last credit, and withdraws it. The port still skips a grant and
       reserves a credit returned in that cycle, the gap passes unused, and
       the next offer waits for a cycle without a hit, which a port streaming
       hits need not give.
     - serious
     - A port with a reserved credit and a standing offer that no gap will
       reach skips a grant again, so the offer enters within six cycles.
     - ``make delivery-gap`` and its self-test, which fails on a port slice
       that never skips again; the review's credit-conservation monitor over
       review, workload, random, cases and stress runs, which the repository
       does not keep (runs/025)
   * - D3
     - ``+test=review +seed=2`` reports a hit latency of 10 cycles in R7: the
       grant waited one cycle because the bank's miss-entry reservation held
       lookups, which the specification counts apart from the hit latency, but
       the bench counts only entries with an L2 read issued or a fill landed.
     - minor
     - None in the design. The bench's estimate of busy entries also counts
       open requests for sectors that are not resident, since a miss takes
       its entry before its L2 read leaves, so such a sample is set aside.
     - ``make review-seed-2`` in CI
   * - D4
     - Port 0 holds ``rsp_ready`` low and misses on six sectors of bank 1, and
       each miss gives its credit back at E4. It then spends its nine credits
       on hits. When the fills land their deliveries wait for port 0's
       credits, all six entries of bank 1 stay busy, and the bank's
       reservation closes it to every port: port 1's hit and miss on bank 1,
       and port 2's request to bank 3 queued behind its hit on bank 1, are not
       answered while port 0 stays stalled.
     - serious
     - Each miss is promised one of its port's six replay slots, or keeps its
       credit when all six are promised. A blocked port is offered its
       waiting sectors as replays: it takes address and ID into a slot, the
       entry drops the target and frees, and the port looks the request up
       again once it has a credit. A replay's lookup is not counted.
     - ``+test=review`` (the third delivery isolation case); ``make
       replay-queue`` and its self-test, which fails on a port slice that
       writes every replay into its first slot
   * - D5
     - The first form of the fix also told the banks which ports had a replay
       slot promised, masked the targets of a blocked port without one, and
       withdrew a replay offer to it. A blocked port has no free, reserved or
       kept credit, so each target it has in the banks holds a promised slot,
       and a blocked port without one has no target. The mask and the
       withdrawal never acted in any run, which makes them logic that serves
       no function.
     - minor
     - The signal, the mask and the withdrawal term were removed before
       layout. An entry hands out its lowest pending target.
     - the review's monitors over review, workload, random, cases, resets and
       its stress runs, which the repository does not keep (runs/026)
