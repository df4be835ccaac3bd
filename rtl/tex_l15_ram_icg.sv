// Macro clock gate wrapper

module tex_l15_ram_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive the macro clock pin from a strong gate
  // The gate is the pin's only driver and takes the place of a leaf buffer, so
  // it needs a clock buffer's drive. Layout moves it beside the macro and gives
  // it the tree's threshold flavour.
  ICGx8DC_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
