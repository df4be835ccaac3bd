// Force filter positive, metal-only change

// Each gate is named by the RTL signal that it drives. Input ports are nets
// of the change order's layout, and output ports are the load pins that the
// change takes over (instance/pin, or net/* for every load of a net).
module meco_change (
  input  clk_core,
  input  _046906_,
  input  _034343_,
  input  _023293_,
  input  net145782,
  input  _034478_,
  input  _036985_,
  input  net130253,
  input  net138971,
  input  _057941_,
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
  // _046906_   access & write
  // _034343_   word[2]
  // _023293_   ~word[3]
  // net145782  word[7:4] == 0, buffered
  // _034478_   word[0] & ~word[1] & word[9:8] == 0
  // _036985_   access
  // net130253  wdata[0], buffered
  // net138971  ~rst_core, buffered
  // _057941_   the response register's bit 0 next value without MODE

  // Decode word 5
  // The decode sits in the cluster nearest its inputs, since the word [1:0]
  // term comes from an AND3x1 that cannot drive a longer wire within 90 ps.
  (* near = "71.4 98.9" *) NAND2x2_ASAP7_75t_L \u_regs.word_mode_low_n  (.A(_034343_), .B(_023293_), .Y(\u_regs.word_mode_low_n ));
  (* near = "71.4 98.9" *) NAND2x1_ASAP7_75t_L \u_regs.word_mode_high_n  (.A(net145782), .B(_034478_), .Y(\u_regs.word_mode_high_n ));
  (* near = "71.4 98.9" *) NOR2x2_ASAP7_75t_L \u_regs.word_mode  (.A(\u_regs.word_mode_low_n ), .B(\u_regs.word_mode_high_n ), .Y(\u_regs.word_mode ));

  // Qualify with the access and the write
  // Both gates sit in the MODE register's cluster, so the word select runs to
  // one place, and the read-back select takes the stronger gate for its run west.
  (* near = "71.5 118.9" *) NAND2x2_ASAP7_75t_L \u_regs.mode_access_n  (.A(\u_regs.word_mode ), .B(_036985_), .Y(\u_regs.mode_access_n ));
  (* near = "71.5 118.9" *) NAND2x1_ASAP7_75t_L \u_regs.mode_write_n  (.A(\u_regs.word_mode ), .B(_046906_), .Y(\u_regs.mode_write_n ));

  // Load, hold or reset MODE
  // The clear term is rst_core | (mode_write & ~wdata[0]), so the next value
  // is the register without a write, wdata[0] with one, and 0 in reset.
  OAI21x1_ASAP7_75t_L \u_regs.mode_force_clear  (.A1(\u_regs.mode_write_n ), .A2(net130253), .B(net138971), .Y(\u_regs.mode_force_clear ));
  AOI21x1_ASAP7_75t_L \u_regs.mode_force_next  (.A1(\u_regs.mode_write_n ), .A2(\u_regs.mode_force_n_buffered ),
    .B(\u_regs.mode_force_clear ), .Y(\u_regs.mode_force_next ));

  // MODE register
  // It takes the flop of the cluster in the register block, which the
  // mapping would otherwise trade for one 35 um south of it.
  (* near = "70.5 118.5" *) SDFHx1_ASAP7_75t_R \u_regs.mode_force  (.CLK(clk_core), .D(\u_regs.mode_force_next ), .QN(\u_regs.mode_force_n ));
  BUFx4_ASAP7_75t_L \u_regs.mode_force_n_buffered  (.A(\u_regs.mode_force_n ), .Y(\u_regs.mode_force_n_buffered ));
  INVx3_ASAP7_75t_L mode_force (.A(\u_regs.mode_force_n_buffered ), .Y(mode_force));

  // Read MODE back in bit 0
  INVx1_ASAP7_75t_L \u_bridge_core.response_rdata_base_n[0]  (.A(_057941_), .Y(\u_bridge_core.response_rdata_base_n[0] ));
  OAI21x1_ASAP7_75t_L \u_bridge_core.response_rdata_next[0]  (.A1(\u_regs.mode_access_n ), .A2(\u_regs.mode_force_n_buffered ),
    .B(\u_bridge_core.response_rdata_base_n[0] ), .Y(\u_bridge_core.response_rdata_next[0] ));
  assign \u_bridge_core.response_rdata[0]$_DFFE_PP_/D  = \u_bridge_core.response_rdata_next[0] ;

  // Carry the bit east along the north band
  // The bit has a whole cycle to every bank, so its buffers sit in the
  // clusters above the macros, about 40 um apart, and each bank's force
  // register hangs on the buffer at the top of the bank's channel.
  (* near = "68.7 99.0" *) BUFx4_ASAP7_75t_L mode_force_1 (.A(mode_force), .Y(mode_force_1));
  (* near = "88.4 88.9" *) BUFx4_ASAP7_75t_L mode_force_2 (.A(mode_force_1), .Y(mode_force_2));
  (* near = "127.5 88.9" *) BUFx4_ASAP7_75t_L mode_force_3 (.A(mode_force_2), .Y(mode_force_3));
  (* near = "167.5 84.2" *) BUFx4_ASAP7_75t_L mode_force_4 (.A(mode_force_3), .Y(mode_force_4));
  (* near = "210.1 88.7" *) BUFx4_ASAP7_75t_L mode_force_5 (.A(mode_force_4), .Y(mode_force_5));
  (* near = "247.9 84.1" *) BUFx4_ASAP7_75t_L mode_force_6 (.A(mode_force_5), .Y(mode_force_6));
  (* near = "287.7 88.9" *) BUFx4_ASAP7_75t_L mode_force_7 (.A(mode_force_6), .Y(mode_force_7));
  (* near = "329.3 88.6" *) BUFx4_ASAP7_75t_L mode_force_8 (.A(mode_force_7), .Y(mode_force_8));
  (* near = "367.8 84.0" *) BUFx4_ASAP7_75t_L mode_force_9 (.A(mode_force_8), .Y(mode_force_9));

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
  // Its force register takes the spare flop whose scan hop is shortest, since the
  // nearest one drives 14 um of scan wire besides its buffer.
  (* near = "243.6 47.0" *) SDFHx1_ASAP7_75t_R \g_bank[2].u_bank.compare_force  (.CLK(clk_core), .D(mode_force_6), .QN(\g_bank[2].u_bank.compare_force_n ));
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
  SDFHx1_ASAP7_75t_R \g_bank[3].u_bank.compare_force  (.CLK(clk_core), .D(mode_force_9), .QN(\g_bank[3].u_bank.compare_force_n ));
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
