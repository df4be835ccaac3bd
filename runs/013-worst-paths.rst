Worst paths of both revisions
=============================

``make worst-paths`` and ``make worst-paths VIEW_VARIANT=eco`` extract each
routed DEF in OpenROAD, as sign-off does, and time it one mode and one corner
a session: the five worst setup paths with distinct ends at SS and the five
worst hold ends at FF. Each path's delay is split from its arrival points into
standard-cell arcs, wires, SRAM arcs and the port's external delay with its
driving cell, and the clock side into the skew between capture and launch
latency and the common-path pessimism removal (CRPR) that hands some of it
back. A session stops unless the parts add up to the path's arrival and
required times within 0.05 ps. The dominant term is the largest of cell,
wire, macro, port and the clock's net cost (minus skew and CRPR for setup,
skew less CRPR for hold). The script was seen to stop on a missing SPEF, an
unset mode and constraints that left no setup end.

The layouts are those of run 014, made by the same committed scripts (the
DEFs are equal byte for byte). Sign-off's own worst paths of run 014 are the
first rows here: hold at FF +1.85 ps (``walk_word[10]`` to the filter RAM's
``wd_in[10]``) and shift setup at SS +167.2 ps agree to 0.1 ps. Functional
setup at SS ends at the same register, ``credits[3]`` of L1 port 0, but
sign-off reads +36.4 ps against +31.1 here; the difference lies in the port
delay's reference arrival, which sign-off's SDC script resolves in its own timer,
and was not traced further.

Base
----

Hold, func mode, FF
~~~~~~~~~~~~~~~~~~~

=============================================== ====================================================== ======== ======= ======= ======== ======= ============= ======= =============
start                                           end                                                    slack ps cell ps wire ps macro ps port ps clock skew ps crpr ps dominant term
=============================================== ====================================================== ======== ======= ======= ======== ======= ============= ======= =============
``g_bank[2].u_bank.walk_word[10]$_DFFE_PP_/QN`` ``g_bank[2].u_bank.u_filter.u_macro/wd_in[10]``        1.8      82.7    3.0     0.0      0.0     37.4          8.5     cell
``scan_in[2]``                                  ``g_port[0].u_port.queue_addr[1][9]$_DFFE_PP_/SI``     2.2      35.7    2.9     0.0      0.7     24.5          0.0     cell
``g_bank[2].u_bank.ret_data[211]$_DFF_P_/QN``   ``g_bank[2].u_bank.forward_word[55]$_DFF_P_/SI``       2.5      39.2    1.4     0.0      0.0     38.2          8.5     cell
``scan_in[11]``                                 ``u_regs.seed0_reg[17]$_DFFE_PP_/SI``                  2.9      31.7    5.3     0.0      4.0     25.4          0.0     cell
``scan_in[5]``                                  ``g_port[0].u_port.g_slot[3].slot_data[1]$_DFF_P_/SI`` 4.2      38.7    2.5     0.0      3.7     26.1          0.0     cell
=============================================== ====================================================== ======== ======= ======= ======== ======= ============= ======= =============

Setup, func mode, SS
~~~~~~~~~~~~~~~~~~~~

========================================================================= ============================================================================== ======== ======= ======= ======== ======= ============= ======= =============
start                                                                     end                                                                            slack ps cell ps wire ps macro ps port ps clock skew ps crpr ps dominant term
========================================================================= ============================================================================== ======== ======= ======= ======== ======= ============= ======= =============
``l1_0_rsp_ready``                                                        ``g_port[0].u_port.credits[3]$_DFF_P_/D``                                      31.1     410.9   16.4    0.0      387.2   -50.4         0.0     cell
``l1_3_rsp_ready``                                                        ``g_port[3].u_port.credits[3]$_DFF_P_/D``                                      37.4     396.2   22.6    0.0      389.4   -50.5         0.0     cell
``g_bank[3].u_bank.u_miss_table.g_entry[4].u_entry.line[4]$_DFFE_PP_/QN`` ``g_bank[3].u_bank.u_miss_table.g_entry[4].u_entry.write_pending$_DFFE_PP_/D`` 38.0     821.2   3.2     0.0      0.0     -47.3         12.8    cell
``l1_1_rsp_ready``                                                        ``g_port[1].u_port.credits[3]$_DFF_P_/D``                                      39.8     412.6   8.6     0.0      384.2   -47.6         0.0     cell
``l1_0_rsp_ready``                                                        ``g_port[0].u_port.credits[2]$_DFF_P_/D``                                      44.7     388.2   16.3    0.0      387.2   -55.3         0.0     cell
========================================================================= ============================================================================== ======== ======= ======= ======== ======= ============= ======= =============

