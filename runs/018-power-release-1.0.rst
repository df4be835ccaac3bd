Power of release 1.0 by class
=============================

Release 1.0 draws 195.0 mW at the workload at the typical corner, 146.0 mW of
it in the macros and 49.0 mW in the standard cells (run 017). This run splits
that figure into classes from the base revision's sign-off output of run 017,
commit ``1ce3687``. It reads the power of every instance that sign-off wrote,
the macro Liberty models that sign-off used, the toggle rates of the
``+test=workload`` run, sign-off's figures, the specification's macro figures
in signoff/tex_l15.limits.toml and the routed DEF. The DEF's SHA-256 equals the
one that sign-off recorded for its input, so the connectivity is that of the
measured layout. Nothing was rebuilt and no tool ran again.

.. code-block:: text

   python3 scripts/power_breakdown.py SIGNOFF_OUTPUT --limits signoff/tex_l15.limits.toml \
       --layout build/flow/tex_l15.def

You can point the script at any sign-off output folder of this block. It took
27 s here.

Result
------

.. code-block:: text

   power breakdown: clock roots: clk_core, hclk
   power breakdown: macro clock pins: 28 pins, 79.839 mW, Liberty pins against instances.tsv within 0.00 uW a macro
   power breakdown: macros: Liberty 82.809 + specification's figures 63.200 = 146.009 mW, sign-off's macro_power_mw 146.009
   power breakdown: rows: 195.037 mW against power_mw 195.037, residue +0.0000 mW
   power breakdown: clock_power_mw: sign-off 8.133, clock buffers and gates here 8.133
   power breakdown: sequential_power_mw: sign-off 18.163, registers here 18.163

=======================================================  =======  =============  ==============  ============  ==========
Class at the workload, TT                                Count    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=======================================================  =======  =============  ==============  ============  ==========
data RAM clock pins (clk)                                8        22.811         0.000           0.000         22.811
tag RAM read clock pins (rclk)                           8        22.811         0.000           0.000         22.811
tag RAM write clock pins (wclk)                          8        22.811         0.000           0.000         22.811
filter RAM clock pins (clk)                              4        11.406         0.000           0.000         11.406
macro data pins, outputs and leakage                     20       0.062          0.330           2.578         2.970
specification's macro figures (8 x 6, 8 x 1.5, 4 x 0.8)  20                                                    63.200
macros                                                                                                         146.009
register clock tree buffers                              1,349    2.840          4.601           0.056         7.497
macro clock leaf buffers                                 20       0.172          0.372           0.001         0.544
macro clock gates                                        0        0.000          0.000           0.000         0.000
clock gates                                              65       0.073          0.017           0.002         0.092
registers                                                23,726   16.840         1.311           0.013         18.163
combinational logic                                      46,247   2.055          3.052           0.034         5.140
hold buffers                                             1,342    0.056          0.042           0.000         0.098
scan enable tree buffers                                 2,574    0.000          0.000           0.015         0.015
port buffers                                             1,702    0.382          0.868           0.001         1.250
repair buffers                                           24,501   3.893          12.268          0.066         16.227
taps, fill and decaps                                    219,888  0.000          0.000           0.000         0.000
standard cells                                                                                                 49.028
total                                                                                                          195.037
sign-off's power_mw                                                                                            195.037
=======================================================  =======  =============  ==============  ============  ==========

The rows add up to sign-off's ``power_mw`` with no residue. The macro clock
gates row is empty in release 1.0 and is there for release 1.1.

Each clock pin of the three macro models charges 1.345 pJ on each edge, rising
and falling, whatever its enables. Every one of the 28 clock pins (8 data RAM
clocks, a read and a write clock on each of the 8 tag RAMs, 4 filter RAM
clocks) toggles 2.12e9 times a second at the workload, twice a cycle at
1.06 GHz, so each draws 2.85 mW and all 28 draw 79.8 mW. Priced this way, and
with the single enable pins (``ce_in``, ``we_in``, ``wen_in``, ``ren_in``) at
the models' 0.013 pJ an edge, the internal power of every macro equals the one
in instances.tsv. The Liberty power of the 20 macros is 82.809 mW, and with
the specification's 63.2 mW it gives 146.009 mW, the ``macro_power_mw`` of
report.json.

How each class was found
------------------------

Every instance of the DEF must appear in the power table with the same cell,
and every instance must fall into one class, or the script fails.

=============================  ===============================================================
Class                          Found by
=============================  ===============================================================
macros                         cell named in the limits' ``[power] macro_mw``
macro clock pins               Liberty pins with ``clock : true`` on a macro, priced from the
                               model's energy and the pin's toggle rate
clock tree buffers             buffers and inverters reached from a clock root, which is the
                               port or net that the clock pins of registers, clock gates and
                               macros trace back to (register tree 1,340 buffers on
                               ``clk_core`` and 9 on ``hclk``)
macro clock leaf buffers       clock tree buffers that reach macro clock pins only, all 20
                               ``sram_clock_buffer_*``
macro clock gates              integrated clock gates that reach a macro clock pin
clock gates                    cells with ``clock_gating_integrated_cell``, 65 in the RTL's
                               wrappers
registers                      cells with an ``ff`` or ``latch`` group
combinational logic            other logic cells, and buffers with synthesis names; one tie
                               cell of the port buffering is counted here
