// L2 port interface

module tex_l15_l2_if
  import tex_l15_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_port,
  input  logic                                  rst_core,
  input  logic                                  core_open,
  input  logic                                  scan_en,

  // bank read requests
  input  logic [NUM_BANKS-1:0]                  l2r_valid,
  input  logic [NUM_BANKS-1:0][ADDR_W-1:0]      l2r_addr,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     l2r_entry,
  output logic [NUM_BANKS-1:0]                  l2r_ready,

  // fills to the banks
  output logic [NUM_BANKS-1:0]                  fill_valid,
  output logic [ENTRY_W-1:0]                    fill_entry,
  output logic [DATA_W-1:0]                     fill_data,
  output logic                                  unexpected_fill,

  // L2 request port
  output logic                                  l2_req_valid,
  input  logic                                  l2_req_ready,
  output logic [ADDR_W-1:0]                     l2_req_addr,
  output logic [ID_W-1:0]                       l2_req_id,

  // L2 fill port
  input  logic                                  l2_fill_valid,
  output logic                                  l2_fill_ready,
  input  logic [ID_W-1:0]                       l2_fill_id,
  input  logic [DATA_W-1:0]                     l2_fill_data
);

  localparam int TAG_ID_W = 2 + ENTRY_W;

  // request queue, entry 0 drives the port
  logic [1:0]                queue_valid;
  logic [1:0]                queue_valid_next;
  logic [ADDR_W-1:0]         queue_addr [2];
  logic [TAG_ID_W-1:0]       queue_tag [2];
  logic                      pop;
  logic                      push;
  logic                      load_head;
  logic                      load_tail;
  logic                      head_from_tail;
  logic [NUM_BANKS-1:0]      grant;
  logic [1:0]                grant_bank;
  logic [1:0]                last;
  logic [1:0]                candidate;
  logic [ADDR_W-1:0]         push_addr;
  logic [TAG_ID_W-1:0]       push_tag;

  // fill capture
  logic                      ready_reg;
  logic                      fill_handshake;
  logic                      fill_held;
  logic [ID_W-1:0]           fill_id;
  logic                      fill_id_good;
  logic                      fill_clk;

  // Take a bank request only while the second entry is free. This keeps l2_req_ready
  // off the paths into the banks.
  always_comb begin
    grant = '0;
    grant_bank = '0;
    for (int k = NUM_BANKS; k >= 1; k--) begin
      candidate = last + 2'(k);
      if (l2r_valid[candidate] && !queue_valid[1]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        grant_bank = candidate;
      end
    end
  end

  assign l2r_ready = grant;
  assign push = grant != '0;
  assign push_addr = l2r_addr[grant_bank];
  assign push_tag = {grant_bank, l2r_entry[grant_bank]};
  assign pop = queue_valid[0] & l2_req_ready;

  // Advance the request queue
  always_comb begin
    queue_valid_next = queue_valid;
    if (pop) begin
      queue_valid_next[0] = queue_valid[1];
      queue_valid_next[1] = 1'b0;
    end
    if (push && queue_valid_next[0]) begin
      queue_valid_next[1] = 1'b1;
    end
    if (push && !queue_valid_next[0]) begin
      queue_valid_next[0] = 1'b1;
    end
  end

  // Select the queue writes
  assign head_from_tail = pop & queue_valid[1];
  assign load_head = head_from_tail | (push & !(queue_valid[0] & !pop));
  assign load_tail = push & queue_valid[0] & !pop;

  // The port has its own copy of the head valid bit, which keeps the queue's fanout
  // off the 510 ps output budget.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      queue_valid <= '0;
      l2_req_valid <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      l2_req_valid <= queue_valid_next[0];
    end
  end

  // Remember the last bank served
  always_ff @(posedge clk) begin
    if (rst_core) begin
      last <= '0;
    end else if (push) begin
      last <= grant_bank;
    end
  end

  // Load the request entries
  always_ff @(posedge clk) begin
    if (load_head) begin
      queue_addr[0] <= head_from_tail ? queue_addr[1] : push_addr;
      queue_tag[0] <= head_from_tail ? queue_tag[1] : push_tag;
    end
    if (load_tail) begin
      queue_addr[1] <= push_addr;
      queue_tag[1] <= push_tag;
    end
  end

  // Drive the request port
  assign l2_req_addr = queue_addr[0];
  assign l2_req_id = {{(ID_W - TAG_ID_W){1'b0}}, queue_tag[0]};

  // Accept fills outside reset and initialization
  assign l2_fill_ready = ready_reg;
  assign fill_handshake = l2_fill_valid & l2_fill_ready;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= core_open;
    end
  end

  // Capture the fill at the port
  always_ff @(posedge clk) begin
    if (rst_core) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_handshake;
    end
  end

  tex_l15_icg u_fill_gate (
    .clk         (clk),
    .enable      (fill_handshake),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_id <= l2_fill_id;
    fill_data <= l2_fill_data;
  end

  // Route the fill by its bank field
  assign fill_id_good = (fill_id[ID_W-1:TAG_ID_W] == '0)
                      & (fill_id[ENTRY_W-1:0] < ENTRY_W'(MISS_ENTRIES));
  assign fill_entry = fill_id[ENTRY_W-1:0];
  assign unexpected_fill = fill_held & !fill_id_good;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      fill_valid[b] = fill_held & fill_id_good & (fill_id[TAG_ID_W-1:ENTRY_W] == 2'(b));
    end
  end

endmodule