Hold, shift mode, FF
~~~~~~~~~~~~~~~~~~~~

=============================================== ================================================ ======== ======= ======= ======== ======= ============= ======= =============
start                                           end                                              slack ps cell ps wire ps macro ps port ps clock skew ps crpr ps dominant term
=============================================== ================================================ ======== ======= ======= ======== ======= ============= ======= =============
``g_bank[2].u_bank.walk_word[10]$_DFFE_PP_/QN`` ``g_bank[2].u_bank.u_filter.u_macro/wd_in[10]``  1.8      82.7    3.0     0.0      0.0     37.4          8.5     cell
``g_bank[2].u_bank.walk_word[7]$_DFFE_PP_/QN``  ``g_bank[2].u_bank.u_filter.u_macro/wd_in[7]``   4.9      67.6    1.5     0.0      0.0     30.8          21.6    cell
``g_bank[3].u_bank.sweep_step[3]$_DFFE_PP_/QN`` ``g_bank[3].u_bank.u_filter.u_macro/addr_in[3]`` 5.8      76.8    2.6     0.0      0.0     33.6          15.0    cell
``u_l2_if.queue_addr[0][25]$_DFFE_PP_/QN``      ``u_l2_if.queue_addr[0][4]$_DFFE_PP_/SI``        5.9      37.2    0.1     0.0      0.0     32.1          11.9    cell
``g_bank[2].u_bank.compare_tag[0]$_DFF_P_/QN``  ``g_bank[2].u_bank.channel_tag[13]$_DFF_P_/SI``  6.0      38.4    1.4     0.0      0.0     31.3          8.5     cell
=============================================== ================================================ ======== ======= ======= ======== ======= ============= ======= =============

Setup, shift mode, SS
~~~~~~~~~~~~~~~~~~~~~

============================================ =================================== ======== ======= ======= ======== ======= ============= ======= =============
start                                        end                                 slack ps cell ps wire ps macro ps port ps clock skew ps crpr ps dominant term
============================================ =================================== ======== ======= ======= ======== ======= ============= ======= =============
``u_ahb_slave.request_word[5]$_DFFE_PP_/QN`` ``u_regs.counter[4][31]$_DFF_P_/D`` 167.2    729.8   13.8    0.0      0.0     0.0           0.0     cell
``u_ahb_slave.request_word[5]$_DFFE_PP_/QN`` ``u_regs.counter[4][30]$_DFF_P_/D`` 168.0    730.0   13.8    0.0      0.0     0.0           0.0     cell
``u_ahb_slave.request_word[8]$_DFFE_PP_/QN`` ``u_regs.counter[0][31]$_DFF_P_/D`` 178.8    726.1   16.9    0.0      0.0     0.0           0.0     cell
``u_ahb_slave.request_word[9]$_DFFE_PP_/QN`` ``u_regs.counter[3][15]$_DFF_P_/D`` 181.7    714.4   16.9    0.0      0.0     0.0           0.0     cell
``u_ahb_slave.request_word[8]$_DFFE_PP_/QN`` ``u_regs.counter[0][30]$_DFF_P_/D`` 184.7    720.1   16.9    0.0      0.0     0.0           0.0     cell
============================================ =================================== ======== ======= ======= ======== ======= ============= ======= =============

Change order
------------

Hold, func mode, FF
~~~~~~~~~~~~~~~~~~~