scan enable tree buffers       buffers reached from ``scan_en`` through buffers only, 1,036
                               ``scan_en_buffer_*``, 1,537 repair buffers in that tree and one
                               synthesized buffer
hold buffers                   buffers named ``hold*``
port buffers                   buffers named as port buffers that lie on a path of buffers to
                               a port
repair buffers                 other buffers named by the repair steps (12,951 ``rebuffer*``,
                               11,549 ``load_slew*``), 1,208 of them on port paths, and
                               ``output1993``, which repair moved off its port
taps, fill and decaps          cells without a Liberty model or an output pin, none of them
                               connected to a signal net or drawing power
=============================  ===============================================================

Every ``clkbuf_*`` cell is found on a clock tree by connectivity, and no
buffer of another name is. Sign-off's own groups agree with the classes:
``clock_power_mw`` (8.133 mW) is the clock tree buffers and clock gates,
``sequential_power_mw`` (18.163 mW) is the registers, and
``combinational_power_mw`` (22.731 mW) is the combinational logic with the
hold, scan enable, port and repair buffers.

Where the power goes
--------------------

The macro clock pins take 79.8 mW, 41% of the block, and more than the
specification's 63.2 mW for all 20 macros. The rest of the macros' Liberty
power is 3.0 mW, most of it leakage. Of the 49.0 mW of standard cells, the
registers take 18.2 mW, and the repair buffers take 16.2 mW (12.3 mW of it
switching), more than the clock tree (8.0 mW) and the combinational logic
(5.1 mW) together. The scan enable tree shows only leakage, since
``scan_en`` stays low at the workload.

Macro clock gating
------------------

The script also sets each macro clock against the enable that the macro needs
in a cycle. A gated pin toggles at least in every cycle whose enable is high,
so the enable's share of the time bounds the gated rate, and the saving is at
most the rest.

==================================  ====  =============  ==============  ========  ==============  ===================
Macro clock (pin, enable)           Pins  Edges (1e9/s)  Enable high     Now (mW)  On enable (mW)  Saving at most (mW)
==================================  ====  =============  ==============  ========  ==============  ===================
data RAM clock (clk, ce_in)         8     2.120          0.392 to 0.405  22.811    9.085           13.726
tag RAM read clock (rclk, ren_in)   8     2.120          0.795 to 0.797  22.811    18.170          4.641
tag RAM write clock (wclk, wen_in)  8     2.120          0.813 to 0.815  22.811    18.583          4.229
filter RAM clock (clk, ce_in)       4     2.120          0.813 to 0.815  11.406    9.291           2.114
==================================  ====  =============  ==============  ========  ==============  ===================

Each data RAM's ``ce_in`` is high 39.2% to 40.5% of the time, since a lookup
reads one sector from one of the two data RAMs. A data RAM clock that runs
only when ``ce_in`` is high saves at most 13.7 mW.

Each tag RAM's ``wen_in`` is high 81.3% to 81.5% of the time, because the bank
writes both tag RAMs on every lookup with a zero mask. A write clock gated by
``wen_in`` as the bank drives it now saves at most 4.2 mW. The real writes are
rare. In the same toggle rates, the write mask of tag RAM 0 in each bank is
high 3.3% to 3.4% of the time (initialisation and fills) and that of tag RAM 1
only 1.8% (initialisation). A write gate that opens only on initialisation,
test writes, fills and lookups that a post could drop saves 22.0 to 22.2 mW,
since only initialisation and fills happen at the workload.

Both gates together take about 35.8 mW off, which gives about 159 mW against
the goal of 170 mW. With ``wen_in`` as the write gate's enable it would be
177 mW. Tag read and filter clocks run in every lookup and would save at most
4.6 and 2.1 mW. These savings are estimates from release 1.0's toggle rates,
and they leave out the gates' own power and any change in the leaf buffers
(0.544 mW for all 20) and in the repair and hold buffers that the gates bring.
They stand only until a routed run of release 1.1 measures them. The script
reads that run's sign-off output unchanged, and then shows the gated pins'
rates and a macro clock gates row.

Failing inputs
--------------

Each damaged input, in copies under the build folder, made the script stop
with exit 1:

.. code-block:: text

   power breakdown: FAIL, .../power/instances.tsv line 223511 has 2 fields             (cut at 12 MB)
   power breakdown: FAIL, 21435 instances of the layout are not in .../power/instances.tsv, such as load_slew131938
   power breakdown: FAIL, rows add up to 195.037 mW, sign-off gives 195.537          (power_mw raised)
   power breakdown: FAIL, no file .../activity/activity.tcl
   power breakdown: FAIL, no [power] macro_mw in .../no-power.limits.toml
   power breakdown: FAIL, spare138050 (CKINVDCx16_ASAP7_75t_L) falls into no class    (rebuffer138050 renamed)

Not checked
-----------

The toggle rates come from a run without cell delays, so glitch power is left
out, as sign-off notes. The macro models are abstract, so the macro rows are
estimates. The models also give 0.013 pJ an edge on every bit of the address,
data and mask buses, which sign-off's power run does not count (10.9 mW at the
workload). The script follows sign-off there and prints the figure. The change
order's revision was not split, since its macros and clock tree are those of
the base.
