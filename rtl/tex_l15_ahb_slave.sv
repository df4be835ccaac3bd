// AHB-Lite register slave

module tex_l15_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are handled alike, so only bit 1 is read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // to the core side
  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,

  // from the core side
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        core_up
);

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_START,
    SLAVE_WAIT,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  logic         acknowledge_seen;
  logic         core_up_seen;
  logic         transfer;
  logic         aligned;
  logic         accepting;

  // Synchronize the core side
  tex_l15_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (hclk),
    .async_in ({acknowledge, core_up}),
    .sync_out ({acknowledge_seen, core_up_seen})
  );

  // Detect an address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign aligned = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign accepting = (state == SLAVE_IDLE) | (state == SLAVE_ERROR_SECOND);

  // Step the transfer
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= SLAVE_IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        SLAVE_START: begin
          if (!core_up_seen) begin
            state <= SLAVE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= SLAVE_WAIT;
            request <= 1'b1;
          end
        end
        SLAVE_WAIT: begin
          if (acknowledge_seen) begin
            state <= SLAVE_IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (!core_up_seen) begin
            state <= SLAVE_ERROR_FIRST;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
        SLAVE_ERROR_FIRST: begin
          state <= SLAVE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (transfer && aligned) begin
            state <= SLAVE_START;
            ahb_hreadyout <= 1'b0;
          end else if (transfer) begin
            state <= SLAVE_ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else begin
            state <= SLAVE_IDLE;
          end
        end
      endcase
    end
  end

  // Load the payload only when a transfer starts
  always_ff @(posedge hclk) begin
    if (accepting && transfer) begin
      request_word <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
    if (state == SLAVE_START && core_up_seen && !acknowledge_seen) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // Load the read data when the core answers
  always_ff @(posedge hclk) begin
    if (state == SLAVE_WAIT && acknowledge_seen) begin
      ahb_hrdata <= response_rdata;
    end
  end

  // Check that the read data holds from the edge that raises the synchronized
  // acknowledge until the slave loads it, because only a max-delay bound covers
  // its crossing.
  always_ff @(posedge hclk) begin
    if (hresetn && state == SLAVE_WAIT && acknowledge_seen) begin
      assert ($stable(response_rdata))
        else $error("bridge response data changed while the AHB side took it");
    end
  end

endmodule