======================================================== ======================================================= ======== ======= ======= ======== ======= ============= ======= =============
start                                                    end                                                     slack ps cell ps wire ps macro ps port ps clock skew ps crpr ps dominant term
======================================================== ======================================================= ======== ======= ======= ======== ======= ============= ======= =============
``l2_fill_data[83]``                                     ``u_l2_if.fill_data[83]$_DFF_P_/D``                     2.1      52.1    0.3     0.0      1.1     33.7          0.0     cell
``g_port[0].u_port.g_slot[5].slot_data[42]$_DFF_P_/QN``  ``g_port[0].u_port.g_slot[6].slot_data[42]$_DFF_P_/SI`` 2.1      39.9    0.1     0.0      0.0     32.6          11.9    cell
``g_port[0].u_port.g_slot[4].slot_data[15]$_DFF_P_/QN``  ``g_port[0].u_port.g_slot[1].slot_id[13]$_DFF_P_/SI``   2.1      39.3    0.1     0.0      0.0     32.7          11.9    cell
``g_port[1].u_port.g_slot[3].slot_data[132]$_DFF_P_/QN`` ``g_port[1].u_port.rsp_data[132]$_DFF_P_/SI``           2.1      37.4    0.1     0.0      0.0     33.8          16.1    cell
``g_port[0].u_port.g_slot[3].slot_data[42]$_DFF_P_/QN``  ``g_port[0].u_port.rsp_id[14]$_DFF_P_/SI``              2.1      38.0    0.1     0.0      0.0     30.6          11.9    cell
======================================================== ======================================================= ======== ======= ======= ======== ======= ============= ======= =============

Setup, func mode, SS
~~~~~~~~~~~~~~~~~~~~

========================================================================= ============================================================================== ======== ======= ======= ======== ======= ============= ======= =============
start                                                                     end                                                                            slack ps cell ps wire ps macro ps port ps clock skew ps crpr ps dominant term
========================================================================= ============================================================================== ======== ======= ======= ======== ======= ============= ======= =============
``l1_0_rsp_ready``                                                        ``g_port[0].u_port.credits[3]$_DFF_P_/D``                                      31.1     410.9   16.4    0.0      387.2   -50.4         0.0     cell
``l1_3_rsp_ready``                                                        ``g_port[3].u_port.credits[3]$_DFF_P_/D``                                      37.4     396.2   22.6    0.0      389.4   -50.5         0.0     cell
``g_bank[3].u_bank.u_miss_table.g_entry[4].u_entry.line[4]$_DFFE_PP_/QN`` ``g_bank[3].u_bank.u_miss_table.g_entry[4].u_entry.write_pending$_DFFE_PP_/D`` 38.0     821.2   3.2     0.0      0.0     -47.3         12.8    cell
``l1_1_rsp_ready``                                                        ``g_port[1].u_port.credits[3]$_DFF_P_/D``                                      39.8     412.6   8.6     0.0      384.2   -47.6         0.0     cell
``l1_0_rsp_ready``                                                        ``g_port[0].u_port.credits[2]$_DFF_P_/D``                                      44.7     388.2   16.3    0.0      387.2   -55.3         0.0     cell
========================================================================= ============================================================================== ======== ======= ======= ======== ======= ============= ======= =============

Hold, shift mode, FF
~~~~~~~~~~~~~~~~~~~~

=============================================== ========================================================================== ======== ======= ======= ======== ======= ============= ======= =============
start                                           end                                                                        slack ps cell ps wire ps macro ps port ps clock skew ps crpr ps dominant term
=============================================== ========================================================================== ======== ======= ======= ======== ======= ============= ======= =============
``g_bank[2].u_bank.front_id[14]$_DFF_P_/QN``    ``g_bank[2].u_bank.u_miss_table.g_entry[1].u_entry.epoch[2]$_DFFE_PP_/SI`` 2.1      37.7    0.2     0.0      0.0     30.4          11.9    cell
``g_bank[3].u_bank.walk_word[20]$_DFFE_PP_/QN`` ``g_bank[3].u_bank.u_filter.u_macro/wd_in[20]``                            2.2      68.0    1.0     0.0      0.0     29.1          22.2    cell
``g_bank[3].u_bank.walk_word[8]$_DFFE_PP_/QN``  ``g_bank[3].u_bank.u_filter.u_macro/wd_in[8]``                             2.2      66.9    1.4     0.0      0.0     28.3          22.2    cell
``g_bank[3].u_bank.walk_word[22]$_DFFE_PP_/QN`` ``g_bank[3].u_bank.u_filter.u_macro/wd_in[22]``                            2.2      67.1    1.2     0.0      0.0     28.3          22.2    cell
``g_bank[1].u_bank.test_set[4]$_DFF_P_/QN``     ``g_bank[1].u_bank.g_tag[0].u_ram.u_macro/waddr_in[4]``                    2.3      78.1    5.5     0.0      0.0     29.8          8.5     cell
=============================================== ========================================================================== ======== ======= ======= ======== ======= ============= ======= =============

