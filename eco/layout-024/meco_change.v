// Force filter positive, metal-only change

// Each gate is named by the RTL signal that it drives. Input ports are nets
// of the change order's layout, and output ports are the load pins that the
// change takes over (instance/pin, or net/* for every load of a net).
module meco_change (
  input  clk_core,
  input  _038508_,
  input  net123818,
  input  _031845_,
  input  _030740_,
  input  _038292_,
  input  net127490,
  input  net126264,
  input  net136853,
  input  _049444_,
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
  // _038508_   access & write
  // net123818  ~word[2], buffered
  // _031845_   word[3]
  // _030740_   word[7:4] == 0
  // _038292_   ~(word[0] & ~word[1] & word[9:8] == 0)
  // net127490  access, buffered
  // net126264  wdata[0], buffered
  // net136853  ~rst_core, buffered
  // _049444_   the response register's bit 0 next value without MODE

  // Decode word 5
  NOR2x2_ASAP7_75t_L \u_regs.word_mode_low  (.A(net123818), .B(_031845_), .Y(\u_regs.word_mode_low ));
  NAND2x1_ASAP7_75t_L \u_regs.word_mode_middle_n  (.A(\u_regs.word_mode_low ), .B(_030740_), .Y(\u_regs.word_mode_middle_n ));
  NOR2x2_ASAP7_75t_L \u_regs.word_mode  (.A(\u_regs.word_mode_middle_n ), .B(_038292_), .Y(\u_regs.word_mode ));

  // Qualify with the access and the write
  NAND2x2_ASAP7_75t_L \u_regs.mode_access_n  (.A(\u_regs.word_mode ), .B(net127490), .Y(\u_regs.mode_access_n ));
  NAND2x2_ASAP7_75t_L \u_regs.mode_write_n  (.A(\u_regs.word_mode ), .B(_038508_), .Y(\u_regs.mode_write_n ));

  // Load, hold or reset MODE
  // The clear term is rst_core | (mode_write & ~wdata[0]), so the next value
  // is the register without a write, wdata[0] with one, and 0 in reset.
  OAI21x1_ASAP7_75t_L \u_regs.mode_force_clear  (.A1(\u_regs.mode_write_n ), .A2(net126264), .B(net136853), .Y(\u_regs.mode_force_clear ));
  AOI21x1_ASAP7_75t_L \u_regs.mode_force_next  (.A1(\u_regs.mode_write_n ), .A2(\u_regs.mode_force_n_buffered ),
    .B(\u_regs.mode_force_clear ), .Y(\u_regs.mode_force_next ));

  // MODE register
  // It takes the flop of the cluster in the register block, which the
  // mapping would otherwise trade for one 35 um south of it.
  (* near = "70.5 118.5" *) SDFHx1_ASAP7_75t_R \u_regs.mode_force  (.CLK(clk_core), .D(\u_regs.mode_force_next ), .QN(\u_regs.mode_force_n ));
  BUFx4_ASAP7_75t_L \u_regs.mode_force_n_buffered  (.A(\u_regs.mode_force_n ), .Y(\u_regs.mode_force_n_buffered ));
  INVx3_ASAP7_75t_L mode_force (.A(\u_regs.mode_force_n_buffered ), .Y(mode_force));

  // Read MODE back in bit 0
  INVx1_ASAP7_75t_L \u_bridge_core.response_rdata_base_n[0]  (.A(_049444_), .Y(\u_bridge_core.response_rdata_base_n[0] ));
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
  // The sweep's test runs 17 um to the nearest cluster from an AND5x1, so it
  // gets the inverter with the smaller input.
  SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.compare_force  (.CLK(clk_core), .D(mode_force_1), .QN(\g_bank[0].u_bank.compare_force_n ));
  BUFx4_ASAP7_75t_L \g_bank[0].u_bank.compare_force_n_buffered  (.A(\g_bank[0].u_bank.compare_force_n ),
    .Y(\g_bank[0].u_bank.compare_force_n_buffered ));
  INVx3_ASAP7_75t_L \g_bank[0].u_bank.filter_positive_n  (.A(\g_bank[0].u_bank.filter_positive ), .Y(\g_bank[0].u_bank.filter_positive_n ));
  NAND2x1_ASAP7_75t_L \g_bank[0].u_bank.filter_forced  (.A(\g_bank[0].u_bank.filter_positive_n ),
    .B(\g_bank[0].u_bank.compare_force_n_buffered ), .Y(\g_bank[0].u_bank.filter_forced ));
  INVx1_ASAP7_75t_L \g_bank[0].u_bank.test_positive_n  (.A(\g_bank[0].u_bank.test_positive ), .Y(\g_bank[0].u_bank.test_positive_n ));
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
  SDFHx1_ASAP7_75t_R \g_bank[2].u_bank.compare_force  (.CLK(clk_core), .D(mode_force_6), .QN(\g_bank[2].u_bank.compare_force_n ));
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
