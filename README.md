# tex_l15

tex_l15 is the texture L1.5 cache of one shader array: four L1 ports, four
address-interleaved banks of 16 KB with a blocked Bloom filter each, an L2
port with six miss entries a bank, an invalidation port that posts address
ranges, and AHB-Lite registers on their own clock. It is built in ASAP7 for
1.06 GHz as one flat level with 20 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and what a parent needs of
both revisions is in [doc/integration.rst](doc/integration.rst).

![Placed layout](doc/images/placed.png)

The picture shows the placed base of release 1.2 (runs/026): the four bank columns of data,
tag and filter RAMs in the south band, the logic in the north band, the wide
interfaces on the north edge and AHB-Lite, clocks, resets and scan on the
west edge. [doc/images/routed.png](doc/images/routed.png) shows its signal
wiring above M3, and [doc/images/meco.png](doc/images/meco.png) the metal-only
change: the 48 spares that it uses in red, the other spares in grey and its
87 nets in blue.

## Status

Release 1.2 is the current release: commit `86d2e6e`, whose release run
signed off all three revisions (runs/028). Release 1.1 gated the clocks of the
data RAMs and of the tag RAMs' write ports, which brings the power at the workload from
195.0 mW to 158.9 mW against the specification's goal of at most 170 mW, and
kept every other target. Its RTL was frozen at commit `f04809e`. The
outline is the one frozen with release 1.0's RTL: a core of 407.808 x 204.120
um and a die of 416.880 x 208.440 um (86,894.5 um2), 2:1, at 46% utilization.
Releases 1.0 and 1.1 have two revisions: the base (`tex_l15`) and the change
order (`tex_l15_eco`), which raises the hold uncertainty to 10 ps and tightens the
transition limit to 90 ps. Releases 1.0 and 1.1 have a fault at the L1
ports (findings D1 and D4 of the design review): a port that holds
`rsp_ready` low can hold back another port's deliveries from the same bank,
and with its own misses keep every miss entry of a bank busy, which closes
that bank to every port. Release 1.2 mends it.

| Release | Commit | Base | Change order | Power at the workload | Run |
|---|---|---|---|---|---|
| 1.2 | `86d2e6e` | `SIGNOFF PASS tex_l15: 28 passed` | `SIGNOFF PASS tex_l15_eco: 29 passed`; metal-only change `SIGNOFF PASS tex_l15_meco: 29 passed` | 159.1 mW | runs/028 |
| 1.1 | `e966077` | `SIGNOFF PASS tex_l15: 29 passed` | `SIGNOFF PASS tex_l15_eco: 30 passed` | 158.9 mW | runs/020 |
| 1.0 | `1ce3687` | `SIGNOFF PASS tex_l15: 29 passed` | `SIGNOFF PASS tex_l15_eco: 30 passed` | 195.0 mW | runs/017 |

Release 1.1 is `make -j 8 signoff` from a clean checkout of commit
`e966077`. It rebuilt both revisions to GDS and the hand-off views,
passed every project check on both, and ran sign-off with the release bars on
each, with every recorded figure equal to runs/signoff.csv, which the record
run of commit `4c33325` wrote. CI passed at that commit in 884 s. Its
figures are in run 020. What changed from release 1.0 is in the specification's sections "Clock gates",
"Power at the workload" and "Clock tree", and in runs/018 to 020.

Release 1.2 mends the L1 port
fault, so that a port that holds `rsp_ready` low delays only its own
responses: a delivery waits only for a credit of its own port, and a blocked
port takes its waiting sectors back as replays into six replay slots, so it
keeps no miss entry busy (*tex_l15 interface*, section "L1 ports", and
findings D1 to D5). It puts 1,066 spare cells into the base in 82 clusters,
keeps each bank's two filter test nets through synthesis, runs the change
order on the new base with hold at FF repaired in a session of its own to 5 ps
beyond its 10 ps uncertainty, and adds a third revision, `tex_l15_meco`: the
MODE register's force filter positive bit (*tex_l15 interface*, section
"Force filter positive"), made in the metal layers alone from 48 spares on the
change order's routed database. The plan is in the specification's section
"Release 1.2: spare cells and a metal-only change". The record run (runs/026)
rebuilt the three layouts from the files of commit `6004fa7`, signed off all
three revisions and wrote their figures to runs/signoff.csv. The release run,
`make -j 8 signoff` from a clean checkout of commit `86d2e6e` with the release
bars, rebuilt the same three layouts byte for byte, passed every project check
and both proofs of the hand-off netlists, and signed off all three revisions
with every recorded figure equal (runs/028). The metal-only proof's self-test
now holds both resets at its start (runs/029), and `make -j 8 signoff` from a
clean checkout of commit `9103343` passed every project check, both proofs and
that self-test, and signed off the base and the metal-only change. The change
order was not signed off in that run, because a second sign-off started beside
it ran the machine out of memory (runs/030). The pending list is empty. The
metal-only changes of earlier layouts stay outside the build and CI:
`eco/layout-025/meco_change.v` runs at commit `d057361` (runs/025) and
`eco/layout-024/meco_change.v` at commit `21c6c80` (runs/022 to 024).

