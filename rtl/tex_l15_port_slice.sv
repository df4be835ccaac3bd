// L1 port slice

module tex_l15_port_slice
  import tex_l15_pkg::*;
(
  input  logic               clk,
  input  logic               rst_port,
  input  logic               rst_core,
  input  logic               core_open,
  input  logic               scan_en,

  // L1 request
  input  logic               req_valid,
  output logic               req_ready,
  input  logic [ADDR_W-1:0]  req_addr,
  input  logic [ID_W-1:0]    req_id,

  // L1 response
  output logic               rsp_valid,
  input  logic               rsp_ready,
  output logic [ID_W-1:0]    rsp_id,
  output logic [DATA_W-1:0]  rsp_data,

  // queue head to the request crossbar
  output logic               head_valid,
  output logic [ADDR_W-1:0]  head_addr,
  output logic [ID_W-1:0]    head_id,
  output logic               head_replay,
  input  logic               head_grant,

  // returns from the return crossbar
  input  logic               hit_valid,
  input  logic               dlv_wanted,
  output logic               dlv_blocked,
  input  logic               dlv_offer,
  input  logic               dlv_replay,
  output logic               dlv_take,
  input  logic [ID_W-1:0]    return_id,
  input  logic [DATA_W-1:0]  return_data,
  input  logic [2:0]         miss_count
);

  // The capture and output registers hold two of the nine sectors.
  localparam int SLOTS = CREDITS - 2;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int REPLAY_W = $clog2(REPLAYS + 1);

  // input queue
  logic              ready_reg;
  logic [1:0]        queue_valid;
  logic [1:0]        queue_valid_next;
  logic [ADDR_W-1:0] queue_addr [2];
  logic [ID_W-1:0]   queue_id [2];
  logic              push;
  logic              pop;
  logic              load_head;
  logic              load_tail;
  logic              head_from_tail;

  // replay queue
  logic [REPLAYS-1:0] replay_valid;
  logic [REPLAYS-1:0] replay_valid_next;
  logic [REPLAYS-1:0] replay_shifted;
  logic [REPLAYS-1:0] replay_load;
  logic [ADDR_W-1:0] replay_addr [REPLAYS];
  logic [ID_W-1:0]   replay_id [REPLAYS];
  logic              replay_take;
  logic              replay_pop;
  logic [REPLAY_W-1:0] covered;
  logic [REPLAY_W-1:0] covered_next;
  logic [REPLAY_W-1:0] owed;
  logic [REPLAY_W-1:0] owed_next;

  // credits and delivery reservation
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] held;
  logic [CREDIT_W-1:0] held_next;
  logic              held_any;
  logic              miss_seen;
  logic              miss_covered;
  logic              miss_held;
  logic              reserve_held;
  logic              reserve_free;
  logic              deliver_take;
  logic              credit_free;
  logic              credit_spare;
  logic              wanted;
  logic              reserved_next;
  logic              skip;
  logic [3:0]        skipped;
  logic              gap_coming;
  logic              reserve;
  logic              reserved;
  logic              handshake;

  // capture register
  logic              cap_valid;
  logic              cap_hit;
  logic [ID_W-1:0]   cap_id;
  logic [DATA_W-1:0] cap_data;
  logic              cap_load;
  logic              cap_move;
  logic              cap_clk;

  // return slots
  logic [SLOTS-1:0]  slot_valid;
  logic [SLOTS-1:0]  slot_write;
  logic [SLOTS-1:0]  slot_read;
  logic [SLOTS-1:0]  slot_fresh;
  logic [SLOTS-1:0]  slot_clk;
  logic [ID_W-1:0]   slot_id_picked [SLOTS];
  logic [DATA_W-1:0] slot_data_picked [SLOTS];
  logic              slot_free_any;

  // output register
  logic              out_free;
  logic              out_load;
  logic              out_clk;
  logic [SLOTS-1:0]  rotate_pick;
  logic [SLOT_W-1:0] rotate_index;
  logic [SLOT_W-1:0] pointer;
  logic [SLOT_W:0]   candidate;
  logic [SLOTS-1:0]  pick;
  logic [ID_W-1:0]   pick_id;
  logic [DATA_W-1:0] pick_data;

  // Accept a request
  assign req_ready = ready_reg;
  assign push = req_valid & req_ready;
  assign pop = head_grant & !replay_valid[0];

  // Offer the head for a grant
  // While a bank has a delivery for this port, a grant leaves one credit for it, so
  // the port never looks blocked to that bank once it has a credit.
  assign credit_free = credits != '0;
  assign credit_spare = credits > CREDIT_W'(1);
  assign head_valid = (replay_valid[0] | queue_valid[0]) & !skip
                    & ((wanted & !reserved) ? credit_spare : credit_free);

  // Look up a replayed request ahead of the queue
  assign head_replay = replay_valid[0];
  assign head_addr = replay_valid[0] ? replay_addr[0] : queue_addr[0];
  assign head_id = replay_valid[0] ? replay_id[0] : queue_id[0];

  // Advance the input queue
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

  // The ready register clears one cycle before the queue. A request taken in the last
  // open cycle is then dropped with the rest of the core state, never at its own edge.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= core_open & !queue_valid_next[1];
    end
  end

  // Track the queue entries
  always_ff @(posedge clk) begin
    if (rst_core) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  // Load the queue entries
  always_ff @(posedge clk) begin
    if (load_head) begin
      queue_addr[0] <= head_from_tail ? queue_addr[1] : req_addr;
      queue_id[0] <= head_from_tail ? queue_id[1] : req_id;
    end
    if (load_tail) begin
      queue_addr[1] <= req_addr;
      queue_id[1] <= req_id;
    end
  end

  // A delivery first takes a credit in a skipped grant slot, then waits for a cycle
  // without a hit at the capture register.
  assign reserve = skip & (credit_free | held_any) & !reserved;
  assign deliver_take = reserved & dlv_offer & !dlv_replay & !hit_valid & (!cap_valid | slot_free_any);
  assign handshake = rsp_valid & rsp_ready;
  assign reserved_next = (reserved & !deliver_take) | reserve;
  assign credits_kept = credits + CREDIT_W'(handshake) + CREDIT_W'(miss_covered);
  assign credits_next = credits_kept - CREDIT_W'(head_grant | reserve_free);

  // Cover each miss by a replay slot, or else by its own credit
  // A port has one lookup a cycle, so it sees at most one miss a cycle. A miss in a
  // bank owes the port either a replay slot or a held credit, so a port that holds
  // rsp_ready low can have every one of its waiting sectors sent back as a replay,
  // and keeps no miss entry busy. A delivery takes a held credit first.
  assign miss_seen = miss_count != '0;
  assign miss_covered = miss_seen & (owed != REPLAY_W'(REPLAYS));
  assign miss_held = miss_seen & !miss_covered;
  assign held_any = held != '0;
  assign reserve_held = reserve & held_any;
  assign reserve_free = reserve & !held_any;
  assign held_next = held + CREDIT_W'(miss_held) - CREDIT_W'(reserve_held);
  assign covered_next = covered + REPLAY_W'(miss_covered) - REPLAY_W'(reserve_free) - REPLAY_W'(replay_take);
  assign owed_next = owed + REPLAY_W'(miss_covered) - REPLAY_W'(reserve_free) - REPLAY_W'(replay_pop);

  // Take a replay while blocked
  // The bank sends back a waiting sector's address and ID in place of its data. A
  // blocked port has no free, reserved or held credit, so every target it has in
  // the banks holds a promised slot. A replay never meets a reservation, since a
  // skip holds it off.
  assign replay_take = dlv_offer & dlv_replay & dlv_blocked & !hit_valid & !skip;
  assign replay_pop = head_grant & replay_valid[0];
  assign dlv_take = deliver_take | replay_take;

  // Skip again for an offer that waits behind hits with no gap on its way
  // A credit reserved for an offer that its bank then withdrew can outlast the gap
  // of its skipped grant, so the offer that follows needs a gap of its own. A skipped
  // grant leaves its gap at the capture register five cycles later.
  assign gap_coming = skip | (skipped != '0);

  // Count credits
  // The banks offer no delivery to a port that has no free, reserved or held credit,
  // and withdraw a standing offer, so a stalled port holds back only its own
  // deliveries. Such a port is offered replays instead.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      credits <= CREDIT_W'(CREDITS);
      skip <= 1'b0;
      skipped <= '0;
      reserved <= 1'b0;
      wanted <= 1'b0;
      dlv_blocked <= 1'b0;
      held <= '0;
      covered <= '0;
      owed <= '0;
    end else begin
      credits <= credits_next;
      held <= held_next;
      covered <= covered_next;
      owed <= owed_next;
      skip <= (dlv_offer & !dlv_replay & !reserved & !reserve)
            | (reserved & dlv_offer & !dlv_replay & !deliver_take & !gap_coming);
      skipped <= {skipped[2:0], skip};
      reserved <= reserved_next;
      wanted <= dlv_wanted;
      // The grant comes late in the cycle, so both outcomes are decoded ahead of
      // it. A grant never meets a reservation, since a skip holds the head.
      if (head_grant) begin
        dlv_blocked <= (credits_kept == CREDIT_W'(1)) & !(reserved & !deliver_take) & !(|held_next);
      end else begin
        dlv_blocked <= (credits_next == '0) & !reserved_next & !(|held_next);
      end
    end
  end

  // Shift the replay queue and write the lowest free slot
  always_comb begin
    replay_shifted = replay_pop ? (replay_valid >> 1) : replay_valid;
    replay_load = '0;
    for (int i = 0; i < REPLAYS; i++) begin
      if (replay_take && !replay_shifted[i] && replay_load == '0) begin
        replay_load[i] = 1'b1;
      end
    end
    replay_valid_next = replay_shifted | replay_load;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      replay_valid <= '0;
    end else begin
      replay_valid <= replay_valid_next;
    end
  end

  // Clock each slot only when it loads or shifts
  for (genvar i = 0; i < REPLAYS; i++) begin : g_replay
    logic              shift_in;
    logic              slot_clk;
    logic [ADDR_W-1:0] slot_addr;
    logic [ID_W-1:0]   slot_id;

    assign shift_in = replay_pop & (i < REPLAYS - 1) & replay_valid[(i + 1) % REPLAYS];

    tex_l15_icg u_replay_gate (
      .clk         (clk),
      .enable      (replay_load[i] | shift_in),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_addr <= replay_load[i] ? return_data[ADDR_W-1:0] : replay_addr[(i + 1) % REPLAYS];
      slot_id <= replay_load[i] ? return_id : replay_id[(i + 1) % REPLAYS];
    end

    assign replay_addr[i] = slot_addr;
    assign replay_id[i] = slot_id;
  end

  // Fill the capture register
  assign slot_free_any = !(&slot_valid);
  assign cap_move = cap_valid & slot_free_any;
  assign cap_load = hit_valid | deliver_take;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= cap_load | (cap_valid & !cap_move);
    end
  end

  tex_l15_icg u_cap_gate (
    .clk         (clk),
    .enable      (cap_load),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_hit <= hit_valid;
    cap_id <= return_id;
    cap_data <= return_data;
  end

  // Write the lowest free slot
  always_comb begin
    slot_write = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (cap_move && !slot_valid[i] && slot_write == '0) begin
        slot_write[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    tex_l15_icg u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [ID_W-1:0]   slot_id;
    logic [DATA_W-1:0] slot_data;

    always_ff @(posedge slot_clk[i]) begin
      slot_id <= cap_id;
      slot_data <= cap_data;
    end

    // Mask the slot for the output select
    assign slot_id_picked[i] = {ID_W{pick[i]}} & slot_id;
    assign slot_data_picked[i] = {DATA_W{pick[i]}} & slot_data;
  end

  // Rotate over waiting slots
  always_comb begin
    rotate_pick = '0;
    rotate_index = pointer;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      candidate = {1'b0, pointer} + (SLOT_W + 1)'(k);
      if (candidate >= (SLOT_W + 1)'(SLOTS)) begin
        candidate = candidate - (SLOT_W + 1)'(SLOTS);
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_valid[i] && candidate == (SLOT_W + 1)'(i)) begin
          rotate_pick = '0;
          rotate_pick[i] = 1'b1;
          rotate_index = SLOT_W'(i);
        end
      end
    end
  end

  // A hit written into a slot at the last edge always goes out next, to keep its
  // latency of nine cycles.
  assign pick = (slot_fresh != '0) ? slot_fresh : rotate_pick;
  assign out_free = !rsp_valid | rsp_ready;
  assign out_load = out_free & (slot_valid != '0);
  assign slot_read = out_load ? pick : '0;

  // Track slot state
  always_ff @(posedge clk) begin
    if (rst_core) begin
      slot_valid <= '0;
      slot_fresh <= '0;
      pointer <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_read) | slot_write;
      slot_fresh <= slot_write & {SLOTS{cap_hit}};
      if (out_load && slot_fresh == '0) begin
        pointer <= (rotate_index == SLOT_W'(SLOTS - 1)) ? '0 : rotate_index + 1'b1;
      end
    end
  end

  // Select the output sector
  always_comb begin
    pick_id = '0;
    pick_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_id = pick_id | slot_id_picked[i];
      pick_data = pick_data | slot_data_picked[i];
    end
  end

  // Drive the response
  always_ff @(posedge clk) begin
    if (rst_port) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= out_load | (rsp_valid & !rsp_ready);
    end
  end

  tex_l15_icg u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rsp_id <= pick_id;
    rsp_data <= pick_data;
  end

endmodule
