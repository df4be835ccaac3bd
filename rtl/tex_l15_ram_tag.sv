// Tag RAM wrapper

module tex_l15_ram_tag (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic write_clock;

  // Clock the write port only in a cycle that writes
  tex_l15_ram_icg u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  // Hold the macro idle in scan shift
  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .wclk     (write_clock),
    .ren_in   (read_enable & ~scan_en),
    .raddr_in (read_address),
    .wen_in   (write_enable & ~scan_en),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .rdata_out(read_data)
  );

endmodule
