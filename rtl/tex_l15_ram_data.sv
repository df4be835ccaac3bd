// Data RAM wrapper

module tex_l15_ram_data
  import tex_l15_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              write_enable,
  input  logic [7:0]        address,
  input  logic [DATA_W-1:0] write_data,
  output logic [DATA_W-1:0] read_data
);

  logic ram_clock;

  // Clock the macro only in a cycle that reads or writes it
  tex_l15_ram_icg u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (ram_clock)
  );

  // Hold the macro idle in scan shift
  fakeram7_256x256 u_macro (
    .clk    (ram_clock),
    .ce_in  (enable & ~scan_en),
    .we_in  (write_enable & ~scan_en),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
