// Core reset synchronizer

module tex_l15_rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_port,
  output logic rst_core
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Ports close one cycle before the logic behind them is cleared.
  assign rst_port = !stage2;
  assign rst_core = !stage3;

endmodule
