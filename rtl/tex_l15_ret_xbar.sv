// Return crossbar

module tex_l15_ret_xbar
  import tex_l15_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // bank hit returns
  input  logic [NUM_BANKS-1:0]                  ret_valid,
  input  logic [NUM_BANKS-1:0][1:0]             ret_port,
  input  logic [NUM_BANKS-1:0][ID_W-1:0]        ret_id,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]      ret_data,

  // bank miss credit returns
  input  logic [NUM_BANKS-1:0]                  miss_valid,
  input  logic [NUM_BANKS-1:0][1:0]             miss_port,

  // bank deliveries
  input  logic [NUM_BANKS-1:0]                  dlv_valid,
  input  logic [NUM_BANKS-1:0][1:0]             dlv_port,
  input  logic [NUM_BANKS-1:0][ID_W-1:0]        dlv_id,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]      dlv_data,
  input  logic [NUM_BANKS-1:0]                  dlv_replay,
  output logic [NUM_BANKS-1:0]                  dlv_ready,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   dlv_wanted,
  output logic [NUM_PORTS-1:0]                  port_wanted,

  // port slice side
  output logic [NUM_PORTS-1:0]                  hit_valid,
  output logic [NUM_PORTS-1:0]                  offer_valid,
  output logic [NUM_PORTS-1:0]                  offer_replay,
  input  logic [NUM_PORTS-1:0]                  offer_take,
  output logic [NUM_PORTS-1:0][ID_W-1:0]        return_id,
  output logic [NUM_PORTS-1:0][DATA_W-1:0]      return_data,
  output logic [NUM_PORTS-1:0][2:0]             miss_count
);

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] hit_select;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] offer_select;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] delivery_select;
  logic [NUM_PORTS-1:0][1:0]           last;
  logic [1:0]                          candidate;

  // Steer hits by port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        hit_select[p][b] = ret_valid[b] & (ret_port[b] == 2'(p));
      end
    end
  end

  // Flag hits by port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      hit_valid[p] = hit_select[p] != '0;
    end
  end

  // Count credits given back by misses
  always_comb begin
    miss_count = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        miss_count[p] = miss_count[p] + 3'(miss_valid[b] & (miss_port[b] == 2'(p)));
      end
    end
  end

  // Gather the banks' credit requests by port
  always_comb begin
    port_wanted = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      port_wanted = port_wanted | dlv_wanted[b];
    end
  end

  // Offer one delivery a port, round robin over banks
  always_comb begin
    offer_select = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = NUM_BANKS; k >= 1; k--) begin
        candidate = last[p] + 2'(k);
        if (dlv_valid[candidate] && dlv_port[candidate] == 2'(p)) begin
          offer_select[p] = '0;
          offer_select[p][candidate] = 1'b1;
        end
      end
    end
  end

  // A port takes a delivery only in a cycle without a hit, and one select over
  // both kinds of bus feeds its capture register.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      offer_valid[p] = offer_select[p] != '0;
      offer_replay[p] = (offer_select[p] & dlv_replay) != '0;
      delivery_select[p] = offer_select[p] & {NUM_BANKS{!hit_valid[p]}};
    end
  end

  // Merge the return buses
  always_comb begin
    return_id = '0;
    return_data = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        return_id[p] = return_id[p]
                     | ({ID_W{hit_select[p][b]}} & ret_id[b])
                     | ({ID_W{delivery_select[p][b]}} & dlv_id[b]);
        return_data[p] = return_data[p]
                       | ({DATA_W{hit_select[p][b]}} & ret_data[b])
                       | ({DATA_W{delivery_select[p][b]}} & dlv_data[b]);
      end
    end
  end

  // Hand the taken delivery back to its bank
  always_comb begin
    dlv_ready = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      dlv_ready = dlv_ready | ({NUM_BANKS{offer_take[p]}} & offer_select[p]);
    end
  end

  // Remember the banks served
  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (offer_take[p] && offer_select[p][b]) begin
            last[p] <= 2'(b);
          end
        end
      end
    end
  end

endmodule
