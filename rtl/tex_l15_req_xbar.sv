// Request crossbar

module tex_l15_req_xbar
  import tex_l15_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // queue heads of the port slices
  input  logic [NUM_PORTS-1:0]                  head_valid,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]      head_addr,
  input  logic [NUM_PORTS-1:0][ID_W-1:0]        head_id,
  input  logic [NUM_PORTS-1:0]                  head_replay,
  output logic [NUM_PORTS-1:0]                  head_grant,

  // bank lookups
  input  logic [NUM_BANKS-1:0]                  lookup_open,
  output logic [NUM_BANKS-1:0]                  lkp_valid,
  output logic [NUM_BANKS-1:0][1:0]             lkp_port,
  output logic [NUM_BANKS-1:0][ID_W-1:0]        lkp_id,
  output logic [NUM_BANKS-1:0]                  lkp_replay,
  output logic [NUM_BANKS-1:0][ADDR_W-1:0]      lkp_addr
);

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] request;
  logic [NUM_BANKS-1:0][1:0]           last;
  logic [1:0]                          candidate;

  // Decode each head to its bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        request[b][p] = head_valid[p] & (head_addr[p][2:1] == 2'(b)) & lookup_open[b];
      end
    end
  end

  // Grant round robin after the last winner
  always_comb begin
    lkp_valid = '0;
    lkp_port = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = NUM_PORTS; k >= 1; k--) begin
        candidate = last[b] + 2'(k);
        if (request[b][candidate]) begin
          lkp_valid[b] = 1'b1;
          lkp_port[b] = candidate;
        end
      end
    end
  end

  // Route the winning head
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lkp_id[b] = head_id[lkp_port[b]];
      lkp_replay[b] = head_replay[lkp_port[b]];
      lkp_addr[b] = head_addr[lkp_port[b]];
    end
  end

  // Tell each port it was taken
  always_comb begin
    head_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (lkp_valid[b]) begin
        head_grant[lkp_port[b]] = 1'b1;
      end
    end
  end

  // Remember the winners
  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (lkp_valid[b]) begin
          last[b] <= lkp_port[b];
        end
      end
    end
  end

endmodule