| Release 1.2, record run (runs/026) and release run (runs/028) | Base `tex_l15` | Change order `tex_l15_eco` | Metal-only change `tex_l15_meco` |
|---|---|---|---|
| Verdict | `SIGNOFF PASS tex_l15: 28 passed` | `SIGNOFF PASS tex_l15_eco: 29 passed` | `SIGNOFF PASS tex_l15_meco: 29 passed` |
| Setup at SS, func and shift | +51.2 ps, +152.3 ps | +51.2 ps, +152.2 ps | +51.3 ps, +150.4 ps |
| Hold at FF, both modes | +1.4 ps (5 ps uncertainty) | +6.0 ps (10 ps) | +5.8 ps (10 ps) |
| Hold at SS | +15.2 ps | +10.2 ps | +10.2 ps |
| Worst slew at SS, limit | 117.1 ps of 120 | 85.5 ps of 90 | 85.5 ps of 90 |
| Power at the workload | 159.1 mW | 159.2 mW | 159.2 mW, 176.3 mW with MODE set |
| IR drop VDD, VSS | 1.50%, 2.99% | 1.50%, 2.99% | 1.50%, 2.99%; 1.58%, 3.11% with MODE set |
| Cells touched | n/a | 1,644 of 3,066 | none added, removed, resized or moved |
| Mutants, coverage | 28 of 30 (the survivors killed by `make delivery-gap` and `make replay-queue`), 20 of 20; 100% lines and branches | as the base | 28 of 30 (the same survivors), 20 of 20; 100% lines and branches of the patched RTL |

The tables below give release 1.2's record run (runs/026) unless a row names
another run. Release 1.1's figures are in runs/020.

To build release 1.0, check out commit `1ce3687` and run `make signoff`
without `-j`, since its makefile does not yet keep the stock flow to one job.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sectors a cycle, four ports on four banks | at least 3.98 | 3.9927 | bench `+test=workload` |
| Hit latency | at most 9 cycles | 9 | bench `+test=workload` |
| Cells | about 50,000 | 76,268 synthesized, 109,439 routed (1,066 of them spares) | runs/001, 026 |
| MISS_ENTRIES | 6 to 12, nearest 50,000 cells | 6 | runs/001 |
| Outline | 2:1, 46% at the start | die 416.880 x 208.440 um (2.000:1), core 407.808 x 204.120 um, 47.44% with taps and spares at the floorplan, 47.28% without spares (46% when the RTL froze; the outline stays frozen, within two points) | `make check-utilization` |
| Setup at SS, both modes | met at 1.06 GHz | +51.2 ps func, +152.3 ps shift | sign-off `slack` |
| Hold at FF and SS, both modes | met with 5 ps uncertainty | +1.4 ps at FF, +15.2 ps at SS | sign-off `slack` |
| Port skew | within sign-off's bars (47.2 ps) | 13.8 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 38.2 ps | sign-off `clocks` |
| Max transition | 120 ps | no pin over, worst 117.1 ps at SS | sign-off `electrical` |
| SLVT share | at most 28% of cells | 8.45% | `make check-vt` |
| Scan chains | 16, 15 on clk_core and 1 on hclk | 16, every chain shifts | `make scan-shift` |
| No control output unknown after reset | none | none | `make four-state` |
| IR drop, static, fed at the parent's bumps | at most 3% a rail | 1.50% VDD, 2.99% VSS | sign-off `ir` |
| DRC | no marker beyond a stock block's classes | none | sign-off `drc` |
| LVS, routing, antennas | clean | clean, no router marker, no antenna rules in the kit | sign-off |
| Equivalence of the routed netlist with the RTL | proved | proved; the metal-only change's hand-off netlist with the patched RTL too, its spare flops named in the hints (runs/027) | sign-off `equiv`, `make meco-equivalence` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20; the survivors (bit 1 of the port slice's skip history inverted, and its replay slot choice writing every replay into the first slot) fail `make delivery-gap` and `make replay-queue` | sign-off `mutants`, `make delivery-gap-selftest`, `make replay-queue-selftest` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | sign-off `coverage` |
| Power at the workload, typical corner | at most 170 mW | 159.1 mW, 110.2 mW of it in the macros | sign-off `power` |

