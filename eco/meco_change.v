// Force filter positive, metal-only change

// Each gate is named by the RTL signal that it drives. Input ports are nets
// of the change order's layout, and output ports are the load pins that the
// change takes over (instance/pin, or net/* for every load of a net).
module meco_change (
  input  clk_core,
  input  net141570,
  input  _038029_,
  input  _038030_,
  input  net149834,
  input  _038334_,
  input  _038329_,
  input  net123942,
  input  net135161,
  input  _057535_,
  input  \g_bank[0].u_bank.filter_positive ,
  input  \g_bank[0].u_bank.test_positive ,
  input  \g_bank[1].u_bank.filter_positive ,
  input  \g_bank[1].u_bank.test_positive ,
  input  \g_bank[2].u_bank.filter_positive ,
  input  \g_bank[2].u_bank.test_positive ,
  input  \g_bank[3].u_bank.filter_positive ,
  input  \g_bank[3].u_bank.test_positive ,
  output \u_bridge_core.response_rdata[0]$_DFFE_PP_/D ,
  output \g_bank[0].u_bank.filter_positive/* ,
  output \g_bank[0].u_bank.test_positive/* ,
  output \g_bank[1].u_bank.filter_positive/* ,
  output \g_bank[1].u_bank.test_positive/* ,
  output \g_bank[2].u_bank.filter_positive/* ,
  output \g_bank[2].u_bank.test_positive/* ,
  output \g_bank[3].u_bank.filter_positive/* ,
  output \g_bank[3].u_bank.test_positive/*
);

  // Existing nets
  // net141570  access & write, buffered
  // _038029_   word[2]
  // _038030_   word[3]
  // net149834  word[7:4] == 0, buffered
  // _038334_   word[0] & ~word[1] & word[9:8] == 0
  // _038329_   access
  // net123942  wdata[0], buffered
  // net135161  ~rst_core, buffered
  // _057535_   the response register's bit 0 next value without MODE

  // Decode word 5
  // The decode sits in the cluster beside the word address registers, since
  // word bits 2 and 3 and the word [1:0] term come from x1 cells, which reached
  // 104 ps at SS with 23 um added. Word bit 3 is inverted here from its
  // inverted copy, because the register's own output drives its scan hop and
  // five loads.
  (* near = "54.6 105.3" *) INVx1_ASAP7_75t_L \u_regs.word3_n  (.A(_038030_), .Y(\u_regs.word3_n ));
  (* near = "54.6 105.3" *) NAND2x2_ASAP7_75t_L \u_regs.word_mode_low_n  (.A(_038029_), .B(\u_regs.word3_n ), .Y(\u_regs.word_mode_low_n ));
  (* near = "54.6 105.3" *) NAND2x1_ASAP7_75t_L \u_regs.word_mode_high_n  (.A(net149834), .B(_038334_), .Y(\u_regs.word_mode_high_n ));
  (* near = "54.6 105.3" *) NOR2x2_ASAP7_75t_L \u_regs.word_mode  (.A(\u_regs.word_mode_low_n ), .B(\u_regs.word_mode_high_n ), .Y(\u_regs.word_mode ));

  // Qualify with the access and the write
  // Both gates sit in the MODE register's cluster, so the word select runs to
  // one place, and the read-back select takes the stronger gate for its run west.
  (* near = "70.2 115.0" *) NAND2x2_ASAP7_75t_L \u_regs.mode_access_n  (.A(\u_regs.word_mode ), .B(_038329_), .Y(\u_regs.mode_access_n ));
  (* near = "70.2 115.0" *) NAND2x1_ASAP7_75t_L \u_regs.mode_write_n  (.A(\u_regs.word_mode ), .B(net141570), .Y(\u_regs.mode_write_n ));

  // Load, hold or reset MODE
  // The clear term is rst_core | (mode_write & ~wdata[0]), so the next value
  // is the register without a write, wdata[0] with one, and 0 in reset.
  OAI21x1_ASAP7_75t_L \u_regs.mode_force_clear  (.A1(\u_regs.mode_write_n ), .A2(net123942), .B(net135161), .Y(\u_regs.mode_force_clear ));
  AOI21x1_ASAP7_75t_L \u_regs.mode_force_next  (.A1(\u_regs.mode_write_n ), .A2(\u_regs.mode_force_n_buffered ),
    .B(\u_regs.mode_force_clear ), .Y(\u_regs.mode_force_next ));

  // MODE register
  // It takes the flop of the cluster in the register block, which the
  // mapping would otherwise trade for one 35 um south of it.
  (* near = "70.2 115.0" *) SDFHx1_ASAP7_75t_R \u_regs.mode_force  (.CLK(clk_core), .D(\u_regs.mode_force_next ), .QN(\u_regs.mode_force_n ));
  BUFx4_ASAP7_75t_L \u_regs.mode_force_n_buffered  (.A(\u_regs.mode_force_n ), .Y(\u_regs.mode_force_n_buffered ));
  INVx3_ASAP7_75t_L mode_force (.A(\u_regs.mode_force_n_buffered ), .Y(mode_force));

  // Read MODE back in bit 0
  INVx1_ASAP7_75t_L \u_bridge_core.response_rdata_base_n[0]  (.A(_057535_), .Y(\u_bridge_core.response_rdata_base_n[0] ));
  OAI21x1_ASAP7_75t_L \u_bridge_core.response_rdata_next[0]  (.A1(\u_regs.mode_access_n ), .A2(\u_regs.mode_force_n_buffered ),
    .B(\u_bridge_core.response_rdata_base_n[0] ), .Y(\u_bridge_core.response_rdata_next[0] ));
  assign \u_bridge_core.response_rdata[0]$_DFFE_PP_/D  = \u_bridge_core.response_rdata_next[0] ;

  // Carry the bit east along the north band
  // The bit has a whole cycle to every bank, so its buffers sit in the
  // clusters above the macros, about 40 um apart, and each bank's force
  // register hangs on the buffer at the top of the bank's channel. Between
  // banks 1 and 2 the trunk detours through the clusters 40 um north, since
  // the router found no clean way out of any buffer or inverter output of the
  // cluster above bank 2's west RAM, beside that cluster's tie net.
  (* near = "72.1 99.1" *) BUFx4_ASAP7_75t_L mode_force_1 (.A(mode_force), .Y(mode_force_1));
  (* near = "84.5 88.6" *) BUFx4_ASAP7_75t_L mode_force_2 (.A(mode_force_1), .Y(mode_force_2));
  (* near = "128.3 88.8" *) BUFx4_ASAP7_75t_L mode_force_3 (.A(mode_force_2), .Y(mode_force_3));
  (* near = "167.6 84.0" *) BUFx4_ASAP7_75t_L mode_force_4 (.A(mode_force_3), .Y(mode_force_4));
  (* near = "167.6 124.2" *) BUFx4_ASAP7_75t_L mode_force_5 (.A(mode_force_4), .Y(mode_force_5));
  (* near = "207.7 124.2" *) BUFx4_ASAP7_75t_L mode_force_6 (.A(mode_force_5), .Y(mode_force_6));
  (* near = "247.6 124.2" *) BUFx4_ASAP7_75t_L mode_force_7 (.A(mode_force_6), .Y(mode_force_7));
  (* near = "247.6 84.0" *) BUFx4_ASAP7_75t_L mode_force_8 (.A(mode_force_7), .Y(mode_force_8));
  (* near = "287.8 88.8" *) BUFx4_ASAP7_75t_L mode_force_9 (.A(mode_force_8), .Y(mode_force_9));
  (* near = "324.5 88.6" *) BUFx4_ASAP7_75t_L mode_force_10 (.A(mode_force_9), .Y(mode_force_10));
  (* near = "367.6 84.0" *) BUFx4_ASAP7_75t_L mode_force_11 (.A(mode_force_10), .Y(mode_force_11));

  // Bank 0
  SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.compare_force  (.CLK(clk_core), .D(mode_force_1), .QN(\g_bank[0].u_bank.compare_force_n ));
  BUFx4_ASAP7_75t_L \g_bank[0].u_bank.compare_force_n_buffered  (.A(\g_bank[0].u_bank.compare_force_n ),
    .Y(\g_bank[0].u_bank.compare_force_n_buffered ));
  INVx1_ASAP7_75t_L \g_bank[0].u_bank.filter_positive_n  (.A(\g_bank[0].u_bank.filter_positive ), .Y(\g_bank[0].u_bank.filter_positive_n ));
  NAND2x1_ASAP7_75t_L \g_bank[0].u_bank.filter_forced  (.A(\g_bank[0].u_bank.filter_positive_n ),
    .B(\g_bank[0].u_bank.compare_force_n_buffered ), .Y(\g_bank[0].u_bank.filter_forced ));
  INVx3_ASAP7_75t_L \g_bank[0].u_bank.test_positive_n  (.A(\g_bank[0].u_bank.test_positive ), .Y(\g_bank[0].u_bank.test_positive_n ));
  NAND2x2_ASAP7_75t_L \g_bank[0].u_bank.test_forced  (.A(\g_bank[0].u_bank.test_positive_n ),
    .B(\g_bank[0].u_bank.compare_force_n_buffered ), .Y(\g_bank[0].u_bank.test_forced ));
  assign \g_bank[0].u_bank.filter_positive/*  = \g_bank[0].u_bank.filter_forced ;
  assign \g_bank[0].u_bank.test_positive/*  = \g_bank[0].u_bank.test_forced ;

  // Bank 1
  SDFHx1_ASAP7_75t_R \g_bank[1].u_bank.compare_force  (.CLK(clk_core), .D(mode_force_4), .QN(\g_bank[1].u_bank.compare_force_n ));
  BUFx4_ASAP7_75t_L \g_bank[1].u_bank.compare_force_n_buffered  (.A(\g_bank[1].u_bank.compare_force_n ),
    .Y(\g_bank[1].u_bank.compare_force_n_buffered ));
  INVx1_ASAP7_75t_L \g_bank[1].u_bank.filter_positive_n  (.A(\g_bank[1].u_bank.filter_positive ), .Y(\g_bank[1].u_bank.filter_positive_n ));
  NAND2x1_ASAP7_75t_L \g_bank[1].u_bank.filter_forced  (.A(\g_bank[1].u_bank.filter_positive_n ),
    .B(\g_bank[1].u_bank.compare_force_n_buffered ), .Y(\g_bank[1].u_bank.filter_forced ));
  INVx3_ASAP7_75t_L \g_bank[1].u_bank.test_positive_n  (.A(\g_bank[1].u_bank.test_positive ), .Y(\g_bank[1].u_bank.test_positive_n ));
  NAND2x2_ASAP7_75t_L \g_bank[1].u_bank.test_forced  (.A(\g_bank[1].u_bank.test_positive_n ),
    .B(\g_bank[1].u_bank.compare_force_n_buffered ), .Y(\g_bank[1].u_bank.test_forced ));
  assign \g_bank[1].u_bank.filter_positive/*  = \g_bank[1].u_bank.filter_forced ;
  assign \g_bank[1].u_bank.test_positive/*  = \g_bank[1].u_bank.test_forced ;

  // Bank 2
  SDFHx1_ASAP7_75t_R \g_bank[2].u_bank.compare_force  (.CLK(clk_core), .D(mode_force_8), .QN(\g_bank[2].u_bank.compare_force_n ));
  BUFx4_ASAP7_75t_L \g_bank[2].u_bank.compare_force_n_buffered  (.A(\g_bank[2].u_bank.compare_force_n ),
    .Y(\g_bank[2].u_bank.compare_force_n_buffered ));
  INVx1_ASAP7_75t_L \g_bank[2].u_bank.filter_positive_n  (.A(\g_bank[2].u_bank.filter_positive ), .Y(\g_bank[2].u_bank.filter_positive_n ));
  NAND2x1_ASAP7_75t_L \g_bank[2].u_bank.filter_forced  (.A(\g_bank[2].u_bank.filter_positive_n ),
    .B(\g_bank[2].u_bank.compare_force_n_buffered ), .Y(\g_bank[2].u_bank.filter_forced ));
  INVx3_ASAP7_75t_L \g_bank[2].u_bank.test_positive_n  (.A(\g_bank[2].u_bank.test_positive ), .Y(\g_bank[2].u_bank.test_positive_n ));
  NAND2x2_ASAP7_75t_L \g_bank[2].u_bank.test_forced  (.A(\g_bank[2].u_bank.test_positive_n ),
    .B(\g_bank[2].u_bank.compare_force_n_buffered ), .Y(\g_bank[2].u_bank.test_forced ));
  assign \g_bank[2].u_bank.filter_positive/*  = \g_bank[2].u_bank.filter_forced ;
  assign \g_bank[2].u_bank.test_positive/*  = \g_bank[2].u_bank.test_forced ;

  // Bank 3
  SDFHx1_ASAP7_75t_R \g_bank[3].u_bank.compare_force  (.CLK(clk_core), .D(mode_force_11), .QN(\g_bank[3].u_bank.compare_force_n ));
  BUFx4_ASAP7_75t_L \g_bank[3].u_bank.compare_force_n_buffered  (.A(\g_bank[3].u_bank.compare_force_n ),
    .Y(\g_bank[3].u_bank.compare_force_n_buffered ));
  INVx1_ASAP7_75t_L \g_bank[3].u_bank.filter_positive_n  (.A(\g_bank[3].u_bank.filter_positive ), .Y(\g_bank[3].u_bank.filter_positive_n ));
  NAND2x1_ASAP7_75t_L \g_bank[3].u_bank.filter_forced  (.A(\g_bank[3].u_bank.filter_positive_n ),
    .B(\g_bank[3].u_bank.compare_force_n_buffered ), .Y(\g_bank[3].u_bank.filter_forced ));
  INVx3_ASAP7_75t_L \g_bank[3].u_bank.test_positive_n  (.A(\g_bank[3].u_bank.test_positive ), .Y(\g_bank[3].u_bank.test_positive_n ));
  NAND2x2_ASAP7_75t_L \g_bank[3].u_bank.test_forced  (.A(\g_bank[3].u_bank.test_positive_n ),
    .B(\g_bank[3].u_bank.compare_force_n_buffered ), .Y(\g_bank[3].u_bank.test_forced ));
  assign \g_bank[3].u_bank.filter_positive/*  = \g_bank[3].u_bank.filter_forced ;
  assign \g_bank[3].u_bank.test_positive/*  = \g_bank[3].u_bank.test_forced ;

endmodule
