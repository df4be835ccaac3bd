// Filter RAM wrapper

module tex_l15_ram_filter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // Hold the macro idle in scan shift
  fakeram7_64x28 u_macro (
    .clk    (clk),
    .ce_in  (enable & ~scan_en),
    .we_in  (write_enable & ~scan_en),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
