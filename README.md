# tex_l15

tex_l15 is the texture L1.5 cache of one shader array: four L1 ports, four
address-interleaved banks of 16 KB with a blocked Bloom filter each, an L2
port with six miss entries a bank, an invalidation port that posts address
ranges, and AHB-Lite registers on their own clock. It is built in ASAP7 for
1.06 GHz as one flat level with 20 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

![Placed layout](doc/images/placed.png)

The picture shows the placed block (run 003): the four bank columns of data,
tag and filter RAMs in the south band, the logic in the north band, the wide
interfaces on the north edge and AHB-Lite, clocks, resets and scan on the
west edge.

## Status

The design is routed to GDS and it is not signed off. The first whole
sign-off run (runs/004, commit `6853319` layout flow on the six-entry
netlist) passed 24 checks, among them setup and hold in both modes at every
corner, clocks, LVS, gate-level simulation, equivalence, coverage and
mutants. It failed on the power grid's DRC markers and IR drop, which stand
in signoff/pending with their figures, on clock-path slew of the scan enable
network, since fixed and passing with `--only electrical`, on a crossing
entry, since removed, and on the missing run record. Figures come from commit
`adca328` and later, in the runs named in the last column; runs/ has the
records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sectors a cycle, four ports on four banks | at least 3.98 | 3.9927 | bench `+test=workload`, MISS_ENTRIES 6 |
| Hit latency | at most 9 cycles | 9 | bench `+test=workload` |
| Cells | about 50,000 | 71,039 synthesized, 103,607 placed, 113,548 routed | runs/001, 003, 004 |
| MISS_ENTRIES | 6 to 12, nearest 50,000 cells | 6 | runs/001 |
| Setup at SS after placement, func | no worse than -47 ps | +30.4 ps (ideal clocks) | runs/003 |
| Utilization at the floorplan | 46% | 46.0% (49.2% after placement) | runs/003 |
| Outline | 2:1 | 407.92 x 204.12 um core | runs/003 |
| SLVT share | at most 28% of cells | 4.5% after placement | runs/003 |
| Scan chains | 16, 15 on clk_core and 1 on hclk | 16, stitched by placement | runs/003 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | sign-off `mutants`, commit `253c2a6` |
| Equivalence of the placed netlist with the RTL | proved | proved in 32 s | CI run of commit `3b1228a` |
| No control output unknown after reset | none | none | `make four-state` |
| Setup at SS, routed, both modes | met | +40.5 ps | whole sign-off, runs/004 |
| Hold at FF, routed, both modes | met, 10 ps margin in the base | +12.7 ps | whole sign-off, runs/004 |
| Clock-pin slew at TT | at most 60 ps | 35.6 ps | runs/004 |
| Max transition | 120 ps | 1,844 pins over in runs/004; 0 after the fix | sign-off `electrical` |
| IR drop | at most 3% a rail | 5.93% VDD, 5.87% VSS (open) | whole sign-off, runs/004 |
| DRC | no marker beyond a stock block's | 407 markers in M6.W.2 and V7.M7.EN.1 (open) | whole sign-off, runs/004 |
| LVS | clean | clean | whole sign-off, runs/004 |
| Change-order limits on the routed base (hold uncertainty 10 ps, 90 ps transition) | fits in 3% of instances, hold buffers under 10% of cell area | 0 hold endpoints and 0 pins to fix, hold +7.4 ps at FF, worst slew 89.7 ps | `make eco-check`, runs/005 |
| Power at the workload | (estimate 103 to 123 mW) | 192.9 mW | whole sign-off, runs/004 |

## Using the repository

Sign-off is the installed `signoff` command, which this project needs
(`signoff/tex_l15.toml`, with the locked limits in
`signoff/tex_l15.limits.toml`). The team's synthesis, layout, simulation and
equivalence tools are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: bench and mutants through sign-off, synthesis, floorplan and placement, the floorplan check and its self-test, the equivalence check of the placed netlist, and the early sign-off of the placed DEF |
| `make bench` | the testbench runs on the RTL through sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, under `build/` |
| `make check-floorplan` | holds the placed layout to the floorplan and scan targets |
| `make equivalence EQUIVALENCE_NETLIST=...` | proves a netlist equal to the RTL |
| `make model` | the Murphi models, outside CI (needs the `rumur` package) |
| `make signoff` | builds to GDS and runs the whole sign-off and the project checks, outside CI |

A clean CI run (`.ci/run` in a fresh clone of commit `6853319`) took 14
minutes on this machine. The bench with the mutants and the early sign-off of
the placed DEF take most of it, and the equivalence check of the placed
netlist 21 seconds.

`make` with no target builds through placement and draws the picture.
Everything is rebuilt from committed files into `build/`.

## Project checks

Sign-off does not measure these targets, so the project checks them with its
own scripts. Each check prints its progress, fails when it cannot read its
input, and has a self-test (`make NAME-selftest`) that damages a copy of the
input and must fail.

| Command | What it measures | Result |
|---|---|---|
| `make check-floorplan` | utilization, 2:1 core, macro keep-outs, pin sides and order, macro orientation and column, 16 chains by clock and length, no chain ending on a synchronizer's first stage, the scan enable tree, routing layers | every item passes (CI) |
| `make scan-shift` | traces the 16 chains of the placed netlist for length and polarity, then shifts a pseudo-random pattern through all of them at 10 ns with `scan_en` high and compares every `scan_out` bit | pass, 14 chains of 1,576 flops and one of 1,577 on `clk_core`, 85 flops on `hclk` |
| `make four-state` | runs the RTL in the four-state simulator from unknowns through both resets at their minimum lengths and a short workload, and fails on any unknown ready, valid or AHB response output after reset, or unknown data while its valid is high | pass, no unknown output |
| `make check-vt` | counts cells by Vt in the routed DEF, or the placed DEF until routing exists, leaving out tap, fill and decap cells and the macros | pass, SLVT 6.20% of 112,099 cells in the first routed DEF |
| `make check-utilization` | (cells + taps + macros) over the core area, and the aspect ratio, of the floorplan DEF | pass, 46.28%, core 407.86 x 204.12 um |

Every self-test fails as it must: a flipped data RAM fails the floorplan
check, a scan input tied low halfway along chain 3 fails the trace and 33 of
66 bits of the shift, a port slice without the `rsp_valid` reset shows 248
unknown outputs, the SLVT count fails against a limit of 1%, and a core made
10% wider fails with 42.08% and 2.198:1. The scan shift and its self-test
each take about 5 minutes (a Verilator build), so they run outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | behavioural models of the SRAM macros and the clock gate cell |
| tb/ | top-level testbench and its reference model |
| model/ | Murphi models of the invalidation messages and the bank pipeline |
| tests/cases/ | test inputs that the project writes, the model counterexamples among them |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | floorplan, pins, power grid, scan and placement scripts, and the pin order |
| scripts/ | the floorplan check and the layout picture |
| tools/ | everything that names the team's own tools |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/, runs/ | specification and run records |

The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply to it.
