// Register bridge, core side

module tex_l15_bridge_core (
  input  logic        clk,
  input  logic        rst,

  // from the AHB side, stable while request is high
  input  logic        request,
  input  logic [9:0]  request_word,
  input  logic        request_write,
  input  logic [31:0] request_wdata,

  // to the AHB side
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        core_up,

  // register block
  output logic        access,
  output logic        write,
  output logic [9:0]  word,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  logic request_seen;
  logic armed;

  // Synchronize the request
  tex_l15_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // After a core reset, a request that is still high was answered with ERROR and
  // must drop once before the next access.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      core_up <= 1'b0;
    end else begin
      armed <= armed | !request_seen;
      core_up <= 1'b1;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Access the registers once per request
  assign access = armed & request_seen & !acknowledge;
  assign write = request_write;
  assign word = request_word;
  assign wdata = request_wdata;

  // Check that the payload holds from the edge that raises the synchronized
  // request until the acknowledge rises, because only a max-delay bound covers
  // its crossing. Skip the three edges after reset, as deep as the reset
  // synchronizer and earlier than any request can be taken, to avoid checking a
  // random start state.
  always_ff @(posedge clk) begin
    if (!rst && $past(!rst, 3) && request_seen && !acknowledge) begin
      assert ($stable({request_word, request_write, request_wdata}))
        else $error("bridge request payload changed while the core took it");
    end
  end

  // Hold the read data for the AHB side
  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= rdata;
    end
  end

endmodule
