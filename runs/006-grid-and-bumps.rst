Power grid layer by layer, fed at the bumps
===========================================

The first whole sign-off run (run 004) failed on 407 DRC markers of the power
grid and on 5.93% and 5.87% of static IR drop, fed at the block's own M9 pins.
This run rebuilt the grid, fed the IR run at an assumed bump array of the
parent, and gave the new layout to a second whole sign-off run. The netlist
and the clock and repair settings are those of run 004, and the die is still
the 412.128 by 208.440 um of that run.

Cause
-----

The markers were M6.W.2 (329, M6 wider than 640 nm across) and V7.M7.EN.1
(78). Both came from the stacks that joined the M5 straps straight to the
1.6 um M8 straps, which land an M6 and an M7 pad as tall as the M8 strap.

The drop sat at the tag RAMs. Sign-off adds the specification's 1.5 mW to the
5.8 mW that a tag RAM's Liberty model gives at the workload, so each one draws
about 10 mA through a footprint of 8.36 by 28 um. With straps every 5.4 um,
one or two M5 straps crossed it and carried that current up to 14 um to the
nearest M8 strap. The voltage file put the tag RAMs about 27 mV below the cells
around them, while the data RAMs lost about 5 mV.

Fix
---

The grid now climbs one layer at a time, with M6 straps of 0.288 um every
10.8 um and M7 straps of 0.544 um every 21.6 um between the M5 straps and a
mesh of 1.6 um on M8 and M9 every 5.4 um, spaced 1.0 um. Tag and filter RAMs
have their own straps on M5 every 1.08 um, M6 every 2.7 um and M7 every
5.4 um. The IR run is fed at the parent's bumps, assumed 43.2 um apart on
each rail with the rails alternating, at every M9 stripe under a bump's 16 um
pad (signoff/tex_l15.bumps.toml, written by scripts/bump_sources.py).

Before the layout was rebuilt, the new grid was drawn on the routed database
of run 004 and the drop was solved there with sign-off's resistances and
instance powers, on VDD only. That probe gave 1.60% with one point a stripe
and 1.42% with three along each stripe under the pad, 2.11% at a bump pitch
of 64.8 um, and 1.62% with M7 over the tag and filter RAMs every 5.4 um
instead of 2.7 um, which is the form kept.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - This run
   * - WNS at SS, func
     - +36.5 ps
     - +24.0 ps (flow), +27.2 ps (sign-off)
   * - WNS at SS, shift
     - +127.0 ps
     - +159.2 ps (flow), +165.4 ps (sign-off)
   * - Worst hold at FF
     - +12.8 ps
     - +11.9 ps (flow), +11.8 ps (sign-off)
   * - Global route over the adjusted capacity
     - 182 tracks, all with free tracks
     - 91 tracks, all with free tracks
   * - Detailed route markers
     - 28 (supply spacing on M8 and M9)
     - 0
   * - Cells, fill and taps aside
     - 112,099
     - 115,274
   * - Clock-pin slew at TT
     - 35.6 ps
     - 48.3 ps (flow), 35.2 ps (sign-off)

The M6 and M7 straps cost the functional mode about 12 ps of setup in the
flow's figures. Global routing found less overflow than before, and the
detailed router left no marker, since the mesh now keeps 1.0 um between wide
straps.

Sign-off
--------

``signoff run signoff/tex_l15.toml -j 8 --record --out build/signoff/full2``
took 87 minutes, with other runs beside it, and ended ``SIGNOFF FAIL`` with
25 checks passed.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2191 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[0]
   FAIL  ir           2 of 4 items passed, 3157 s
           fail pending/drop/VDD: nothing fails under the pending row tex_l15:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row tex_l15:ir:drop/VSS: remove the row
   FAIL  drc          3 of 5 items passed, 4582 s
           fail pending/rule/M6.W.2: nothing fails under the pending row tex_l15:drc:rule/M6.W.2: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row tex_l15:drc:rule/V7.M7.EN.1: remove the row
           note: 144582 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - This run
   * - IR drop, VDD
     - 5.93% (41.5 mV), at the block's M9 pins
     - 1.68% (11.8 mV), at 150 bump points
   * - IR drop, VSS
     - 5.87% (41.1 mV), at the block's M9 pins
     - 2.25% (15.7 mV), at 180 bump points
   * - DRC markers beyond stock classes
     - 407
     - 0
   * - Power at the workload
     - 192.9 mW
     - 193.2 mW

The worst VSS node lies at (343.5, 35.6), in the pocket between bank 3's tag
RAMs and its filter RAM, where the macros' keep-outs cut the block's straps.
The worst VDD node lies beside bank 0's SRAM clock buffer at (58.1, 28.4).

DRC and IR drop now pass, and their pending rows were removed. Two faults
came to light on the way. The first start of this run failed the structure
check, because the shared net of the ten constant L2 ID outputs kept the name
of the port ``l2_req_id[6]`` after each port was given its own buffer, so a
netlist reader joined it to that port; the net is now renamed before the split
(structure 7 of 7 with ``--only structure``). The electrical failure above
comes from the flow's port buffering, which left ``ahb_hwdata[0]`` driving an
AO32 gate; every input that still reaches logic after placement now gets a
buffer of its own. Both fixes are judged in the next whole run. The
``--record`` figures of this run were not kept, since the layout changed
afterwards.
