=========================
tex_l15 integration notes
=========================

tex_l15 is delivered in two revisions of one layout. The base (``tex_l15``)
is the one that the current stepping ships. The change order
(``tex_l15_eco``) is the same layout after the next stepping's hold and slew
repair, with 10 ps of hold uncertainty and a 90 ps transition limit. Both have
the same pins, macros, clock tree and outline, and differ in seven standard
cells (runs/009-change-order.rst). Take the change order's views for a parent
that signs off with the next stepping's rules.

What you receive
================

``make`` builds every view of both revisions from the repository. Each
revision's views sit in one folder, with the same file names.

=========================  ==============================  =================================
View                       Base, in ``build/flow/views/``  Change order, in ``views_eco/``
=========================  ==============================  =================================
GDS                        ``tex_l15.gds``                 ``tex_l15.gds``
abstract                   ``tex_l15.lef``                 ``tex_l15.lef``
netlist, without fill      ``tex_l15.v``                   ``tex_l15.v``
parasitics                 ``tex_l15.spef``                ``tex_l15.spef``
timing at SS, TT, FF       ``tex_l15_ss.lib`` and so on    ``tex_l15_ss.lib`` and so on
constraints                ``tex_l15_func.sdc``,           the same, and ``tex_l15_eco.sdc``
                           ``tex_l15_shift.sdc``
pin order                  ``pin_order.cfg``               ``pin_order.cfg``
=========================  ==============================  =================================

The routed databases are ``build/flow/results/asap7/tex_l15/base/6_final.odb``
and ``.../eco/6_final.odb``, and the routed DEFs are
``build/flow/tex_l15.def`` and ``build/flow/tex_l15_eco.def``.

The change order's constraints are the mode's own file followed by
``tex_l15_eco.sdc``, which raises the hold uncertainty of both clocks to 10 ps
and sets the transition limit to 90 ps. Read them in that order.

Outline and pins
================

The die is 416.880 by 208.440 um, with the wide interfaces on the north edge
in the shader array spine's order and AHB-Lite, clocks, resets and scan on the
west edge. ``flow/pin_order.cfg`` is the one file that fixes the order. Signal
pins are on M5 (north) and M4 (west), and the block routes signals on M1 to M7
only, so M8 and M9 above it are the parent's except for the block's own mesh.

Clocks and port timing
======================

``clk_core`` and ``hclk`` are asynchronous. The port budgets of *tex_l15
interface* count from the clock as it arrives at the block's port registers.
The block's insertion delay at SS is about 270 to 300 ps for ``clk_core``, and
the Liberty views carry it in their clock-to-output arcs, so you
either clock the neighbours of a port that much later or send the block its
clock that much earlier (*tex_l15 specification*, section "Clock tree").

Supplies
========

VDD and VSS come in on the M9 mesh, whose stripes are the block's supply pins.
The block's own drop was measured from feed points at an assumed bump array,
43.2 um a rail, which signoff/tex_l15.bumps.toml lists. Your grid must bring
the supply to those points within what the block leaves of the 3% budget:
0.66% on VSS and 1.43% on VDD (*tex_l15 specification*, section "Power grid
and IR drop").

Resets and test
===============

Each reset's effect and minimum length are in *tex_l15 interface*, section
"Resets". In the shift mode both clock ports run at 100 MHz with ``scan_en``
high, and 16 chains run from ``scan_in[N]`` to ``scan_out[N]``: chains 0 to
14 on ``clk_core`` and chain 15 on ``hclk``. The chains invert, since ASAP7's
scan flops have only an inverted output, and ``make scan-shift`` shows how to
drive them.
