Runs
====

Each row is a run that decided something. Slack is at SS in the functional
mode, hold at FF, both with ideal clocks until the clock tree is built. Area
is the standard-cell area without macros. The record of each run is the file
named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001-first-synthesis
     - MISS_ENTRIES 6, 8, 10, 12
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,551 at 6 entries
   * - 002-first-placement
     - MISS_ENTRIES 8, 81,277 cells
     - detailed placement
     - +56.5
     - 0
     - +2.1
     - not routed
     - not routed
     - n/a
   * - 003-placement-six-entries
     - MISS_ENTRIES 6, 71,039 cells
     - detailed placement
     - +30.4
     - 0
     - +0.2
     - not routed
     - not routed
     - 16,426
   * - 004-first-route
     - MISS_ENTRIES 6, 112,099 cells
     - GDS and whole sign-off
     - +36.5
     - 0
     - +12.8
     - none over real tracks
     - 28 router, 407 deck
     - 17,182
   * - 005-change-order-check
     - MISS_ENTRIES 6, 113,548 cells
     - routed base under the change order's limits
     - +36.1
     - 0
     - +7.4 (10 ps uncertainty)
     - n/a
     - n/a
     - 17,338
   * - 006-grid-and-bumps
     - MISS_ENTRIES 6, 115,274 cells
     - GDS and whole sign-off, grid layer by layer
     - +27.2
     - 0
     - +11.8
     - none beyond tracks (91 over the adjusted capacity)
     - 0 router, 0 deck beyond stock classes
     - 17,473
   * - 007-clock-trunk-trial
     - MISS_ENTRIES 6, placed base of 004
     - clock tree, three trunks
     - +1.3 to +14.3
     - 0
     - +8.5 to +9.9
     - not routed
     - not routed
     - n/a
   * - 008-clean-signoff
     - MISS_ENTRIES 6, 117,426 cells, 2:1 die
     - make signoff from a clean checkout, SIGNOFF PASS
     - +34.2
     - 0
     - +11.7
     - none beyond tracks (72 over the adjusted capacity)
     - 0 router, 0 deck beyond stock classes
     - 17,810
   * - 009-change-order
     - MISS_ENTRIES 6, 117,428 cells, change order on the base of 008
     - one ECO round, GDS and whole sign-off of both revisions, SIGNOFF PASS
     - +34.1
     - 0
     - +6.7 (10 ps uncertainty)
     - n/a
     - 0 router, 0 deck beyond stock classes
     - 17,810
   * - 010-placement-trials
     - MISS_ENTRIES 6, nine placements of one netlist and floorplan
     - global routing
     - +23.7 after global routing, G
     - 0
     - +5.2 after the tree, G
     - 80 over the adjusted capacity, G (19 to 1,775)
     - not routed
     - 16,954 after the tree, G
   * - 011-cell-growth-and-hold
     - MISS_ENTRIES 6, layouts of 008 and 014
     - cell listing of every stage, hold ends timed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,810 and 16,990
   * - 012-change-order-on-new-base
     - MISS_ENTRIES 6, 101,648 cells, change order on the base of 014
     - one ECO round to GDS
     - +37.9
     - 0
     - +2.1 (10 ps uncertainty)
     - n/a
     - 0 router
     - 16,999
   * - 013-worst-paths
     - MISS_ENTRIES 6, both revisions of 014
     - worst five paths a mode and check
     - +31.1
     - 0
     - +1.8, +2.1 (10 ps uncertainty)
     - n/a
     - n/a
     - n/a
   * - 014-clean-signoff
     - MISS_ENTRIES 6, 101,526 cells (base), 101,648 (change order)
     - make signoff from a clean checkout, SIGNOFF PASS of both
     - +36.4
     - 0
     - +1.9, +2.1 (10 ps uncertainty)
     - none beyond tracks (114 over the adjusted capacity)
     - 0 router, 0 deck beyond stock classes
     - 16,990 and 16,999
   * - 015-standalone-constraints
     - MISS_ENTRIES 6, views of both revisions of 014
     - hand-off constraints read without sign-off's SDC script
     - equal to the committed constraints
     - 0
     - equal to the committed constraints
     - n/a
     - n/a
     - n/a
   * - 016-release-runs
     - MISS_ENTRIES 6, layouts of 014
     - sign-off with the release bars, both revisions
     - +36.4
     - 0
     - +1.9, +2.1 (10 ps uncertainty)
     - n/a
     - 0 router, 0 deck beyond stock classes
     - 16,990 and 16,999
   * - 017-release-1.0
     - MISS_ENTRIES 6, commit 1ce3687
     - make signoff from a clean checkout with the release bars, SIGNOFF PASS of both
     - +36.4
     - 0
     - +1.9, +2.1 (10 ps uncertainty)
     - none beyond tracks (114 over the adjusted capacity)
     - 0 router, 0 deck beyond stock classes
     - 16,990 and 16,999
   * - 018-power-release-1.0
     - MISS_ENTRIES 6, commit 1ce3687, sign-off output and layout of 017
     - power by class at the workload, TT: 195.0 mW, 79.8 mW of it in the 28 macro clock pins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,990
   * - 019-macro-clock-gates
     - MISS_ENTRIES 6, 71,146 cells, macro clock gates
     - routed base and change order, sign-off power only: 158.9 mW
     - +55.0 (flow)
     - 0
     - +3.4 (flow), +2.0 (change order, 10 ps)
     - none beyond tracks (186 tracks on 184 edges)
     - 0 router
     - 17,043.6
   * - 020-release-1.1
     - MISS_ENTRIES 6, commits 4c33325 (record) and e966077 (release)
     - make -j 8 signoff from a clean checkout, with --record and then the release bars, SIGNOFF PASS of both
     - +60.7
     - 0
     - +4.2, +2.0 (10 ps uncertainty)
     - none beyond tracks (186 tracks on 184 edges)
     - 0 router, 0 deck beyond stock classes
     - 17,044 and 17,057
   * - 021-ci-full-disk
     - MISS_ENTRIES 6, commit b580910
     - CI through the equivalence of the placed netlist, failed on a full disk, then passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,044
   * - 022-spare-base
     - MISS_ENTRIES 6, 71,280 cells with the kept filter test nets, 988 spare cells
     - routed base and change order, sign-off's layout and timing groups in working runs
     - +49.7 (base), +48.8 (change order)
     - 0
     - +3.8 (base), +4.3 and then the change order's rerun at 8 ps (10 ps uncertainty)
     - none beyond tracks
     - 0 router, DRC not run
     - 17,103 and 17,219
   * - 023-metal-only-change
     - MISS_ENTRIES 6, the base of run 022, and the patched RTL for the third revision
     - change order with hold at FF in its own session, metal-only change; sign-off's layout and timing groups of the change order, power and IR with MODE set
     - +49.6 (change order)
     - 0
     - +6.0 (change order, 10 ps uncertainty)
     - none beyond tracks
     - 0 router
     - 17,221 (change order)
   * - 024-release-1.2-record
     - MISS_ENTRIES 6, commit c90555f, three revisions
     - whole sign-off of each revision with --record on the working layouts of runs 022 and 023; views and project checks
     - +49.7 (base), +49.6 (change order), +48.7 (metal-only change)
     - 0
     - +3.8 (base, 5 ps), +6.0 (change order and metal-only change, 10 ps)
     - none beyond tracks
     - 0 router, 0 deck beyond stock classes
     - 17,103, 17,221 and 17,221
   * - 025-delivery-isolation
     - MISS_ENTRIES 6, 71,958 cells, the mended delivery path, three revisions
     - every layout rebuilt from the mended RTL; whole sign-off of each revision with --record; views and project checks
     - +52.0 (base), +51.9 (change order), +51.9 (metal-only change)
     - 0
     - +3.9 (base, 5 ps), +6.0 (change order, 10 ps), +6.0 (metal-only change, 10 ps)
     - none beyond tracks
     - 0 router, 0 deck beyond stock classes
     - 17,274, 17,369 and 17,369
   * - 026-replay-slots
     - MISS_ENTRIES 6, 76,268 cells, replay slots, three revisions
     - every layout rebuilt with the replay slots and the new spare placement; whole sign-off of each revision with --record; views and project checks
     - +51.2 (base), +51.2 (change order), +51.3 (metal-only change)
     - 0
     - +1.4 (base, 5 ps), +6.0 ps (change order, 10 ps), +5.8 (metal-only change, 10 ps)
     - none beyond tracks
     - 0 router, 0 deck beyond stock classes
     - 18,072, 18,183 and 18,183
   * - 027-meco-proof
     - the metal-only change's hand-off netlist of runs/026
     - equivalence with the patched RTL, with the spare flops named in the hints, and its self-test on a wrong netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 028-release-1.2
     - MISS_ENTRIES 6, 76,268 cells, three revisions, commit 86d2e6e
     - make -j 8 signoff from a clean clone with the release bars: three layouts rebuilt byte for byte, project checks, both hand-off proofs, whole sign-off of each revision
     - +51.2 (base), +51.2 (change order), +51.3 (metal-only change)
     - 0
     - +1.4 (base, 5 ps), +6.0 (change order, 10 ps), +5.8 (metal-only change, 10 ps)
     - none beyond tracks
     - 0 router, 0 deck beyond stock classes
     - 18,072, 18,183 and 18,183
   * - 029-proof-selftest
     - the metal-only change's hand-off netlist of a clean rebuild of commit 2f5ac74
     - the proof's self-test on wrong copies, with and without both resets held at the start, at 2, 4 and 8 host threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 030-signoff-9103343
     - MISS_ENTRIES 6, three revisions, commit 9103343
     - make -j 8 signoff from a clean clone with the release bars: layouts equal to a rebuild of 2f5ac74, project checks, both hand-off proofs and the self-test from reset, base and metal-only sign-off; the change order's sign-off killed for memory by a second sign-off started beside it
     - as runs/028
     - 0
     - as runs/028
     - none beyond tracks
     - 0 router, 0 deck beyond stock classes
     - 18,072, 18,183 and 18,183