The first estimate of the power, 103 to 123 mW, left out the macros' own
Liberty power. Each macro clock pin charges 1.345 pJ on every edge, whatever
the macro's enables, which was 79.8 mW over the 28 pins in release 1.0
(runs/018). The specification derives the power by class.

The routed base holds 109,439 cells, 33,171 more than synthesis gave, 1,066
of them spares. Taps and end caps are 7,304 more. In release 1.0, with 101,526
cells, `make growth` placed the 31,487 buffers and inverters that the flow
added and kept: 6,730 on SRAM pins, 6,682 on the return buses and crossbars,
3,903 on wide selects, 3,598 on port paths, 4,339 in the scan network, 1,369 in
the clock tree and 4,866 elsewhere (runs/011-cell-growth-and-hold.rst). The
limits' `cells` figure is the planned size for the size check of the
synthesized netlist, not a bound on routed cells.

The change order is a script on the routed base. Its sessions added 1,498
cells and resized 95, and left the rest of the layout as it was (runs/026).

| Target of the change order | Specification | Measured | Run |
|---|---|---|---|
| Hold at FF and SS with 10 ps uncertainty, both modes | met | +6.0 ps at FF, +10.2 ps at SS | sign-off `slack` |
| Max transition | 90 ps | 85.5 ps at SS | sign-off `electrical` |
| Setup at SS, both modes | stays met | +51.2 ps func, +152.2 ps shift | sign-off `slack` |
| Instances added, resized or moved | at most 3% | 1,644 as sign-off counts them (1,498 added, 95 resized, 51 moved by detailed placement), against a goal of 3,066 (3% of the base of runs/022; 3% of this base's 108,373 cells without spares is 3,251) | sign-off `frozen`, `goals` |
| RTL, pins, macro placement, clock tree | frozen | unchanged | sign-off `frozen`, `make check-eco` |
| Hold buffers | under 10% of cell area | 1.40% | `make check-eco` |
| Equivalence with the frozen RTL | proved | proved | sign-off `equiv`, `rtl`, and `make equivalence` on the hand-off netlist |
| Every target of the base | as above | met; IR drop, clock-pin slew and port skew equal the base's to 0.1, power 159.2 mW, SLVT 8.34%, every scan chain shifts | sign-off, `make checks` |

Open items, none of them a target of the specification:

- The plan's placed clock trunk along the band boundary is not built. Three
  trunks ended 77 ps later than the tree builder's own tree with no better
  skew (runs/007), so the block keeps the builder's tree, and the
  specification describes it.
- The logic of the north band is one cluster around the crossbars, not placed
  slice by slice under the pin groups. Fences by the data flow lost on wire
  length, overflow, slack and power (runs/010), and the specification gives
  the figures.
- The miss table's assertion that a lookup always finds an entry is guarded
  only by the core reset, which is itself random for the first three edges of
  a random start. In 11 of 2,000 random-start seeds of `+test=resets` it fired
  before the reset took effect. The bench's own seed passes, and the
  assertion was not changed for release 1.1. Release 1.2 guards it by the
  first reset cycle (finding F12), and 2,000 of 2,000 seeds then pass.
- The base's static drop on VSS, 2.99% at the workload, leaves the parent's
  grid 0.01% of the 3% (runs/026). The worst node is a hold buffer at the foot
  of bank 2's channel, between its tag and filter RAMs.
- With MODE bit 0 set, the metal-only change draws 176.3 mW at the workload,
  over the 170 mW that the power goal allows with the bit clear, and its static
  drop on VSS reaches 3.11%, over the 3% limit that holds with the bit clear
  (runs/026).
- Sign-off's mutant draw put no mutant in the MODE logic of the patched RTL;
  hand mutants of it stand in, and those that shift timing inside the window
  that the interface allows are not caught.

## Using the repository

Sign-off is the installed `signoff` command, which this project needs
(`signoff/tex_l15.toml`, with the locked limits in
`signoff/tex_l15.limits.toml`). The team's synthesis, layout, simulation and
equivalence tools are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: sign-off's lock, design, bench, mutants and coverage checks of the RTL (`make function`), its lock, design, bench and coverage checks of the metal-only change's patched RTL and bench (`make meco-bench`), synthesis, floorplan and placement, the floorplan check and its self-test, the spare coverage check and its self-test, the equivalence check of the placed netlist, the early sign-off of the placed DEF, the self-tests of the bridge payload and tag write gate assertions, the delivery gap, replay queue and filter hash tests and their self-tests, and the review cases at seed 2 |
| `make bench` | the testbench runs on the RTL through sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, under `build/` |
| `make check-floorplan` | holds the placed layout to the floorplan and scan targets |
| `make equivalence EQUIVALENCE_NETLIST=...` | proves a netlist equal to the RTL |
| `make model` | the Murphi models, outside CI (needs the `rumur` package) |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, each mode's constraints at SS, TT and FF as plain SDC, and the pin order, in `build/flow/views/` |
| `make views-check` | reads the hand-off constraints of each mode at SS and FF in OpenROAD without sign-off's SDC script and compares setup and hold with the committed constraints (`VIEW_VARIANT=eco` for the change order, `views-check-selftest` changes one port delay and must fail) |
| `make bumps` | holds signoff/tex_l15.bumps.toml, the bump feed points of the IR run, to the routed grid (`make bumps-update` writes it) |
| `make eco-check` | times the routed base with the change order's limits |
| `make eco` | runs the change order's rounds on the routed base and writes its DEF and GDS, `build/flow/tex_l15_eco.*` |
| `make views-eco` | the change order's hand-off views, in `build/flow/views_eco/` |
| `make check-eco` | holds the change order's macros to the base and its hold buffers under 10% of cell area |
| `make growth` | cells added and removed by each flow step, the kind of net of each added buffer, and where the hold buffers sit, in `build/flow/growth/` |
| `make macro-clocks` | the slew and clock arrival at every macro clock pin and its driver, and at each branch buffer, on the routed base at SS, TT and FF |
| `make clock-latency` | each clock's insertion delay at SS, TT and FF from the hand-off views: the timing models' arcs, the spread over every sink and the reference register (`VIEW_VARIANT=eco` for the change order) |
| `scripts/power_breakdown.py` | splits sign-off's power at the workload into classes (macro clock pins by class, clock tree, registers, clock gates, logic, hold, scan and repair buffers) from a sign-off output folder |
| `make worst-paths` | the five worst setup paths of each mode at SS and hold ends at FF, split into cell, wire, macro, port and clock terms (`VIEW_VARIANT=eco` for the change order) |
| `make meco-src`, `make meco-synth` | the frozen RTL and testbench copied to `build/meco/src` with the patches of `eco/` applied, and the patched RTL's synthesis |
| `make meco-equivalence` | proves the patched synthesis equal to the patched RTL (`MECO_EQUIVALENCE_NETLIST=...` for the metal-only change's netlist, with `MECO_EQUIVALENCE_SPARES=...` naming its table of spares, so that the registers built from spare flops are named in the hints; `make meco-equivalence-selftest` gives the MODE read-back gate the response bit without its inverter and must end not equivalent) |
| `make meco` | the metal-only change on the change order's routed database: spares mapped by `eco/meco_change.v`, changed nets routed with every other net held, spliced, checked and finished, `build/flow/tex_l15_meco.*` |
| `make views-meco` | the metal-only change's hand-off views, in `build/flow/views_meco/` |
| `make meco-image` | draws the metal-only change's used spares and wires, `build/flow/meco.png` |
| `make meco-power-mode` | sign-off's power and IR checks of the metal-only change at the workload with MODE bit 0 set (`+mode=1`), in `build/signoff/meco-mode` |
| `make spare-coverage` | the distance from every logic cell of the placed layout to its nearest spare cluster, at most 30 um (`spare-coverage-selftest` takes twenty clusters out and must fail) |
| `scripts/reset_seeds.sh` | the reset run from 2,000 random start states, eight at a time, outside CI |
| `make signoff` | builds the three revisions to GDS and the views, runs the project checks of each and the whole sign-off of each with the release bars (`signoff/tex_l15.toml`, `signoff/tex_l15_eco.toml`, `signoff/tex_l15_meco.toml`), outside CI (`SIGNOFF_BARS=--record` records the figures in runs/signoff.csv instead, `SIGNOFF_ARGS` holds the thread count) |

A clean CI run (`.ci/run` in a fresh clone with an empty HOME) took 6
minutes on this machine at commit `3f0d3c1` (341 s, with the coverage checks of
the RTL and of the patched RTL of the metal-only change, the patched bench, the
spare coverage check, the delivery gap and replay queue tests and the review
cases at seed 2). It runs `make ci` with three
jobs, so that the bench with the mutants and coverage runs beside the flow,
and the early sign-off of the placed DEF takes most of it. It stops at once
when less than 10 GB is free for `build/`, since the equivalence proof ends
undecided on a full disk. `make -j 8 signoff` from a clean checkout took 138
minutes for the three revisions of release 1.2 (runs/028): 33 to build them
and run the project checks and proofs, then 31, 33 and 40 for the three
sign-off runs, one after another. Sign-off
runs side by side need memory: four at once on this machine's 47 GB had one
killed (runs/023), and so did three heavy runs at once (runs/025), and two
sign-off runs beside a layout or an equivalence proof had the change order's
killed twice (runs/026).

`make` with no target builds to GDS and the hand-off views and draws both
pictures. Everything is rebuilt from committed files into `build/`.

## Project checks

Sign-off does not measure these targets, so the project checks them with its
own scripts. Each check prints its progress, fails when it cannot read its
input, and has a self-test (`make NAME-selftest`) that damages a copy of the
input and must fail.

| Command | What it measures | Result |
|---|---|---|
| `make check-floorplan` | utilization, 2:1 core and die, macro keep-outs, pin sides and order, macro orientation and column, 16 chains by clock and length, no chain ending on a synchronizer's first stage, the scan enable tree, routing layers | every item passes (CI) |
| `make scan-shift` | traces the 16 chains of the placed netlist, or of the routed one in `make signoff`, for length and polarity, then shifts a pseudo-random pattern through all of them at 10 ns with `scan_en` high and compares every `scan_out` bit | pass, one chain of 1,664 flops and 14 of 1,665 on `clk_core`, 90 flops on `hclk` (runs/026) |
| `make four-state` | runs the RTL in the four-state simulator from unknowns through both resets at their minimum lengths and a short workload, and fails on any unknown ready, valid or AHB response output after reset, or unknown data while its valid is high | pass, no unknown output |
| `make check-vt` | counts cells by Vt in the routed DEF, or the placed DEF until routing exists, leaving out tap, fill and decap cells and the macros | pass, SLVT 8.45% (base), 8.34% (change order and metal-only change) (runs/026) |
| `make check-utilization` | (cells + taps + macros) over the core area, and the aspect ratio, of the floorplan DEF | pass, 47.44% with spares, within two points of 46%, core 407.808 x 204.120 um, 1.998:1 (runs/026) |
| `make bumps` | the committed bump feed points against the M9 stripes of the routed DEF | pass (runs/020) |
| `make bridge-payload-selftest` | runs the bench on the RTL and on two mutated bridges, whose request payload or response data move while they are taken, and requires the bridge assertions to pass on the RTL and fail on each copy (CI) | pass, 95 and 18 failing transfers on the copies |
| `make tag-write-gate-selftest` | runs the bench on the RTL and on a bank whose tag write gate leaves out the positive filter test, and requires the write gate assertion to pass on the RTL and fail on the copy (CI) | pass, 338 failing writes on the copy |
| `make delivery-gap`, `make delivery-gap-selftest` | a directed bench (`tests/delivery_gap_tb.sv`) that sweeps 6,048 short attempts to reach the withdrawn offer of the specification's section "Return storage and credits" at least 50 times and requires every offer to a reserved credit to enter within six cycles; the self-test runs it on a port slice whose skip history has bit 1 inverted, a mutant that sign-off's bench leaves alive, and requires it to fail (CI) | pass, 216 cases reached, longest wait 6 cycles; 20 offers fail on the copy (runs/026) |
| `make replay-queue`, `make replay-queue-selftest` | a directed bench (`tests/replay_queue_tb.sv`) that stalls each port with six misses in one bank and eight over all banks, requires six replays queued at once in every round, every request answered with its sector, and every credit and replay slot back after each round; the self-test runs it on a port slice that writes every replay into its first slot, sign-off's second surviving mutant, and requires it to fail (CI) | pass, 8 rounds, 152 requests; the copy queues one replay at once and loses five requests |
| `make filter-hash`, `make filter-hash-selftest` | a directed bench (`tests/filter_hash_tb.sv`) that fills a line of each of twelve granules in all four banks, posts one granule, and requires the lines of the granules that hash to the posted block and bits (folds of 63 and folds whose octal digits sum to 7) to miss and the others (folds of 8, 16 and 62, another block) to hit; the self-test runs it on a hash whose modulo 7 takes its first branch inverted, a mutant on which all twelve runs of the bench pass, and requires it to fail (CI) | pass, 7 stale and 5 hitting cases in 4 banks; 6 of 12 cases fail on the copy |
| `make review-seed-2` | the locked bench's review cases at seed 2, which sign-off's list of twelve bench runs has no room for (CI) | pass |
| `make meco-equivalence`, `make meco-equivalence-selftest` | the metal-only change's hand-off netlist against the patched RTL, with its spare flops named in the hints from its table of spares (in `make signoff`); the self-test gives the MODE read-back gate the response bit without its inverter, so that bit 0 of every other word reads inverted, holds both resets low for the first 8 cycles of the job, and requires the proof to end not equivalent | equivalent in 40 s; the copy not equivalent in 86 s (runs/029) |
| `make check-eco` | every macro of the change order in its base place and orientation, and hold buffers (`hold*` cells) as a share of the cell area | pass, 20 of 20 macros, 0.70% (runs/020) |
| `make views` | every hand-off view exists, names tex_l15, matches the routed DEF's outline and pins, each mode's constraints at each corner name both clocks, and the Liberty corners are in order | pass on both revisions (runs/020) |
| `make views-check` | the hand-off constraints of each mode at SS and FF against the committed ones, read without sign-off's SDC script | pass on both revisions, equal to 0.000 ps but for the functional setup at FF, 0.3 ps apart, within the check's 0.5 ps (runs/020) |

Every self-test fails as it must: a flipped data RAM fails the floorplan
check, a scan input tied low halfway along chain 3 fails the trace and 33 of
66 bits of the shift, a port slice without the `rsp_valid` reset shows 248
unknown outputs, the SLVT count fails against a limit of 1%, and a core made
10% wider fails with 42.08% and 2.198:1, M9 stripes moved by 2.7 um fail the
bump points, and an empty model, a missing SPEF, a wrong LEF size or a fast
model with the slow corner's delays fail the views, and an L1 input delay
changed from 380 to 1,380 ps fails the hand-off constraint check, and a MODE
read-back gate without its inverter fails the metal-only change's proof. The two
assertion self-tests are themselves the failing runs of their assertions. The scan shift and its self-test
each take about 5 minutes (a Verilator build), so they run outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | behavioural models of the SRAM macros and the clock gate cell |
| tb/ | top-level testbench and its reference model |
| model/ | Murphi models of the invalidation messages and the bank pipeline |
| tests/ | the four-state, scan shift, delivery gap, replay queue and filter hash benches and their shared L1 port harness |
| tests/cases/ | test inputs that the project writes, the model counterexamples among them |
| eco/ | the metal-only change's RTL and bench patches, design file and change netlist, and the change netlists of earlier layouts |
| constraints/ | SDC of the `func` and `shift` modes, and the change order's additions |
| flow/ | floorplan, pins, power grid, scan, placement, clock tree and change order scripts, and the pin order |
| scripts/ | the project's checks, the bump feed points and the layout pictures |
| tools/ | everything that names the team's own tools |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/, runs/ | specification and run records |

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply to it.