Setup, shift mode, SS
~~~~~~~~~~~~~~~~~~~~~

============================================ =================================== ======== ======= ======= ======== ======= ============= ======= =============
start                                        end                                 slack ps cell ps wire ps macro ps port ps clock skew ps crpr ps dominant term
============================================ =================================== ======== ======= ======= ======== ======= ============= ======= =============
``u_ahb_slave.request_word[5]$_DFFE_PP_/QN`` ``u_regs.counter[4][31]$_DFF_P_/D`` 167.2    729.8   13.8    0.0      0.0     0.0           0.0     cell
``u_ahb_slave.request_word[5]$_DFFE_PP_/QN`` ``u_regs.counter[4][30]$_DFF_P_/D`` 168.0    730.0   13.8    0.0      0.0     0.0           0.0     cell
``u_ahb_slave.request_word[8]$_DFFE_PP_/QN`` ``u_regs.counter[0][31]$_DFF_P_/D`` 178.8    726.1   16.9    0.0      0.0     0.0           0.0     cell
``u_ahb_slave.request_word[9]$_DFFE_PP_/QN`` ``u_regs.counter[3][15]$_DFF_P_/D`` 181.7    714.4   16.9    0.0      0.0     0.0           0.0     cell
``u_ahb_slave.request_word[8]$_DFFE_PP_/QN`` ``u_regs.counter[0][30]$_DFF_P_/D`` 184.7    720.1   16.9    0.0      0.0     0.0           0.0     cell
============================================ =================================== ======== ======= ======= ======== ======= ============= ======= =============

Reading the tables
------------------

Standard cells dominate every path. In the functional mode the worst setup
paths are the L1 response handshakes: ``l1_N_rsp_ready`` arrives 380 ps into
the cycle (387 ps with its driving cell) and goes through about 400 ps of
credit arithmetic to ``credits[3]``. Port 0's pins are 75 to 155 um from its
registers, but the wire costs only 16 ps of it, because the input is buffered.
The one internal path among them is a miss entry's line compare to
``write_pending``, 821 ps of cells. In the shift mode the worst setup paths are
the ``hclk`` to ``clk_core`` crossings under their 943.4 ps bound, from the
AHB request word through the register decode into the event counters (730 ps
of two-input gates). Wires are never more than 23 ps.

The base's worst hold ends at FF are SRAM write inputs of the filter RAMs
(``wd_in``) fed from the sweep's ``walk_word`` registers, where the macro's
clock arrives 30 to 37 ps after the register's, and scan links from
``scan_in`` ports and between neighbouring flops. Each sits at 1.8 to 6.0 ps,
above the 5 ps uncertainty that it already carries. The change order's hold
repair brought every end to its 2 ps target with 10 ps of uncertainty, so its
five worst ends all read 2.1 to 2.3 ps.

What to try next
----------------

- Setup, functional mode: move the credit update of each L1 port next to its
  ``rsp_ready`` pin or swap its carry cells to SLVT (7.3% of cells are SLVT
  against the 28% limit); a later clock on ``credits`` by useful skew is the
  other choice, once the paths out of ``credits`` are checked.
- Setup, shift mode: nothing is needed at 167 ps of slack; upsizing the decode
  gates behind ``request_word`` would widen it.
- Hold: the filter RAMs' clock buffer could take its input one level earlier,
  which would cut the 30 to 37 ps by which the filter RAM's clock trails
  ``walk_word``. The scan links need no change in the base, and the change
  order's hold repair already pads those that its 10 ps would break.

Not checked
-----------

Setup at FF, hold at SS and the typical corner were not tabled. No SRAM read
path and no output port is among the worst five of any table, so the macro
and output terms of the split ran on no path here.
