// Texture L1.5 cache testbench

module tex_l15_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_l15_pkg::MISS_ENTRIES;
  import tex_l15_ref_pkg::*;

  // shortest resets, in cycles of each clock
  localparam int CORE_RESET_CORE_CYCLES = 8;
  localparam int CORE_RESET_HCLK_CYCLES = 4;
  localparam int AHB_RESET_CYCLES = 8;

  // Inputs reach the block this long after each clock edge, away from its gated clocks.
  localparam real DRIVE_DELAY = 0.1;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  real core_period = 0.9434;
  real ahb_period = 2.0;

  // L1 ports
  logic req_valid [PORTS];
  logic req_ready [PORTS];
  logic [31:0] req_addr [PORTS];
  logic [15:0] req_id [PORTS];
  logic rsp_valid [PORTS];
  logic rsp_ready [PORTS];
  logic [15:0] rsp_id [PORTS];
  logic [255:0] rsp_data [PORTS];

  // invalidation port
  logic inv_valid = 1'b0;
  logic inv_ready;
  logic [24:0] inv_granule = '0;
  logic [15:0] inv_count = '0;

  // L2 port
  logic l2_req_valid;
  logic l2_req_ready = 1'b0;
  logic [31:0] l2_req_addr;
  logic [15:0] l2_req_id;
  logic l2_fill_valid = 1'b0;
  logic l2_fill_ready;
  logic [15:0] l2_fill_id = '0;
  logic [255:0] l2_fill_data = '0;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // scan
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // delayed copies of the inputs
  logic req_valid_pin [PORTS];
  logic [31:0] req_addr_pin [PORTS];
  logic [15:0] req_id_pin [PORTS];
  logic rsp_ready_pin [PORTS];
  logic inv_valid_pin;
  logic [24:0] inv_granule_pin;
  logic [15:0] inv_count_pin;
  logic l2_req_ready_pin;
  logic l2_fill_valid_pin;
  logic [15:0] l2_fill_id_pin;
  logic [255:0] l2_fill_data_pin;
  logic hresetn_pin;
  logic ahb_hsel_pin;
  logic [11:0] ahb_haddr_pin;
  logic [1:0] ahb_htrans_pin;
  logic ahb_hwrite_pin;
  logic [2:0] ahb_hsize_pin;
  logic [31:0] ahb_hwdata_pin;
  logic ahb_hready_pin;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_pins
    assign #(DRIVE_DELAY) req_valid_pin[p] = req_valid[p];
    assign #(DRIVE_DELAY) req_addr_pin[p] = req_addr[p];
    assign #(DRIVE_DELAY) req_id_pin[p] = req_id[p];
    assign #(DRIVE_DELAY) rsp_ready_pin[p] = rsp_ready[p];
  end

  assign #(DRIVE_DELAY) inv_valid_pin = inv_valid;
  assign #(DRIVE_DELAY) inv_granule_pin = inv_granule;
  assign #(DRIVE_DELAY) inv_count_pin = inv_count;
  assign #(DRIVE_DELAY) l2_req_ready_pin = l2_req_ready;
  assign #(DRIVE_DELAY) l2_fill_valid_pin = l2_fill_valid;
  assign #(DRIVE_DELAY) l2_fill_id_pin = l2_fill_id;
  assign #(DRIVE_DELAY) l2_fill_data_pin = l2_fill_data;
  assign #(DRIVE_DELAY) hresetn_pin = hresetn;
  assign #(DRIVE_DELAY) ahb_hsel_pin = ahb_hsel;
  assign #(DRIVE_DELAY) ahb_haddr_pin = ahb_haddr;
  assign #(DRIVE_DELAY) ahb_htrans_pin = ahb_htrans;
  assign #(DRIVE_DELAY) ahb_hwrite_pin = ahb_hwrite;
  assign #(DRIVE_DELAY) ahb_hsize_pin = ahb_hsize;
  assign #(DRIVE_DELAY) ahb_hwdata_pin = ahb_hwdata;
  assign #(DRIVE_DELAY) ahb_hready_pin = ahb_hready;

  tex_l15 dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .hclk             (hclk),
    .hresetn          (hresetn_pin),
    .l1_0_req_valid   (req_valid_pin[0]),
    .l1_0_req_ready   (req_ready[0]),
    .l1_0_req_addr    (req_addr_pin[0]),
    .l1_0_req_id      (req_id_pin[0]),
    .l1_0_rsp_valid   (rsp_valid[0]),
    .l1_0_rsp_ready   (rsp_ready_pin[0]),
    .l1_0_rsp_id      (rsp_id[0]),
    .l1_0_rsp_data    (rsp_data[0]),
    .l1_1_req_valid   (req_valid_pin[1]),
    .l1_1_req_ready   (req_ready[1]),
    .l1_1_req_addr    (req_addr_pin[1]),
    .l1_1_req_id      (req_id_pin[1]),
    .l1_1_rsp_valid   (rsp_valid[1]),
    .l1_1_rsp_ready   (rsp_ready_pin[1]),
    .l1_1_rsp_id      (rsp_id[1]),
    .l1_1_rsp_data    (rsp_data[1]),
    .l1_2_req_valid   (req_valid_pin[2]),
    .l1_2_req_ready   (req_ready[2]),
    .l1_2_req_addr    (req_addr_pin[2]),
    .l1_2_req_id      (req_id_pin[2]),
    .l1_2_rsp_valid   (rsp_valid[2]),
    .l1_2_rsp_ready   (rsp_ready_pin[2]),
    .l1_2_rsp_id      (rsp_id[2]),
    .l1_2_rsp_data    (rsp_data[2]),
    .l1_3_req_valid   (req_valid_pin[3]),
    .l1_3_req_ready   (req_ready[3]),
    .l1_3_req_addr    (req_addr_pin[3]),
    .l1_3_req_id      (req_id_pin[3]),
    .l1_3_rsp_valid   (rsp_valid[3]),
    .l1_3_rsp_ready   (rsp_ready_pin[3]),
    .l1_3_rsp_id      (rsp_id[3]),
    .l1_3_rsp_data    (rsp_data[3]),
    .inv_valid        (inv_valid_pin),
    .inv_ready        (inv_ready),
    .inv_granule      (inv_granule_pin),
    .inv_count        (inv_count_pin),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready_pin),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_fill_valid    (l2_fill_valid_pin),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       (l2_fill_id_pin),
    .l2_fill_data     (l2_fill_data_pin),
    .ahb_hsel         (ahb_hsel_pin),
    .ahb_haddr        (ahb_haddr_pin),
    .ahb_htrans       (ahb_htrans_pin),
    .ahb_hwrite       (ahb_hwrite_pin),
    .ahb_hsize        (ahb_hsize_pin),
    .ahb_hwdata       (ahb_hwdata_pin),
    .ahb_hready       (ahb_hready_pin),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  random_source random = new(64'd1);
  memory_model memory = new();
  scoreboard board = new(memory);
  l2_model l2 = new(memory, random);
  register_model registers = new();
  request_source source [PORTS];
  longint unsigned cycle = 0;

  // core reset tracking
  int unsigned core_low_edges = 0;
  int unsigned core_high_edges = 0;
  int unsigned core_resets = 0;
  bit reset_acted = 1'b0;
  bit ports_opened = 1'b0;
  longint unsigned accepted_at_release = 0;
  longint unsigned posts_at_release = 0;
  longint unsigned unexpected_at_release = 0;
  longint unsigned first_cycle_requests = 0;
  longint unsigned first_cycle_posts = 0;
  longint unsigned first_cycle_fills = 0;

  // handshake counts
  longint unsigned handshakes [PORTS];
  longint unsigned responses [PORTS];
  longint unsigned last_bank_handshake [PORTS][BANKS];
  longint unsigned posts_accepted = 0;
  longint unsigned fills_sent = 0;
  longint unsigned unexpected_sent = 0;

  // post timing
  bit post_waiting = 1'b0;
  longint unsigned post_handshake_cycle = 0;
  longint unsigned last_post_busy = 0;
  longint unsigned handshakes_at_post [PORTS];
  longint unsigned handshakes_at_ready [PORTS];

  // traffic settings
  logic [24:0] post_first_queue [$];
  logic [15:0] post_count_queue [$];
  logic [15:0] stray_fill_queue [$];
  int unsigned l2_ready_percent = 100;
  int unsigned fill_percent = 100;
  int unsigned random_post_per_mille = 0;
  logic [24:0] random_post_base = '0;
  int unsigned random_post_span = 1;

  // hit latency samples
  typedef struct packed {
    longint unsigned handshake;
    longint unsigned response;
    logic [1:0] port;
    logic [1:0] bank;
  } hit_sample_t;

  bit measuring = 1'b0;
  longint unsigned measure_from = 0;
  int landed_bank [$];
  logic [31:0] landed_address [$];
  longint unsigned landed_last [$];
  logic [31:0] fill_address = '0;
  hit_sample_t hit_samples [$];
  longint unsigned delivery_events [$];
  longint unsigned fill_events [$];
  longint unsigned resident_at [logic [31:0]];

  // held-output checks
  bit rsp_held [PORTS];
  logic [15:0] rsp_held_id [PORTS];
  logic [255:0] rsp_held_data [PORTS];
  bit l2_held = 1'b0;
  logic [31:0] l2_held_addr = '0;
  logic [15:0] l2_held_id = '0;
  bit fill_pending = 1'b0;
  bit fill_stray = 1'b0;

  // event times and order
  realtime core_edge_time = 0.0;
  realtime address_time = 0.0;
  int l2_read_banks [$];

  // Clock generation. The core clock keeps its exact average period at 1 ps resolution.
  initial begin
    realtime next_edge;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9434;
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  // The AHB clock drifts against the core clock by an irrational step, from a phase set by the seed.
  initial begin
    realtime next_edge;
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    next_edge = 0.3183 + 0.2718 * real'(phase_seed % 7);
    forever begin
      #(next_edge - $realtime);
      hclk = ~hclk;
      next_edge = next_edge + (ahb_period + 0.000707107) / 2.0;
    end
  end

  // core clock monitors and drivers

  function automatic bit core_port_closed();
    if (rst_core_n !== 1'b1) return core_low_edges >= 4;
    return core_high_edges <= INIT_CYCLES;
  endfunction

  task automatic track_core_reset();
    if (rst_core_n !== 1'b1) begin
      if (core_low_edges == 0) begin
        board.core_reset_asserted();
        l2.drop_all();
        registers.core_reset();
        core_resets++;
      end
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) reset_acted = 1'b1;
      ports_opened = 1'b0;
    end else begin
      if (core_low_edges != 0) begin
        board.core_reset_released();
        accepted_at_release = board.accepted;
        posts_at_release = posts_accepted;
        unexpected_at_release = unexpected_sent;
      end
      core_low_edges = 0;
      if (core_high_edges < 32'hFFFF_0000) core_high_edges++;
    end
  endtask

  // Check that control outputs are known once reset has acted.
  task automatic check_outputs_known();
    bit settled;
    settled = reset_acted && (rst_core_n === 1'b1 || core_low_edges >= 4);
    if (!settled) return;
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p])) fail($sformatf("port %0d handshake output unknown", p));
      if (rsp_valid[p] === 1'b1 && $isunknown(rsp_id[p])) fail($sformatf("port %0d response id unknown", p));
    end
    if ($isunknown(inv_ready) || $isunknown(l2_req_valid) || $isunknown(l2_fill_ready)) fail("invalidation or L2 handshake output unknown");
    if (l2_req_valid === 1'b1 && ($isunknown(l2_req_addr) || $isunknown(l2_req_id))) fail("L2 read address or id unknown");
    if (rst_core_n !== 1'b1) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_ready[p] === 1'b1 || rsp_valid[p] === 1'b1) fail($sformatf("port %0d open during core reset", p));
      end
      if (inv_ready === 1'b1 || l2_fill_ready === 1'b1 || l2_req_valid === 1'b1) fail("invalidation or L2 port open during core reset");
    end
  endtask

  // Ports open together in the cycle after initialization.
  task automatic check_ports_open();
    bit any_open;
    bit all_open;
    if (rst_core_n !== 1'b1 || ports_opened) return;
    any_open = inv_ready === 1'b1 || l2_fill_ready === 1'b1;
    all_open = inv_ready === 1'b1 && l2_fill_ready === 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      any_open = any_open || req_ready[p] === 1'b1;
      all_open = all_open && req_ready[p] === 1'b1;
    end
    if (!any_open) return;
    ports_opened = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) first_cycle_requests++;
    end
    if (inv_valid === 1'b1 && inv_ready === 1'b1) first_cycle_posts++;
    if (fill_pending && l2_fill_ready === 1'b1) first_cycle_fills++;
    if (!all_open) fail("ports did not open in the same cycle after initialization");
    if (core_high_edges <= INIT_CYCLES) fail($sformatf("ports opened %0d cycles after reset, before initialization could end", core_high_edges));
  endtask

  task automatic watch_posts();
    if (post_waiting && inv_ready === 1'b1) begin
      last_post_busy = cycle - post_handshake_cycle;
      post_waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) handshakes_at_ready[p] = handshakes[p];
    end
    if (inv_valid === 1'b1 && inv_ready === 1'b1) begin
      if (core_port_closed()) fail("post accepted while the core is in reset or initialization");
      void'(memory.add_post(inv_granule, inv_count));
      posts_accepted++;
      post_handshake_cycle = cycle;
      post_waiting = 1'b1;
      for (int p = 0; p < PORTS; p++) handshakes_at_post[p] = handshakes[p];
      void'(post_first_queue.pop_front());
      void'(post_count_queue.pop_front());
    end
  endtask

  task automatic watch_l2_requests();
    if (l2_held && rst_core_n === 1'b1 && core_low_edges == 0) begin
      if (l2_req_valid !== 1'b1 || l2_req_addr !== l2_held_addr || l2_req_id !== l2_held_id) fail("L2 read changed or withdrawn before its handshake");
    end
    if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      if (rst_core_n !== 1'b1) begin
        if (core_low_edges >= 4) fail("L2 read issued during core reset");
      end else begin
        if (!board.has_open(l2_req_addr)) fail($sformatf("L2 read of sector %h that no open request needs", l2_req_addr));
        l2.request(l2_req_id, l2_req_addr, cycle);
        l2_read_banks.push_back(int'(l2_req_id[5:4]));
      end
    end
    l2_held = l2_req_valid === 1'b1 && l2_req_ready !== 1'b1 && rst_core_n === 1'b1;
    l2_held_addr = l2_req_addr;
    l2_held_id = l2_req_id;
  endtask

  // Estimate the busy miss entries of a bank: open requests that can miss, reads out, and fills until
  // their targets are answered.
  // A miss allocates its entry at E5, before its read leaves the L2 queue, so open requests for sectors
  // that are not resident count too.
  function automatic int busy_entries(int bank);
    int count;
    count = 0;
    foreach (board.pending[k]) begin
      if (!board.pending[k].resident && bank_of(board.pending[k].address) == bank) count++;
    end
    foreach (l2.outstanding[i]) begin
      if (int'(l2.outstanding[i].id[5:4]) == bank) count++;
    end
    foreach (landed_bank[i]) begin
      if (landed_bank[i] == bank) count++;
    end
    return count;
  endfunction

  // Forget landed fills a few cycles after their last target is answered.
  task automatic retire_landed();
    for (int i = landed_bank.size() - 1; i >= 0; i--) begin
      if (board.has_open(landed_address[i])) begin
        landed_last[i] = cycle;
      end else if (landed_last[i] + 8 < cycle) begin
        landed_bank.delete(i);
        landed_address.delete(i);
        landed_last.delete(i);
      end
    end
  endtask

  task automatic watch_requests();
    request_record record;
    bit conflict;
    int bank;
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
        if (core_port_closed()) fail($sformatf("port %0d accepted a request while the core is in reset or initialization", p));
        record = board.request(p, req_id[p], req_addr[p], cycle, rst_core_n !== 1'b1);
        handshakes[p]++;
        bank = bank_of(req_addr[p]);
        conflict = 1'b0;
        for (int q = 0; q < PORTS; q++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (last_bank_handshake[q][b] + 3 >= cycle && ((q != p && b == bank) || (q == p && b != bank))) conflict = 1'b1;
          end
        end
        last_bank_handshake[p][bank] = cycle;
        if (record != null) begin
          record.resident = resident_at.exists(req_addr[p]) && resident_at[req_addr[p]] + 32 <= cycle;
          record.measured = record.resident && !conflict && busy_entries(bank) < MISS_ENTRIES - 5;
        end
      end
    end
  endtask

  task automatic watch_responses();
    request_record record;
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_held[p] && rst_core_n === 1'b1) begin
        if (rsp_valid[p] !== 1'b1 || rsp_id[p] !== rsp_held_id[p] || rsp_data[p] !== rsp_held_data[p]) begin
          fail($sformatf("port %0d changed or withdrew a response before its handshake", p));
        end
      end
      if (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1) begin
        if (rst_core_n !== 1'b1 && core_low_edges >= 4) fail($sformatf("port %0d responded during core reset", p));
        record = board.response(p, rsp_id[p], rsp_data[p]);
        responses[p]++;
        if (record != null) begin
          if (measuring) begin
            if (record.measured && record.cycle >= measure_from) hit_samples.push_back('{record.cycle, cycle, 2'(p), 2'(bank_of(record.address))});
            else if (!record.resident) delivery_events.push_back(cycle * 4 + longint'(p));
          end
          if (!resident_at.exists(record.address)) resident_at[record.address] = cycle;
        end
      end
      rsp_held[p] = rsp_valid[p] === 1'b1 && rsp_ready[p] !== 1'b1 && rst_core_n === 1'b1;
      rsp_held_id[p] = rsp_id[p];
      rsp_held_data[p] = rsp_data[p];
    end
  endtask

  task automatic watch_fills();
    if (fill_pending && l2_fill_ready === 1'b1) begin
      if (core_port_closed()) fail("fill accepted while the core is in reset or initialization");
      fills_sent++;
      if (fill_stray) begin
        unexpected_sent++;
      end else if (measuring) begin
        fill_events.push_back(cycle * 4 + longint'(l2_fill_id[5:4]));
        landed_bank.push_back(int'(l2_fill_id[5:4]));
        landed_address.push_back(fill_address);
        landed_last.push_back(cycle);
      end
      fill_pending = 1'b0;
    end
  endtask

  task automatic drive_requests();
    logic [31:0] address;
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] !== 1'b1 || req_ready[p] === 1'b1) begin
        if (source[p].next(random, address)) begin
          logic [15:0] id;
          id = source[p].next_id;
          while (board.is_open(p, id)) id = id + 16'd1;
          source[p].next_id = id + 16'd1;
          req_valid[p] <= 1'b1;
          req_addr[p] <= address;
          req_id[p] <= id;
        end else begin
          req_valid[p] <= 1'b0;
          req_addr[p] <= random.next();
          req_id[p] <= 16'(random.next());
        end
      end
      rsp_ready[p] <= random.chance(source[p].ready_percent);
    end
  endtask

  task automatic drive_posts();
    if (random_post_per_mille != 0 && post_first_queue.size() == 0 && random.below(1000) < random_post_per_mille) begin
      post_first_queue.push_back(random_post_base + 25'(random.below(random_post_span)));
      post_count_queue.push_back(random.chance(10) ? 16'd0 : 16'(random.range(1, random.chance(10) ? 24 : 4)));
    end
    if (inv_valid !== 1'b1 || inv_ready === 1'b1) begin
      if (post_first_queue.size() > 0) begin
        inv_valid <= 1'b1;
        inv_granule <= post_first_queue[0];
        inv_count <= post_count_queue[0];
      end else begin
        inv_valid <= 1'b0;
        inv_granule <= 25'(random.next());
        inv_count <= 16'(random.next());
      end
    end
  endtask

  // L2 model pins. A core reset drops every read and the fill on offer.
  task automatic drive_l2();
    l2_req_ready <= random.chance(l2_ready_percent);
    if (rst_core_n !== 1'b1) begin
      fill_pending = 1'b0;
      l2_fill_valid <= 1'b0;
      return;
    end
    if (fill_pending) return;
    if (stray_fill_queue.size() > 0) begin
      fill_pending = 1'b1;
      fill_stray = 1'b1;
      l2_fill_valid <= 1'b1;
      l2_fill_id <= stray_fill_queue.pop_front();
      l2_fill_data <= {8{random.next()}};
      return;
    end
    if (random.chance(fill_percent)) begin
      l2_read read;
      read = l2.pick(cycle);
      if (read != null) begin
        fill_pending = 1'b1;
        fill_stray = 1'b0;
        l2_fill_valid <= 1'b1;
        l2_fill_id <= read.id;
        l2_fill_data <= read.data;
        fill_address = read.address;
        return;
      end
    end
    l2_fill_valid <= 1'b0;
  endtask

  // Stop the run on a lost request.
  task automatic check_progress();
    if (board.open_requests() > 0 && board.oldest(cycle) > 40000) begin
      fail($sformatf("a request has waited %0d cycles", board.oldest(cycle)));
      $display("BENCH FAIL deadlock");
      $finish;
    end
    if (error_count > 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    cycle = cycle + 1;
    track_core_reset();
    check_outputs_known();
    check_ports_open();
    // Judge no output before the first reset has acted.
    if (reset_acted) begin
      watch_posts();
      watch_l2_requests();
      watch_requests();
      watch_responses();
      watch_fills();
    end
    if (measuring) retire_landed();
    drive_requests();
    drive_posts();
    drive_l2();
    if ((cycle & 1023) == 0) check_progress();
  end

  // AHB-Lite master, with another slave that inserts wait states

  ahb_op ahb_queue [$];
  ahb_op address_op = null;
  ahb_op data_op = null;
  logic data_to_dut = 1'b0;
  logic other_ready = 1'b1;
  int unsigned ahb_reset_request = 10;
  int unsigned ahb_low_edges = 0;
  int unsigned ahb_gap_percent = 0;
  bit tolerate_abort = 1'b0;
  bit error_first_cycle = 1'b0;

  assign ahb_hready = data_to_dut ? ahb_hreadyout : other_ready;

  task automatic ahb_drive_address();
    address_op = null;
    if (ahb_queue.size() > 0 && !random.chance(ahb_gap_percent)) address_op = ahb_queue.pop_front();
    if (address_op != null) begin
      address_time = $realtime;
      ahb_hsel <= address_op.select;
      ahb_haddr <= address_op.address;
      ahb_htrans <= address_op.idle ? HTRANS_IDLE : HTRANS_NONSEQ;
      ahb_hwrite <= address_op.write;
      ahb_hsize <= address_op.size;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_haddr <= 12'(random.next());
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= random.next() & 1;
      ahb_hsize <= HSIZE_WORD;
    end
  endtask

  task automatic ahb_abort();
    if (address_op != null) begin
      address_op.aborted = 1'b1;
      address_op.done = 1'b1;
    end
    if (data_op != null) begin
      data_op.aborted = 1'b1;
      data_op.done = 1'b1;
    end
    address_op = null;
    data_op = null;
    error_first_cycle = 1'b0;
    data_to_dut <= 1'b0;
    other_ready <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
  endtask

  task automatic ahb_step();
    // check the two-cycle ERROR response
    if (data_to_dut) begin
      if (error_first_cycle && ahb_hresp !== 1'b1) fail("ERROR response lasted one cycle");
      if (!error_first_cycle && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) fail("ERROR response without its first cycle");
      error_first_cycle = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    end
    if (ahb_hready === 1'b1) begin
      if (data_op != null) begin
        data_op.rdata = ahb_hrdata;
        data_op.error = data_to_dut && ahb_hresp === 1'b1;
        data_op.done = 1'b1;
        if (data_to_dut && (ahb_hresp === 1'bx || (!data_op.write && !data_op.error && $isunknown(ahb_hrdata)))) fail("AHB response or read data unknown");
        if (data_op.idle && (data_op.error || data_op.waits != 0)) fail("IDLE transfer did not get a zero-wait OKAY");
      end
      data_op = address_op;
      error_first_cycle = 1'b0;
      if (data_op != null) begin
        ahb_hwdata <= data_op.write ? data_op.wdata : random.next();
        data_to_dut <= data_op.select;
        other_ready <= data_op.select ? 1'b1 : random.chance(50);
      end else begin
        data_to_dut <= 1'b0;
        other_ready <= 1'b1;
      end
      ahb_drive_address();
    end else begin
      if (data_op != null) begin
        data_op.waits++;
        if (!data_op.select) other_ready <= random.chance(50);
        if (data_op.waits > 2000) begin
          fail($sformatf("AHB transfer to %h hung", data_op.address));
          $display("BENCH FAIL deadlock");
          $finish;
        end
      end
    end
  endtask

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      ahb_low_edges++;
      ahb_abort();
      if (ahb_low_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) fail("AHB slave not idle during hresetn");
    end else begin
      ahb_low_edges = 0;
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) fail("AHB handshake output unknown");
      ahb_step();
    end
    if (ahb_reset_request > 0) begin
      ahb_reset_request--;
      hresetn <= 1'b0;
      ahb_abort();
    end else if (hresetn !== 1'b1) begin
      // Start the next transfer with the release, so it is sampled at the first edge out of reset.
      hresetn <= 1'b1;
      ahb_drive_address();
    end
  end

  // test steps

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size, output ahb_op op);
    op = new(write, address, wdata, size);
    ahb_queue.push_back(op);
    while (!op.done) @(posedge hclk);
  endtask

  // A write cut off by hresetn may take effect or not, so read it back.
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_op op;
    ahb_access(1'b1, address, data, HSIZE_WORD, op);
    if (op.aborted && tolerate_abort) begin
      if (registers.is_storage(address)) begin
        logic [31:0] value;
        logic [31:0] written;
        written = address == REG_THRESHOLD ? {21'b0, data[10:0]} : data;
        reg_read(address, value);
        if (value !== registers.storage_value(address) && value !== written) fail($sformatf("register %h reads %h after an aborted write", address, value));
        registers.write(address, value);
      end
      return;
    end
    if (op.aborted || op.error) fail($sformatf("register write to %h did not complete with OKAY", address));
    registers.write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_op op;
    ahb_access(1'b0, address, '0, HSIZE_WORD, op);
    if (op.aborted && tolerate_abort) begin
      data = registers.storage_value(address);
      return;
    end
    if (op.aborted || op.error) fail($sformatf("register read of %h did not complete with OKAY", address));
    data = op.rdata;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic check_storage_registers();
    reg_expect(REG_THRESHOLD, registers.storage_value(REG_THRESHOLD));
    reg_expect(REG_SEED0, registers.seed0);
    reg_expect(REG_SEED1, registers.seed1);
  endtask

  task automatic clear_counters();
    for (logic [11:0] address = REG_HITS; address <= REG_UNEXPECTED_FILLS; address += 4) reg_write(address, 32'hFFFF_FFFF);
  endtask

  task automatic sweep_command();
    reg_write(REG_CONTROL, 32'd1);
    sweep_command_wait();
  endtask

  task automatic sweep_command_wait();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CONTROL, value);
      polls++;
    end while (value[0] === 1'b1 && polls < 400);
    if (value[0] !== 1'b0) fail("sweep command did not finish");
    registers.sweep_command_done();
  endtask

  // Wait until no request, read, fill or post is left.
  task automatic drain(string label);
    int waited;
    for (int p = 0; p < PORTS; p++) source[p].stop();
    waited = 0;
    while (waited < 60000) begin
      bit busy;
      busy = board.open_requests() > 0 || l2.outstanding.size() > 0 || fill_pending || post_first_queue.size() > 0 || post_waiting;
      for (int p = 0; p < PORTS; p++) busy = busy || req_valid[p] === 1'b1 || source[p].queue.size() > 0;
      if (!busy) break;
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 60000) fail($sformatf("%s: %0d requests never answered", label, board.open_requests()));
    cycles(8);
  endtask

  task automatic wait_post_accepted(longint unsigned count);
    int waited;
    waited = 0;
    while (posts_accepted < count && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (posts_accepted < count) fail("post never accepted");
  endtask

  task automatic post(logic [24:0] first, logic [15:0] count);
    longint unsigned target;
    target = posts_accepted + post_first_queue.size() + 1;
    post_first_queue.push_back(first);
    post_count_queue.push_back(count);
    wait_post_accepted(target);
  endtask

  // Wait for inv_ready after the last post.
  task automatic wait_post_done(int limit);
    int waited;
    waited = 0;
    while ((post_waiting || post_first_queue.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (post_waiting) fail($sformatf("inv_ready stayed low for more than %0d cycles", limit));
  endtask

  task automatic core_reset(real length);
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  function automatic real core_reset_length();
    real by_core;
    real by_ahb;
    by_core = CORE_RESET_CORE_CYCLES * core_period;
    by_ahb = CORE_RESET_HCLK_CYCLES * (ahb_period + 0.001);
    return (by_core > by_ahb ? by_core : by_ahb) + 0.01;
  endfunction

  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (!(rst_core_n === 1'b1 && ports_opened) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!ports_opened) fail("ports never opened after core reset");
  endtask

  task automatic ahb_reset(int length);
    ahb_reset_request = length;
    @(posedge hclk);
    while (ahb_reset_request > 0 || hresetn !== 1'b1) @(posedge hclk);
  endtask

  // Fill sectors through one port, then check that each hits.
  task automatic expect_fill_then_hit(int port, logic [31:0] addresses [$]);
    int unsigned reads [$];
    foreach (addresses[i]) source[port].queue.push_back(addresses[i]);
    drain("fill");
    cycles(40);
    foreach (addresses[i]) reads.push_back(l2.reads_to(addresses[i]));
    foreach (addresses[i]) source[port].queue.push_back(addresses[i]);
    drain("hit check");
    foreach (addresses[i]) begin
      if (l2.reads_to(addresses[i]) != reads[i]) fail($sformatf("sector %h missed again after its fill", addresses[i]));
    end
  endtask

  task automatic set_streaming(int valid_percent, int ready_percent);
    for (int p = 0; p < PORTS; p++) begin
      source[p].valid_percent = valid_percent;
      source[p].ready_percent = ready_percent;
      source[p].streaming = 1'b1;
    end
  endtask

  task automatic clear_pools();
    for (int p = 0; p < PORTS; p++) begin
      source[p].stop();
      source[p].pool.delete();
      source[p].fresh.delete();
      source[p].fresh_per_mille = 0;
      source[p].valid_percent = 100;
      source[p].ready_percent = 100;
    end
  endtask

  // Every sector of a granule that lies in one bank
  function automatic void granule_sectors(logic [24:0] granule, int bank, ref logic [31:0] list [$]);
    for (int offset = 0; offset < 128; offset++) begin
      logic [31:0] address;
      address = {granule, 7'(offset)};
      if (bank_of(address) == bank) list.push_back(address);
    end
  endfunction

  // Check the counters against the traffic since they were cleared.
  task automatic check_counters(longint unsigned accepted_base, longint unsigned posts_base, longint unsigned unexpected_base);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] stale;
    logic [31:0] posts;
    logic [31:0] unexpected;
    logic [31:0] sweeps;
    logic [31:0] poisoned;
    reg_read(REG_HITS, hits);
    reg_read(REG_MISSES, misses);
    reg_read(REG_STALE_DROPS, stale);
    reg_read(REG_POSTS, posts);
    reg_read(REG_UNEXPECTED_FILLS, unexpected);
    reg_read(REG_SWEEPS, sweeps);
    reg_read(REG_POISONED_FILLS, poisoned);
    $display("counters: %0d hits, %0d misses, %0d stale drops, %0d sweeps, %0d posts, %0d poisoned fills, %0d unexpected fills",
             hits, misses, stale, sweeps, posts, poisoned, unexpected);
    if (longint'(poisoned) > fills_sent) fail("more poisoned fills than fills");
    if (longint'(hits) + longint'(misses) != board.accepted - accepted_base) fail($sformatf("hits + misses = %0d, but %0d requests were looked up", hits + misses, board.accepted - accepted_base));
    if (stale > misses) fail("more stale drops than misses");
    if (longint'(posts) != posts_accepted - posts_base) fail($sformatf("POSTS reads %0d, expected %0d", posts, posts_accepted - posts_base));
    if (longint'(unexpected) != unexpected_sent - unexpected_base) fail($sformatf("UNEXPECTED_FILLS reads %0d, expected %0d", unexpected, unexpected_sent - unexpected_base));
  endtask

  // Largest hit latency over the samples away from deliveries, fills and bank conflicts.
  task automatic hit_latency(output int largest, output int counted, output int excluded);
    largest = 0;
    counted = 0;
    excluded = 0;
    foreach (hit_samples[i]) begin
      bit skip;
      longint unsigned start;
      skip = 1'b0;
      start = hit_samples[i].handshake;
      foreach (delivery_events[j]) begin
        longint unsigned event_cycle;
        event_cycle = delivery_events[j] / 4;
        if ((delivery_events[j] % 4) == hit_samples[i].port && event_cycle > start && event_cycle <= start + 16) skip = 1'b1;
      end
      foreach (fill_events[j]) begin
        longint unsigned event_cycle;
        event_cycle = fill_events[j] / 4;
        if ((fill_events[j] % 4) == hit_samples[i].bank && event_cycle + 20 >= start && event_cycle <= start + 2) skip = 1'b1;
      end
      if (skip) begin
        excluded++;
      end else begin
        counted++;
        if (int'(hit_samples[i].response - start) > largest) largest = int'(hit_samples[i].response - start);
      end
    end
  endtask

  // Time only requests that come after the event history has filled.
  task automatic start_measuring();
    hit_samples.delete();
    delivery_events.delete();
    fill_events.delete();
    landed_bank.delete();
    landed_address.delete();
    landed_last.delete();
    measure_from = cycle + 100;
    measuring = 1'b1;
  endtask

  // runs

  // Working set of one line a set in sets first to last, both sectors
  function automatic void line_sectors(logic [22:0] tag, int first, int last, int bank, ref logic [31:0] list [$]);
    for (int set = first; set <= last; set++) begin
      list.push_back(sector_address(tag, 6'(set), bank, 0));
      list.push_back(sector_address(tag, 6'(set), bank, 1));
    end
  endfunction

  task automatic warm_pools();
    for (int p = 0; p < PORTS; p++) begin
      foreach (source[p].pool[i]) source[p].queue.push_back(source[p].pool[i]);
    end
    drain("warm-up");
    cycles(40);
  endtask

  function automatic logic [15:0] stray_id();
    logic [15:0] id;
    id = 16'(random.next());
    if (MISS_ENTRIES < 16 && random.chance(50)) begin
      id[15:6] = '0;
      id[3:0] = 4'(random.range(MISS_ENTRIES, 15));
    end else if (id[15:6] == 0) begin
      id[15] = 1'b1;
    end
    return id;
  endfunction

  // sustained workload

  task automatic run_workload();
    int largest;
    int counted;
    int excluded;
    longint unsigned responses_start;
    longint unsigned responses_end;
    longint unsigned cycle_start;
    longint unsigned cycle_end;
    longint unsigned accepted_base;
    longint unsigned posts_base;
    longint unsigned unexpected_base;
    real rate;

    // build a working set of 32 lines in each bank and fresh lines for misses
    $display("workload: warming up 32 lines in each bank");
    clear_pools();
    for (int p = 0; p < PORTS; p++) begin
      line_sectors(23'h01234, 0, 31, p, source[p].pool);
      for (int tag = 0; tag < 4; tag++) line_sectors(23'h02000 + 23'(tag), 32, 63, p, source[p].fresh);
      source[p].shuffle_fresh(random);
    end
    warm_pools();
    clear_counters();
    accepted_base = board.accepted;
    posts_base = posts_accepted;
    unexpected_base = unexpected_sent;

    // stream hits with a miss in about a thousand requests
    $display("workload: four ports streaming with rsp_ready high");
    for (int p = 0; p < PORTS; p++) source[p].fresh_per_mille = 1;
    set_streaming(100, 100);
    cycles(400);
    start_measuring();
    responses_start = 0;
    foreach (responses[p]) responses_start += responses[p];
    cycle_start = cycle;
    for (int step = 0; step < 3; step++) begin
      cycles(1000);
      $display("workload: %0d of 3000 window cycles", (step + 1) * 1000);
    end
    responses_end = 0;
    foreach (responses[p]) responses_end += responses[p];
    cycle_end = cycle;
    drain("workload");
    measuring = 1'b0;

    // report the figures
    rate = real'(responses_end - responses_start) / real'(cycle_end - cycle_start);
    hit_latency(largest, counted, excluded);
    $display("workload: %0d sectors in %0d cycles, %0d hits timed, %0d set aside near a delivery, fill or conflict",
             responses_end - responses_start, cycle_end - cycle_start, counted, excluded);
    if (counted < 1000) fail("workload timed too few hits");
    $display("FIGURE sectors_per_cycle %0.4f", rate);
    $display("FIGURE hit_latency_cycles %0d", largest);
    check_counters(accepted_base, posts_base, unexpected_base);
  endtask

  // random mixed traffic

  bit ahb_background = 1'b0;
  bit ahb_background_done = 1'b1;

  task automatic random_register_traffic();
    logic [31:0] value;
    logic [31:0] last_count [7];
    ahb_op op;
    foreach (last_count[i]) last_count[i] = 0;
    ahb_background_done = 1'b0;
    while (ahb_background) begin
      int choice;
      choice = random.below(12);
      if (choice <= 2) begin
        int index;
        index = random.below(7);
        ahb_access(1'b0, REG_HITS + 12'(4 * index), '0, HSIZE_WORD, op);
        if (!op.aborted) begin
          if (op.error) fail("counter read got ERROR");
          if (op.rdata < last_count[index]) fail($sformatf("counter %h went back from %0d to %0d", REG_HITS + 12'(4 * index), last_count[index], op.rdata));
          last_count[index] = op.rdata;
        end
      end else if (choice == 3) begin
        reg_write(REG_THRESHOLD, random.range(24, 90));
      end else if (choice == 4) begin
        reg_write(random.chance(50) ? REG_SEED0 : REG_SEED1, random.next());
      end else if (choice == 5) begin
        check_storage_registers();
      end else if (choice == 6) begin
        reg_read(REG_STATUS, value);
        if (value[31:6] != 0) fail("STATUS has bits above 5 set");
      end else if (choice == 7) begin
        reg_expect(12'h040 + 12'(4 * random.below(16)), 32'h0);
      end else if (choice == 8) begin
        ahb_access(random.chance(50), REG_THRESHOLD, random.next(), 3'(random.chance(50) ? 0 : 1), op);
        if (!op.error && !op.aborted) fail("AHB access of the wrong size got OKAY");
      end else if (choice == 9) begin
        if (random.chance(25)) sweep_command();
      end else begin
        ahb_op other;
        other = new(1'b0, 12'(random.next()), '0, HSIZE_WORD);
        other.select = 1'b0;
        ahb_queue.push_back(other);
        while (!other.done) @(posedge hclk);
      end
      repeat (random.range(4, 60)) @(posedge hclk);
    end
    ahb_background_done = 1'b1;
  endtask

  task automatic run_random();
    logic [31:0] pool [$];
    logic [24:0] base;
    longint unsigned accepted_base;
    longint unsigned posts_base;
    longint unsigned unexpected_base;

    // build a pool over 24 granules with a hot subset, in one bank for every fourth seed
    base = 25'h0_0400 + 25'(seed * 256);
    for (int g = 0; g < 24; g++) begin
      for (int k = 0; k < 24; k++) begin
        logic [6:0] offset;
        offset = 7'(random.below(128));
        if (seed % 4 == 0) offset[2:1] = 2'(seed / 4);
        pool.push_back({base + 25'(g), offset});
      end
    end
    for (int k = 0; k < 32; k++) begin
      logic [31:0] hot;
      hot = pool[random.below(pool.size())];
      repeat (6) pool.push_back(hot);
    end
    clear_pools();
    for (int p = 0; p < PORTS; p++) source[p].pool = pool;

    // set a low threshold so that walks end in sweeps
    registers.threshold = 11'(32 + 8 * (seed % 4));
    reg_write(REG_THRESHOLD, {21'b0, registers.threshold});
    clear_counters();
    accepted_base = board.accepted;
    posts_base = posts_accepted;
    unexpected_base = unexpected_sent;

    // start traffic, posts and register accesses
    l2.latency_min = 4;
    l2.latency_max = 90;
    random_post_base = base - 25'd2;
    random_post_span = 28;
    random_post_per_mille = 4;
    ahb_gap_percent = 20;
    ahb_background = 1'b1;
    fork
      random_register_traffic();
    join_none
    for (int phase = 0; phase < 16; phase++) begin
      int quiet_port;
      l2_ready_percent = random.range(30, 100);
      fill_percent = random.range(30, 100);
      set_streaming(random.range(40, 100), random.range(20, 100));
      $display("random: phase %0d of 16, %0d requests, %0d posts, %0d L2 reads so far", phase + 1, board.accepted, posts_accepted, l2.reads);
      repeat (4) stray_fill_queue.push_back(stray_id());
      cycles(1500);
      quiet_port = random.below(PORTS);
      source[quiet_port].ready_percent = 0;
      cycles(random.range(20, 120));
      source[quiet_port].ready_percent = 100;
      cycles(1300);
    end
    random_post_per_mille = 0;
    ahb_background = 1'b0;
    while (!ahb_background_done) @(posedge hclk);
    ahb_gap_percent = 0;
    l2_ready_percent = 100;
    fill_percent = 100;
    drain("random");
    wait_post_done(20000);
    check_counters(accepted_base, posts_base, unexpected_base);
  endtask

  // review findings

  function automatic int outstanding_in_bank(int bank);
    int count;
    count = 0;
    foreach (l2.outstanding[i]) begin
      if (int'(l2.outstanding[i].id[5:4]) == bank) count++;
    end
    return count;
  endfunction

  task automatic review_credits();
    longint unsigned reads_before;
    longint unsigned answered_before;

    // mix hits and deliveries from two banks under rsp_ready low
    $display("R2: rsp_ready low while hits and deliveries meet");
    clear_pools();
    for (int p = 0; p < PORTS; p++) begin
      line_sectors(23'h00222, 0, 15, p, source[p].pool);
      line_sectors(23'h00223, 16, 47, (p + 1) % PORTS, source[p].fresh);
      source[p].shuffle_fresh(random);
      source[p].fresh_per_mille = 150;
    end
    warm_pools();
    set_streaming(100, 25);
    for (int burst = 0; burst < 8; burst++) begin
      for (int p = 0; p < PORTS; p++) source[p].ready_percent = 0;
      cycles(60);
      for (int p = 0; p < PORTS; p++) source[p].ready_percent = 100;
      cycles(12);
      for (int p = 0; p < PORTS; p++) source[p].ready_percent = 30;
      cycles(80);
    end
    drain("R2 rsp_ready low");

    // keep every entry of bank 0 busy from port 0, then hit bank 1 from it
    $display("R2: port 0 fills every miss entry of bank 0 and keeps hitting bank 1");
    for (int p = 0; p < PORTS; p++) source[p].ready_percent = 100;
    l2.hold_all = 1'b1;
    reads_before = l2.reads;
    for (int k = 0; k < MISS_ENTRIES; k++) source[0].queue.push_back(sector_address(23'h00230 + 23'(k), 6'(48 + k), 0, 0));
    for (int k = 0; k < 200; k++) source[0].queue.push_back(source[1].pool[k % source[1].pool.size()]);
    answered_before = responses[0];
    cycles(400);
    if (l2.reads - reads_before != MISS_ENTRIES) fail($sformatf("bank 0 issued %0d reads for %0d entries", l2.reads - reads_before, MISS_ENTRIES));
    if (responses[0] - answered_before < 200) fail($sformatf("port 0 returned only %0d of 200 hits while its misses waited", responses[0] - answered_before));
    l2.hold_all = 1'b0;
    drain("R2 full table");
  endtask

  task automatic review_full_table();
    $display("R3: four ports stream misses into bank 2 with every entry busy");
    clear_pools();
    l2.hold_all = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 16; k++) source[p].queue.push_back(sector_address(23'h00300 + 23'(p * 16 + k), 6'(k * 4 + p), 2, k % 2));
      source[p].queue.push_back(sector_address(23'h00340, 6'd3, 2, 0));
      source[p].queue.push_back(sector_address(23'h00341, 6'd7, 2, 1));
    end
    cycles(300);
    if (outstanding_in_bank(2) != MISS_ENTRIES) fail($sformatf("bank 2 has %0d reads outstanding with %0d entries", outstanding_in_bank(2), MISS_ENTRIES));

    // free entries a few at a time while the ports keep streaming
    for (int round = 0; round < 12; round++) begin
      l2.hold_all = 1'b0;
      cycles(random.range(2, 12));
      l2.hold_all = 1'b1;
      cycles(40);
    end
    l2.hold_all = 1'b0;
    drain("R3");
  endtask

  task automatic review_long_post();
    logic [24:0] first;
    logic [24:0] working [$];
    bit used_block [64];
    int count;
    int limit;

    // pick granules whose filter blocks the post leaves alone
    $display("R4: post of 48 granules while four ports stream hits");
    count = 48;
    first = 25'h010_0000;
    foreach (used_block[b]) used_block[b] = 1'b0;
    for (int g = 0; g < count; g++) used_block[filter_block(first + 25'(g), registers.active_seed0)] = 1'b1;
    for (logic [24:0] g = 25'h004_0000; working.size() < 2; g++) begin
      if (!used_block[filter_block(g, registers.active_seed0)]) working.push_back(g);
    end
    clear_pools();
    for (int p = 0; p < PORTS; p++) begin
      foreach (working[i]) granule_sectors(working[i], p, source[p].pool);
    end
    warm_pools();
    set_streaming(100, 100);
    cycles(100);

    // post and measure the lookup rate until inv_ready returns
    post(first, 16'(count));
    limit = 8 * count + 24;
    wait_post_done(limit + 400);
    $display("R4: inv_ready low for %0d cycles, limit %0d", last_post_busy, limit);
    if (last_post_busy > limit) fail($sformatf("walk of %0d granules held inv_ready low %0d cycles", count, last_post_busy));
    for (int p = 0; p < PORTS; p++) begin
      longint unsigned taken;
      taken = handshakes_at_ready[p] - handshakes_at_post[p];
      $display("R4: port %0d took %0d requests in %0d cycles of the walk", p, taken, last_post_busy);
      if (real'(taken) < 0.75 * real'(last_post_busy) - 4.0) fail($sformatf("port %0d kept %0d lookups in %0d walk cycles, under three quarters", p, taken, last_post_busy));
    end
    drain("R4 busy");

    // walk again with the ports idle
    post(first + 25'd4096, 16'(count));
    wait_post_done(limit + 400);
    $display("R4: idle walk held inv_ready low for %0d cycles", last_post_busy);
    if (last_post_busy > limit) fail($sformatf("idle walk of %0d granules held inv_ready low %0d cycles", count, last_post_busy));
  endtask

  task automatic review_threshold_walk();
    logic [31:0] sweeps;
    logic [31:0] status;
    logic [31:0] pool [$];
    logic [31:0] fresh [$];
    logic [24:0] first;

    // Keep the traffic to the lower half of each page, so that the fresh lines in the upper half are never evicted.
    $display("R5: post setting more filter bits than the threshold");
    first = 25'h020_0000;
    for (int g = 0; g < 96; g++) begin
      for (int k = 0; k < 4; k++) pool.push_back({first + 25'(g), 7'(random.below(64))});
    end
    clear_pools();
    for (int p = 0; p < PORTS; p++) source[p].pool = pool;
    warm_pools();
    reg_write(REG_THRESHOLD, 32'd16);
    reg_write(REG_SWEEPS, 32'd0);
    set_streaming(80, 90);
    cycles(200);
    post(first + 25'd16, 16'd64);
    wait_post_done(8 * 64 + 4 * 400 + 400);
    drain("R5");
    reg_read(REG_SWEEPS, sweeps);
    reg_read(REG_STATUS, status);
    $display("R5: %0d sweeps after the walk", sweeps);
    if (sweeps != BANKS) fail($sformatf("threshold walk gave %0d sweeps, expected %0d", sweeps, BANKS));
    if (status[5:1] != 0) fail($sformatf("STATUS %h after every sweep ended", status));

    // check that fresh lines late in the walk hit, one to a set so that none is evicted
    for (int g = 76; g < 80; g++) begin
      for (int p = 0; p < PORTS; p++) fresh.push_back({first + 25'(g), 1'b1, 3'(p), 2'(p), 1'b1});
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] mine [$];
      foreach (fresh[i]) if (i % PORTS == p) mine.push_back(fresh[i]);
      expect_fill_then_hit(p, mine);
    end
    reg_write(REG_THRESHOLD, {21'b0, THRESHOLD_RESET});
  endtask

  task automatic review_epoch_wrap();
    logic [31:0] sweeps;
    logic [31:0] pool [$];
    logic [31:0] fresh [$];

    // run every bank epoch past 127 with 130 posts
    $display("R5: 130 posts run every bank epoch to 127 and sweep");
    for (int g = 0; g < 16; g++) begin
      for (int k = 0; k < 8; k++) pool.push_back({25'h030_0000 + 25'(g), 7'(random.below(64))});
    end
    clear_pools();
    for (int p = 0; p < PORTS; p++) source[p].pool = pool;
    warm_pools();
    reg_write(REG_SWEEPS, 32'd0);
    set_streaming(70, 100);
    for (int k = 0; k < 130; k++) begin
      post_first_queue.push_back(25'h030_0000 + 25'(random.below(20)));
      post_count_queue.push_back(16'(random.below(2)));
      if (k % 32 == 31) $display("R5: %0d posts queued", k + 1);
    end
    wait_post_done(200000);
    drain("R5 epoch");
    reg_read(REG_SWEEPS, sweeps);
    $display("R5: %0d sweeps after 130 posts", sweeps);
    if (sweeps != BANKS) fail($sformatf("epoch wrap gave %0d sweeps, expected %0d", sweeps, BANKS));
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] mine [$];
      for (int k = 0; k < 4; k++) mine.push_back({25'h030_0000 + 25'(k), 1'b1, 3'(k), 2'(p), 1'b0});
      expect_fill_then_hit(p, mine);
    end
  endtask

  task automatic review_evicted_lookup();
    $display("R6: fills against lookups of the line they evict");
    for (int round = 0; round < 16; round++) begin
      int bank;
      logic [5:0] set;
      logic [31:0] lines [$];
      bank = round % BANKS;
      set = 6'(40 + round);
      clear_pools();
      for (int k = 0; k < 4; k++) begin
        lines.push_back(sector_address(23'h00500 + 23'(round * 8 + k), set, bank, 0));
        lines.push_back(sector_address(23'h00500 + 23'(round * 8 + k), set, bank, 1));
      end
      foreach (lines[i]) source[0].queue.push_back(lines[i]);
      drain("R6 warm-up");
      for (int p = 1; p < PORTS; p++) source[p].pool = lines;
      set_streaming(100, 100);
      source[0].streaming = 1'b0;
      l2.latency_min = 4 + round;
      l2.latency_max = 12 + 2 * round;
      source[0].queue.push_back(sector_address(23'h00500 + 23'(round * 8 + 4), set, bank, 0));
      source[0].queue.push_back(sector_address(23'h00500 + 23'(round * 8 + 4), set, bank, 1));
      cycles(150);
      drain("R6");
    end
    l2.latency_min = 12;
    l2.latency_max = 60;
  endtask

  task automatic review_hit_latency();
    int largest;
    int counted;
    int excluded;
    $display("R7: hit latency while port 0 takes deliveries from bank 1");
    clear_pools();
    for (int p = 0; p < PORTS; p++) begin
      line_sectors(23'h00777, 0, 31, p, source[p].pool);
      for (int tag = 0; tag < 3; tag++) line_sectors(23'h00780 + 23'(tag), 32, 63, p == 0 ? 1 : p, source[p].fresh);
      source[p].shuffle_fresh(random);
      source[p].fresh_per_mille = p == 0 ? 20 : 3;
    end
    warm_pools();
    set_streaming(100, 100);
    cycles(200);
    start_measuring();
    cycles(2500);
    drain("R7");
    measuring = 1'b0;
    hit_latency(largest, counted, excluded);
    $display("R7: largest hit latency %0d cycles over %0d hits, %0d set aside", largest, counted, excluded);
    if (largest > 9) fail($sformatf("hit latency %0d cycles with deliveries mixed in", largest));
    if (counted < 1000) fail("R7 timed too few hits");
  endtask

  // Wait for a port's next response, up to a limit in cycles.
  task automatic wait_response_count(int port, longint unsigned count, int limit, output bit answered);
    int waited;
    waited = 0;
    while (responses[port] < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    answered = responses[port] >= count;
  endtask

  task automatic review_delivery_isolation();
    logic [31:0] held_hit;
    logic [31:0] held_miss;
    logic [31:0] other_miss;
    logic [31:0] shared_miss;
    logic [31:0] resident_hit;
    longint unsigned base1;
    longint unsigned base2;
    bit answered;

    // fill port 0's return storage with hits while its own miss on bank 1 waits to be delivered
    $display("Delivery isolation: port 0 holds rsp_ready low with a delivery of bank 1 waiting");
    clear_pools();
    held_hit = sector_address(23'h00900, 6'd10, 2, 0);
    held_miss = sector_address(23'h00901, 6'd11, 1, 0);
    other_miss = sector_address(23'h00902, 6'd12, 1, 1);
    shared_miss = sector_address(23'h00903, 6'd13, 1, 0);
    source[0].queue.push_back(held_hit);
    drain("isolation warm-up");
    source[0].ready_percent = 0;
    source[0].queue.push_back(held_miss);
    repeat (11) source[0].queue.push_back(held_hit);
    cycles(150);

    // miss on another sector of the same bank from port 1
    source[1].queue.push_back(other_miss);
    wait_response_count(1, responses[1] + 1, 1000, answered);
    if (!answered) fail("port 1's miss on bank 1 waited 1000 cycles behind a delivery to port 0, which holds rsp_ready low");
    source[0].ready_percent = 100;
    drain("isolation, another sector");

    // port 1 joins the miss entry of port 0's request before the fill lands
    $display("Delivery isolation: port 1 shares a miss entry with port 0, which holds rsp_ready low");
    l2.hold_all = 1'b1;
    source[0].ready_percent = 0;
    source[0].queue.push_back(shared_miss);
    repeat (11) source[0].queue.push_back(held_hit);
    cycles(60);
    source[1].queue.push_back(shared_miss);
    cycles(40);
    l2.hold_all = 1'b0;
    wait_response_count(1, responses[1] + 1, 1000, answered);
    if (!answered) fail("port 1's target in a miss entry waited 1000 cycles behind the entry's target on port 0, which holds rsp_ready low");
    source[0].ready_percent = 100;
    drain("isolation, shared entry");

    // port 0's own misses take every entry of bank 1 while its credits go to hits that it does not take
    $display("Delivery isolation: port 0 holds rsp_ready low with its own misses in every entry of bank 1");
    resident_hit = sector_address(23'h00904, 6'd14, 1, 0);
    source[1].queue.push_back(resident_hit);
    drain("isolation, own misses warm-up");
    l2.hold_all = 1'b1;
    source[0].ready_percent = 0;
    for (int k = 0; k < MISS_ENTRIES; k++) source[0].queue.push_back(sector_address(23'h00910 + 23'(k), 6'(20 + k), 1, 0));
    cycles(40);
    repeat (11) source[0].queue.push_back(held_hit);
    cycles(60);
    l2.hold_all = 1'b0;
    cycles(200);
    base1 = responses[1];
    base2 = responses[2];
    source[1].queue.push_back(resident_hit);
    source[1].queue.push_back(sector_address(23'h00920, 6'd30, 1, 0));
    source[2].queue.push_back(resident_hit);
    source[2].queue.push_back(sector_address(23'h00921, 6'd31, 3, 0));
    wait_response_count(1, base1 + 2, 1000, answered);
    if (!answered) fail("port 1's hit and miss on bank 1 waited 1000 cycles while port 0, which holds rsp_ready low, had its own misses in every entry of bank 1");
    wait_response_count(2, base2 + 2, 1000, answered);
    if (!answered) fail("port 2's hit on bank 1, and its request to bank 3 behind it, waited 1000 cycles while port 0, which holds rsp_ready low, had its own misses in every entry of bank 1");
    source[0].ready_percent = 100;
    drain("isolation, own misses");
  endtask

  task automatic run_review();
    review_credits();
    review_full_table();
    review_long_post();
    review_threshold_walk();
    review_epoch_wrap();
    review_evicted_lookup();
    review_hit_latency();
    review_delivery_isolation();
  endtask

  // review cases

  // Check that four lines of one set all stay resident.
  task automatic expect_set_resident(logic [31:0] lines [$]);
    int unsigned reads [$];
    cycles(40);
    foreach (lines[i]) reads.push_back(l2.reads_to(lines[i]));
    foreach (lines[i]) source[0].queue.push_back(lines[i]);
    drain("set check");
    foreach (lines[i]) begin
      if (l2.reads_to(lines[i]) != reads[i]) fail($sformatf("sector %h left a four-line set, so a line was placed twice", lines[i]));
    end
  endtask

  // Stream lookups of one line while another fills the same set.
  task automatic fill_beside_lookups(logic [31:0] reader, logic [31:0] filled, int round);
    clear_pools();
    for (int p = 1; p < PORTS; p++) source[p].pool.push_back(reader);
    set_streaming(100, 100);
    source[0].streaming = 1'b0;
    l2.latency_min = 3 + round;
    l2.latency_max = 9 + round;
    repeat (10) source[0].queue.push_back(filled);
    cycles(120);
    drain("fill beside lookups");
    l2.latency_min = 12;
    l2.latency_max = 60;
  endtask

  task automatic case_forwarding();
    logic [24:0] kept;
    logic [24:0] dropped;
    logic [31:0] lines [$];
    logic [31:0] added;

    // fill ways 1 and 3 while lookups read ways 0 and 2 of the same words
    for (int round = 0; round < 6; round++) begin
      int bank;
      int present;
      logic [5:0] set;
      bank = round % BANKS;
      present = round % 2 == 0 ? 1 : 3;
      set = 6'(20 + round);
      $display("C1: fill into way %0d of set %0d in bank %0d while lookups read way %0d", present, set, bank, present - 1);
      lines.delete();
      for (int k = 0; k < present; k++) begin
        lines.push_back(sector_address(23'h00600 + 23'(round * 8 + k), set, bank, 0));
        source[0].queue.push_back(lines[k]);
        drain("C1 warm-up");
      end
      added = sector_address(23'h00600 + 23'(round * 8 + 6), set, bank, 0);
      fill_beside_lookups(lines[present - 1], added, round);
      lines.push_back(added);
      for (int k = present + 1; k < WAYS; k++) begin
        lines.push_back(sector_address(23'h00600 + 23'(round * 8 + k), set, bank, 0));
        source[0].queue.push_back(lines[k]);
      end
      drain("C1 set");
      expect_set_resident(lines);
    end

    // empty way 0 beside a valid way 1 by a post and a sweep
    $display("C1: fill into an emptied way 0 while lookups read way 1");
    dropped = 25'h050_0001;
    kept = dropped + 25'd4;
    while (filter_block(kept, registers.active_seed0) == filter_block(dropped, registers.active_seed0)) kept = kept + 25'd4;
    lines.delete();
    source[0].queue.push_back({dropped, 4'd14, 2'd1, 1'b0});
    drain("C1 way 0");
    lines.push_back({kept, 4'd14, 2'd1, 1'b0});
    source[0].queue.push_back(lines[0]);
    drain("C1 way 1");
    post(dropped, 16'd1);
    wait_post_done(2000);
    sweep_command();
    added = {kept + 25'd4, 4'd14, 2'd1, 1'b0};
    fill_beside_lookups(lines[0], added, 0);
    lines.push_back(added);
    lines.push_back({kept + 25'd64, 4'd14, 2'd1, 1'b0});
    lines.push_back({kept + 25'd128, 4'd14, 2'd1, 1'b0});
    source[0].queue.push_back(lines[2]);
    source[0].queue.push_back(lines[3]);
    drain("C1 set");
    expect_set_resident(lines);
  endtask

  task automatic case_fill_in_sweep();
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] sector;
      logic [31:0] value;
      int unsigned reads;
      int polls;
      sector = sector_address(23'h00700 + 23'(variant), 6'd9, 3, 0);
      $display("C2: fill of sector %h lands %s the sweep", sector, variant == 0 ? "as the sweep command starts" : "in the middle of");

      // raise the bank epoch, then allocate the entry
      for (int k = 0; k < 6; k++) post(25'h1F0_0000 + 25'(k), 16'd0);
      wait_post_done(2000);
      l2.held[sector] = 1'b1;
      source[0].queue.push_back(sector);
      polls = 0;
      while (l2.reads_to(sector) == 0 && polls < 2000) begin
        @(posedge clk_core);
        polls++;
      end

      // sweep, and let the fill land
      reg_write(REG_CONTROL, 32'd1);
      if (variant == 1) begin
        polls = 0;
        do begin
          reg_read(REG_STATUS, value);
          polls++;
        end while (value[5:2] == 0 && polls < 5);
        if (value[5:2] == 0) fail("sweep command never showed a bank sweeping");
      end
      l2.held.delete(sector);
      drain("C2 fill");
      polls = 0;
      do begin
        reg_read(REG_CONTROL, value);
        polls++;
      end while (value[0] === 1'b1 && polls < 400);
      registers.sweep_command_done();

      // check that a post over the page makes the line stale at once
      reads = l2.reads_to(sector);
      post(granule_of(sector), 16'd1);
      source[0].queue.push_back(sector);
      drain("C2 after post");
      if (l2.reads_to(sector) == reads) fail($sformatf("line %h filled across a sweep hit after a post covering it", sector));
      wait_post_done(2000);
    end
  endtask

  task automatic case_post_at_sweep();
    for (int round = 0; round < 3; round++) begin
      logic [31:0] sweeps;
      logic [31:0] status;
      logic [31:0] pool [$];
      logic [24:0] first;
      int count;
      longint unsigned second;
      first = 25'h060_0000 + 25'(round * 256);
      count = 16 + 8 * round;
      $display("C3: post offered while a threshold sweep starts, round %0d", round);

      // stream traffic over both post ranges
      for (int g = 0; g < count + 8; g++) begin
        for (int k = 0; k < 3; k++) pool.push_back({first + 25'(g), 7'(random.below(64))});
      end
      clear_pools();
      for (int p = 0; p < PORTS; p++) source[p].pool = pool;
      warm_pools();
      reg_write(REG_THRESHOLD, 32'd8);
      reg_write(REG_SWEEPS, 32'd0);
      set_streaming(70, 100);

      // offer the second post from the first one's handshake on
      second = posts_accepted + 2;
      post_first_queue.push_back(first);
      post_count_queue.push_back(16'(count));
      post_first_queue.push_back(first + 25'(count + 2));
      post_count_queue.push_back(16'd2);
      wait_post_accepted(second);
      reg_read(REG_SWEEPS, sweeps);
      reg_read(REG_STATUS, status);
      $display("C3: second post accepted with %0d sweeps done", sweeps);
      if (sweeps != BANKS) fail($sformatf("post accepted after %0d of %0d sweeps", sweeps, BANKS));
      if (status[5:2] != 0) fail($sformatf("STATUS %h shows a sweep after the next post was accepted", status));
      wait_post_done(4000);
      drain("C3");

      // check that fresh lines on both ranges hit
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] mine [$];
        mine.push_back({first + 25'(p), 1'b1, 3'(p), 2'(p), 1'b1});
        mine.push_back({first + 25'(count + 2), 1'b1, 3'(p + 4), 2'(p), 1'b0});
        expect_fill_then_hit(p, mine);
      end
      reg_write(REG_THRESHOLD, {21'b0, THRESHOLD_RESET});
    end
  endtask

  // Wait until every miss entry of every bank has its read out.
  task automatic fill_miss_tables(logic [24:0] granule, int first_set, ref logic [31:0] sectors [$]);
    int unsigned reads_before;
    int polls;
    sectors.delete();
    reads_before = l2.reads;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < MISS_ENTRIES; k++) begin
        sectors.push_back({granule, 4'(first_set + k), 2'(p), 1'b0});
        source[p].queue.push_back(sectors[sectors.size() - 1]);
      end
    end
    polls = 0;
    while (l2.reads - reads_before < PORTS * MISS_ENTRIES && polls < 2000) begin
      @(posedge clk_core);
      polls++;
    end
    if (l2.reads - reads_before != PORTS * MISS_ENTRIES) fail($sformatf("%0d reads out for %0d misses", l2.reads - reads_before, PORTS * MISS_ENTRIES));
  endtask

  // A post poisons only the entries whose granule lies in its range.
  task automatic case_poison_range();
    logic [24:0] home;
    logic [24:0] below;
    logic [31:0] sectors [$];
    logic [31:0] poisoned;
    int unsigned reads [$];

    // The offset of home from the post's first granule is exactly 2^22.
    home = 25'h1C5_5AA3;
    below = home - 25'h040_0000;
    $display("cases: post of granule %h while every miss entry waits on granule %h", below, home);
    sweep_command();
    reg_write(REG_POISONED_FILLS, 32'd0);

    // hold the reads, post below them, then let the fills land
    l2.hold_all = 1'b1;
    fill_miss_tables(home, 0, sectors);
    post(below, 16'd1);
    wait_post_done(2000);
    l2.hold_all = 1'b0;
    drain("poison range");
    reg_read(REG_POISONED_FILLS, poisoned);
    $display("cases: %0d poisoned fills after a post outside the range", poisoned);
    if (poisoned != 0) fail($sformatf("POISONED_FILLS reads %0d after a post that covers no waiting entry", poisoned));

    // check that every fill was written
    cycles(40);
    foreach (sectors[i]) reads.push_back(l2.reads_to(sectors[i]));
    foreach (sectors[i]) source[bank_of(sectors[i])].queue.push_back(sectors[i]);
    drain("poison range hits");
    foreach (sectors[i]) begin
      if (l2.reads_to(sectors[i]) != reads[i]) fail($sformatf("sector %h missed after its fill, so a post outside its range poisoned it", sectors[i]));
    end

    // post over the waiting entries, which poisons every one
    $display("cases: post of granule %h while every miss entry waits on it", home);
    l2.hold_all = 1'b1;
    fill_miss_tables(home, 8, sectors);
    post(home, 16'd1);
    wait_post_done(2000);
    l2.hold_all = 1'b0;
    drain("poison in range");
    reg_read(REG_POISONED_FILLS, poisoned);
    $display("cases: %0d poisoned fills after a post over %0d waiting entries", poisoned, sectors.size());
    if (poisoned != sectors.size()) fail($sformatf("POISONED_FILLS reads %0d after a post over %0d waiting entries", poisoned, sectors.size()));
  endtask

  task automatic run_cases();
    case_forwarding();
    case_fill_in_sweep();
    case_post_at_sweep();
    case_poison_range();
  endtask

  // resets

  task automatic start_pool_traffic(logic [24:0] base, int granules, int valid_percent, int ready_percent);
    logic [31:0] pool [$];
    for (int g = 0; g < granules; g++) begin
      for (int k = 0; k < 16; k++) pool.push_back({base + 25'(g), 7'(random.below(128))});
    end
    clear_pools();
    for (int p = 0; p < PORTS; p++) source[p].pool = pool;
    set_streaming(valid_percent, ready_percent);
  endtask

  // Check what the ports took in the cycle that they opened.
  task automatic check_first_cycle(longint unsigned requests_before, longint unsigned posts_before, longint unsigned fills_before, int posts_offered, int fills_offered);
    if (first_cycle_requests - requests_before != PORTS) fail($sformatf("%0d of %0d requests offered through the reset were taken in the first open cycle", first_cycle_requests - requests_before, PORTS));
    if (first_cycle_posts - posts_before != posts_offered) fail("post offered through the reset was not taken in the first open cycle");
    if (first_cycle_fills - fills_before != fills_offered) fail("fill offered through the reset was not taken in the first open cycle");
  endtask

  task automatic reset_core_in_traffic();
    longint unsigned requests_before;
    longint unsigned posts_before;
    longint unsigned fills_before;
    int outstanding;

    // run traffic with a long L2 latency so that reads are outstanding
    $display("R8: core reset alone in mid-traffic with reads outstanding");
    reg_write(REG_THRESHOLD, 32'd100);
    reg_write(REG_SEED1, random.next());
    l2.latency_min = 60;
    l2.latency_max = 160;
    start_pool_traffic(25'h070_0000, 8, 100, 80);
    random_post_base = 25'h070_0000;
    random_post_span = 8;
    random_post_per_mille = 10;
    cycles(600);
    random_post_per_mille = 0;
    outstanding = l2.outstanding.size();
    $display("R8: %0d reads and %0d requests open at the reset", outstanding, board.open_requests());
    if (outstanding == 0) fail("R8 reset came with no read outstanding");

    // reset with a post and a stray fill offered through it
    requests_before = first_cycle_requests;
    posts_before = first_cycle_posts;
    fills_before = first_cycle_fills;
    set_streaming(100, 80);
    fork
      core_reset(core_reset_length());
    join_none
    while (rst_core_n === 1'b1) @(posedge clk_core);
    cycles(6);
    post_first_queue.push_back(25'h070_0002);
    post_count_queue.push_back(16'd1);
    stray_fill_queue.push_back(16'h0001);
    wait_ports_open();
    cycles(1);
    check_first_cycle(requests_before, posts_before, fills_before, 1, 1);
    check_storage_registers();
    l2.latency_min = 12;
    l2.latency_max = 60;
    cycles(1500);
    drain("R8");
    wait_post_done(4000);
    check_counters(accepted_at_release, posts_at_release, unexpected_at_release);

    // send fills for idle entries, which are dropped and counted
    $display("R8: fills for every idle entry are dropped");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) stray_fill_queue.push_back(16'(bank * 16 + entry));
    end
    while (stray_fill_queue.size() > 0 || fill_pending) @(posedge clk_core);
    cycles(40);
    check_counters(accepted_at_release, posts_at_release, unexpected_at_release);
  endtask

  task automatic reset_ahb_in_traffic();
    ahb_op op;
    logic [31:0] value;

    // reset the AHB side while the core streams and registers are written
    $display("reset: hresetn alone in mid-traffic");
    start_pool_traffic(25'h071_0000, 8, 90, 80);
    random_post_base = 25'h071_0000;
    random_post_span = 8;
    random_post_per_mille = 5;
    reg_write(REG_THRESHOLD, 32'd321);
    reg_write(REG_SEED0, 32'hC0FF_EE01);
    ahb_background = 1'b1;
    fork
      random_register_traffic();
    join_none
    cycles(500);
    tolerate_abort = 1'b1;
    ahb_reset(AHB_RESET_CYCLES);
    ahb_background = 1'b0;
    while (!ahb_background_done) @(posedge hclk);
    tolerate_abort = 1'b0;
    cycles(300);
    random_post_per_mille = 0;
    drain("hresetn in traffic");
    wait_post_done(4000);

    // write in the first cycle after hresetn rises (R10)
    $display("R10: AHB write in the first hclk cycle after hresetn rises");
    ahb_reset_request = AHB_RESET_CYCLES;
    while (hresetn === 1'b1) @(posedge hclk);
    op = new(1'b1, REG_THRESHOLD, 32'h0000_0123, HSIZE_WORD);
    ahb_queue.push_back(op);
    while (!op.done) @(posedge hclk);
    if (op.error || op.aborted) fail("write in the first cycle after hresetn did not complete with OKAY");
    if (op.waits == 0) fail("write through the bridge completed without wait states");
    registers.write(REG_THRESHOLD, 32'h0000_0123);
    reg_expect(REG_THRESHOLD, 32'h0000_0123);
    check_storage_registers();
  endtask

  task automatic reset_both();
    longint unsigned requests_before;
    longint unsigned posts_before;
    longint unsigned fills_before;
    for (int order = 0; order < 2; order++) begin
      $display("reset: both resets at their shortest, %s released first", order == 0 ? "core" : "AHB");
      reg_write(REG_THRESHOLD, 32'd77);
      reg_write(REG_SEED0, random.next());
      start_pool_traffic(25'h072_0000, 6, 100, 60);
      cycles(300);
      requests_before = first_cycle_requests;
      posts_before = first_cycle_posts;
      fills_before = first_cycle_fills;
      ahb_reset_request = AHB_RESET_CYCLES + (order == 0 ? 8 : 0);
      fork
        core_reset(core_reset_length() + (order == 1 ? 20.0 : 0.0));
      join_none
      while (rst_core_n === 1'b1) @(posedge clk_core);
      wait_ports_open();
      cycles(1);
      check_first_cycle(requests_before, posts_before, fills_before, 0, 0);
      while (hresetn !== 1'b1) @(posedge hclk);
      check_storage_registers();
      cycles(300);
      drain("both resets");
    end
  endtask

  // AHB transfers to the core side during a core reset end with ERROR.
  task automatic core_reset_error();
    ahb_op op;
    $display("reset: AHB transfers during a core reset end with ERROR");
    fork
      core_reset(300.0);
    join_none
    while (rst_core_n === 1'b1) @(posedge clk_core);
    repeat (8) @(posedge hclk);
    ahb_access(1'b0, REG_THRESHOLD, '0, HSIZE_WORD, op);
    if (!op.error) fail("read during core reset did not end with ERROR");
    ahb_access(1'b1, REG_THRESHOLD, 32'd5, HSIZE_WORD, op);
    if (!op.error) fail("write during core reset did not end with ERROR");
    ahb_access(1'b1, REG_SEED0, 32'd5, 3'b000, op);
    if (!op.error) fail("byte write during core reset did not end with ERROR");
    while (rst_core_n !== 1'b1) @(posedge clk_core);
    wait_ports_open();
    check_storage_registers();
  endtask

  // Misses of all four banks that enter together after a core reset read the L2 in bank order 1, 2, 3, 0.
  task automatic reset_read_order();
    int expected [4];
    int polls;
    longint unsigned requests_before;
    longint unsigned posts_before;
    longint unsigned fills_before;
    $display("reset: one miss a bank offered through a core reset");
    expected = '{1, 2, 3, 0};
    clear_pools();
    drain("before read order");
    l2_read_banks.delete();
    requests_before = first_cycle_requests;
    posts_before = first_cycle_posts;
    fills_before = first_cycle_fills;
    fork
      core_reset(core_reset_length());
    join_none
    while (rst_core_n === 1'b1) @(posedge clk_core);
    cycles(6);
    for (int p = 0; p < PORTS; p++) source[p].queue.push_back(sector_address(23'h00777, 6'(5 + p), p, p % 2));
    wait_ports_open();
    cycles(1);
    check_first_cycle(requests_before, posts_before, fills_before, 0, 0);
    polls = 0;
    while (l2_read_banks.size() < BANKS && polls < 200) begin
      @(posedge clk_core);
      polls++;
    end
    $display("reset: first reads from banks %p", l2_read_banks);
    if (l2_read_banks.size() < BANKS) fail($sformatf("%0d of %0d misses read the L2 after the reset", l2_read_banks.size(), BANKS));
    for (int k = 0; k < BANKS && k < l2_read_banks.size(); k++) begin
      if (l2_read_banks[k] != expected[k]) fail($sformatf("L2 read %0d after the reset came from bank %0d, expected bank %0d", k, l2_read_banks[k], expected[k]));
    end
    drain("read order");
  endtask

  // A write cut by a shortest core reset must not take effect, even when the reset ends
  // before the core has seen the write's request fall.
  task automatic core_reset_held_request();
    realtime hclk_period;
    int aligned;
    hclk_period = ahb_period + 0.000707107;
    aligned = 0;
    $display("reset: register writes cut by a shortest core reset that ends while their request is high");
    for (int attempt = 0; attempt < 40 && aligned < 6; attempt++) begin
      ahb_op op;
      realtime request_rise;
      realtime reset_edge;
      logic [31:0] value;
      logic [31:0] written;
      written = random.next();
      if (written == SEED0_RESET) written = ~written;
      repeat (4) @(posedge hclk);
      op = new(1'b1, REG_SEED0, written, HSIZE_WORD);
      ahb_queue.push_back(op);
      while (ahb_queue.size() > 0) #0.02;

      // The request rises two hclk edges after the address is driven. Pick the core edge that clears
      // the logic so that it comes just after an hclk edge, with the request not yet taken.
      request_rise = address_time + 2.0 * hclk_period;
      reset_edge = core_edge_time;
      while (reset_edge <= request_rise + 0.03) reset_edge += core_period;
      if (reset_edge - request_rise >= 0.3) begin
        reset_edge = core_edge_time;
        while (reset_edge <= request_rise + hclk_period + 0.03) reset_edge += core_period;
        if (reset_edge - request_rise - hclk_period >= 0.3) reset_edge = 0.0;
      end

      // let an unaligned write complete
      if (reset_edge == 0.0) begin
        while (!op.done) @(posedge hclk);
        if (op.error || op.aborted) fail("register write did not complete with OKAY");
        registers.write(REG_SEED0, written);
        continue;
      end

      // Assert the reset just after the edge four cycles before, for the shortest time.
      aligned++;
      #(reset_edge - 4.0 * core_period + 0.15 - $realtime);
      rst_core_n = 1'b0;
      #(core_reset_length());
      rst_core_n = 1'b1;
      while (!op.done) @(posedge hclk);
      wait_ports_open();
      reg_read(REG_SEED0, value);
      if (value !== SEED0_RESET) fail($sformatf("SEED0 reads %h after a write cut by a core reset, %s", value, op.error ? "ERROR" : "OKAY"));
    end
    $display("reset: %0d writes cut at the aligned phase", aligned);
    if (aligned < 6) fail($sformatf("only %0d writes met the reset at the aligned phase", aligned));
    check_storage_registers();
  endtask

  task automatic run_resets();
    logic [31:0] value;

    // start from random register contents
    $display("reset: registers written at random, then core reset");
    reg_write(REG_THRESHOLD, random.next());
    reg_write(REG_SEED0, random.next());
    reg_write(REG_SEED1, random.next());
    check_storage_registers();
    core_reset(core_reset_length());
    wait_ports_open();
    check_storage_registers();
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);

    reset_core_in_traffic();
    reset_ahb_in_traffic();
    reset_both();
    core_reset_error();
    reset_read_order();
    core_reset_held_request();
  endtask

  // Bridge reset at each hclk offset of a register write (C4).
  task automatic case_bridge_reset(bit core_side);
    for (int offset = 0; offset < 14; offset++) begin
      ahb_op op;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      old_value = random.next();
      new_value = ~old_value;
      reg_write(REG_SEED0, old_value);
      reg_write(REG_SEED1, random.next());
      reg_write(REG_THRESHOLD, random.next());
      op = new(1'b1, REG_SEED0, new_value, HSIZE_WORD);
      ahb_queue.push_back(op);
      while (ahb_queue.size() > 0) @(posedge hclk);
      repeat (offset) @(posedge hclk);
      if (core_side) begin
        core_reset(core_reset_length());
        wait_ports_open();
      end else begin
        ahb_reset(AHB_RESET_CYCLES);
      end
      while (!op.done) @(posedge hclk);
      reg_read(REG_SEED0, value);
      if (core_side) begin
        if (value !== SEED0_RESET) fail($sformatf("SEED0 reads %h after a core reset at offset %0d, old %h, new %h", value, offset, old_value, new_value));
      end else begin
        if (value !== old_value && value !== new_value) fail($sformatf("SEED0 reads %h after hresetn at offset %0d, neither old %h nor new %h", value, offset, old_value, new_value));
        if (!op.aborted && !op.error && value !== new_value) fail("write ended with OKAY but did not take effect");
        registers.seed0 = value;
      end
      check_storage_registers();
    end
  endtask

  task automatic run_reset_cycles();
    // assert the core reset in each cycle of a request's path (R9)
    for (int offset = 0; offset < 12; offset++) begin
      int port;
      longint unsigned taken_before;
      longint unsigned requests_before;
      longint unsigned posts_before;
      longint unsigned fills_before;
      $display("R9: core reset %0d cycles after a request handshake", offset);
      l2.latency_min = 4;
      l2.latency_max = 30;
      start_pool_traffic(25'h080_0000 + 25'(offset * 8), 4, 100, 70);
      cycles(40 + random.below(40));
      port = offset % PORTS;
      taken_before = handshakes[port];
      while (handshakes[port] == taken_before) @(posedge clk_core);
      cycles(offset);
      requests_before = first_cycle_requests;
      posts_before = first_cycle_posts;
      fills_before = first_cycle_fills;
      core_reset(core_reset_length());
      wait_ports_open();
      cycles(1);
      check_first_cycle(requests_before, posts_before, fills_before, 0, 0);
      cycles(100);
      drain("R9");
    end
    l2.latency_min = 12;
    l2.latency_max = 60;

    // reset each side of the bridge around a write (C4)
    $display("C4: hresetn at each offset of a register write");
    start_pool_traffic(25'h090_0000, 4, 30, 100);
    case_bridge_reset(1'b0);
    $display("C4: rst_core_n at each offset of a register write");
    case_bridge_reset(1'b1);
    drain("C4");
  endtask

  // register map

  task automatic run_ahb();
    ahb_op op;
    ahb_op burst [$];
    logic [31:0] value;
    logic [31:0] sweeps;
    logic [11:0] unmapped [$];
    logic [31:0] line;
    logic [24:0] home;
    logic [24:0] twin;
    int unsigned reads;

    $display("ahb: values after reset");
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    check_storage_registers();
    for (logic [11:0] address = REG_HITS; address <= REG_UNEXPECTED_FILLS; address += 4) reg_expect(address, 32'h0);

    $display("ahb: storage registers");
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(REG_THRESHOLD, 32'h0000_07FF);
    reg_write(REG_THRESHOLD, 32'h0000_0155);
    reg_write(REG_SEED0, 32'hDEAD_BEEF);
    reg_write(REG_SEED1, 32'h0123_4567);
    check_storage_registers();
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0);

    $display("ahb: unmapped words");
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h400, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random.next());
      reg_expect(unmapped[i], 32'h0);
    end
    check_storage_registers();

    $display("ahb: sizes and alignment");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, REG_THRESHOLD, 32'h0000_0001, 3'(size), op);
      if (!op.error) fail($sformatf("write of size %0d got OKAY", size));
      ahb_access(1'b0, REG_SEED0, '0, 3'(size), op);
      if (!op.error) fail($sformatf("read of size %0d got OKAY", size));
    end
    for (int low = 1; low < 4; low++) begin
      ahb_access(1'b1, REG_THRESHOLD + 12'(low), 32'h0000_0002, HSIZE_WORD, op);
      if (!op.error) fail("misaligned write got OKAY");
    end
    check_storage_registers();

    $display("ahb: back-to-back transfers with other slaves and IDLE");
    for (int k = 0; k < 24; k++) begin
      ahb_op next;
      case (k % 6)
        0: next = new(1'b1, REG_THRESHOLD, 32'(k * 3), HSIZE_WORD);
        1: next = new(1'b0, REG_THRESHOLD, '0, HSIZE_WORD);
        2: begin
          next = new(1'b0, 12'(random.next()), '0, HSIZE_WORD);
          next.select = 1'b0;
        end
        3: next = new(1'b1, REG_SEED1, 32'(k * 77), HSIZE_WORD);
        4: begin
          next = new(1'b0, REG_SEED1, '0, HSIZE_WORD);
          next.idle = 1'b1;
        end
        default: next = new(1'b0, REG_SEED1, '0, HSIZE_WORD);
      endcase
      burst.push_back(next);
      ahb_queue.push_back(next);
    end
    while (!burst[burst.size() - 1].done) @(posedge hclk);
    foreach (burst[k]) begin
      if (burst[k].error || burst[k].aborted) fail($sformatf("burst transfer %0d did not complete with OKAY", k));
      if (k % 6 == 1 && burst[k].rdata !== 32'(k - 1) * 3) fail($sformatf("burst read of THRESHOLD gave %h", burst[k].rdata));
      if (k % 6 == 5 && burst[k].rdata !== 32'(k - 2) * 77) fail($sformatf("burst read of SEED1 gave %h", burst[k].rdata));
    end
    registers.write(REG_THRESHOLD, 32'(18 * 3));
    registers.write(REG_SEED1, 32'(21 * 77));
    check_storage_registers();

    $display("ahb: counters clear on write");
    start_pool_traffic(25'h0A0_0000, 4, 100, 100);
    cycles(300);
    drain("ahb counters");
    check_counters(0, 0, 0);
    reg_write(REG_HITS, 32'h1);
    reg_expect(REG_HITS, 32'h0);
    reg_read(REG_MISSES, value);
    if (value == 0) fail("MISSES cleared by a write to HITS");
    clear_counters();
    for (logic [11:0] address = REG_HITS; address <= REG_UNEXPECTED_FILLS; address += 4) reg_expect(address, 32'h0);

    $display("ahb: sweep command loads the staged seeds");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_SWEEPS, 32'h0);
    reg_write(REG_SEED0, 32'h1357_9BDF);
    reg_write(REG_SEED1, 32'h2468_ACE0);
    sweep_command();
    reg_expect(REG_SWEEPS, BANKS);

    // check that a post on a granule that collides only under the new seeds makes the line stale
    home = 25'h0B0_0010;
    line = {home, 7'd0};
    twin = home + 25'd1;
    while (filter_block(twin, registers.active_seed0) != filter_block(home, registers.active_seed0) ||
           filter_mask(twin, registers.active_seed1) != filter_mask(home, registers.active_seed1)) twin = twin + 25'd1;
    $display("ahb: granule %h shares the filter bits of %h", twin, home);
    source[0].queue.push_back(line);
    drain("seed check fill");
    cycles(20);
    reads = l2.reads_to(line);
    post(twin, 16'd1);
    wait_post_done(2000);
    source[0].queue.push_back(line);
    drain("seed check");
    if (l2.reads_to(line) == reads) fail("line survived a post on a granule with the same filter bits under the loaded seeds");

    $display("ahb: transfers during a core reset end with ERROR");
    core_reset_error();
  endtask

  // model counterexamples

  // Lines of the counterexamples, both in bank 0 set 0
  localparam logic [31:0] LINE_A0 = 32'h0000_0000;
  localparam logic [31:0] LINE_A1 = 32'h0000_0200;

  longint unsigned scenario_start = 0;

  // Start each counterexample from a core reset, with fills returned at once unless held.
  task automatic start_scenario(string name, logic [10:0] threshold);
    $display("murphi: %s", name);
    core_reset(core_reset_length());
    wait_ports_open();
    clear_pools();
    reg_write(REG_THRESHOLD, {21'b0, threshold});
    l2.latency_min = 1;
    l2.latency_max = 2;
    scenario_start = cycle;
  endtask

  task automatic end_scenario(string name);
    l2.held.delete();
    drain(name);
    wait_post_done(4000);
    l2.latency_min = 12;
    l2.latency_max = 60;
  endtask

  task automatic at_cycle(int offset);
    while (cycle < scenario_start + longint'(offset)) @(posedge clk_core);
  endtask

  task automatic offer_post(logic [24:0] first, logic [15:0] count);
    post_first_queue.push_back(first);
    post_count_queue.push_back(count);
  endtask

  task automatic wait_response(int port, longint unsigned count);
    for (int waited = 0; waited < 2000 && responses[port] < count; waited++) @(posedge clk_core);
    if (responses[port] < count) fail($sformatf("port %0d never answered", port));
  endtask

  // Read SWEEPS and STATUS right after a post that must wait for the sweeps.
  task automatic expect_sweeps_done(string what);
    logic [31:0] sweeps;
    logic [31:0] status;
    reg_read(REG_SWEEPS, sweeps);
    reg_read(REG_STATUS, status);
    if (sweeps != BANKS || status[5:2] != 0) fail($sformatf("%s accepted with %0d sweeps done and STATUS %h", what, sweeps, status));
  endtask

  task automatic murphi_active_range();
    start_scenario("hit during a walk", THRESHOLD_RESET);
    l2.held[LINE_A0] = 1'b1;
    offer_post(25'd4, 16'd1);
    source[1].queue.push_back(LINE_A0);
    at_cycle(20);
    l2.held.delete(LINE_A0);
    at_cycle(30);
    wait_post_done(4000);
    post(25'd0, 16'd1);
    source[0].queue.push_back(LINE_A0);
    end_scenario("active range");
  endtask

  task automatic murphi_epoch_wrap();
    start_scenario("post that wraps the bank epoch", THRESHOLD_RESET);
    l2.held[LINE_A1] = 1'b1;
    source[1].queue.push_back(LINE_A1);
    at_cycle(20);
    l2.held.delete(LINE_A1);
    at_cycle(30);
    for (int k = 0; k < 127; k++) begin
      post(25'd0, 16'd0);
      wait_post_done(4000);
    end
    post(25'd0, 16'd5);
    source[0].queue.push_back(LINE_A1);
    expect_sweeps_done("post after the 127th");
    end_scenario("epoch wrap");
  endtask

  task automatic murphi_filled_entry_epoch();
    start_scenario("filled entry across a threshold sweep", 11'd0);
    l2.held[LINE_A1] = 1'b1;
    offer_post(25'd4, 16'd1);
    at_cycle(1);
    source[0].queue.push_back(LINE_A1);
    at_cycle(10);
    l2.held.delete(LINE_A1);
    at_cycle(40);
    wait_post_done(4000);
    post(25'd0, 16'd5);
    source[1].queue.push_back(LINE_A1);
    end_scenario("filled entry epoch");
  endtask

  task automatic murphi_merge_poisoned();
    start_scenario("merge into a poisoned miss entry", THRESHOLD_RESET);
    l2.held[LINE_A0] = 1'b1;
    source[1].queue.push_back(LINE_A0);
    at_cycle(10);
    offer_post(25'd0, 16'd0);
    at_cycle(20);
    wait_post_done(4000);
    post(25'd0, 16'd1);
    source[0].queue.push_back(LINE_A0);
    at_cycle(60);
    l2.held.delete(LINE_A0);
    end_scenario("merge poisoned");
  endtask

  task automatic murphi_poison_merge();
    longint unsigned answered;
    start_scenario("merge into a covered miss entry", THRESHOLD_RESET);
    offer_post(25'd4, 16'd1);
    at_cycle(10);
    answered = responses[0] + 1;
    source[0].queue.push_back(LINE_A1);
    wait_response(0, answered);
    l2.held[LINE_A1] = 1'b1;
    at_cycle(30);
    wait_post_done(4000);
    post(25'd0, 16'd5);
    source[0].queue.push_back(LINE_A1);
    at_cycle(60);
    l2.held.delete(LINE_A1);
    end_scenario("poison merge");
  endtask

  task automatic murphi_post_at_walk_end();
    start_scenario("post offered at the end of a walk", 11'd0);
    l2.held[LINE_A1] = 1'b1;
    offer_post(25'd0, 16'd5);
    at_cycle(1);
    source[0].queue.push_back(LINE_A1);
    post(25'd0, 16'd0);
    expect_sweeps_done("post offered at the walk end");
    l2.held.delete(LINE_A1);
    end_scenario("post at walk end");
  endtask

  task automatic murphi_sweep_in_walk();
    ahb_op command;
    start_scenario("sweep command during a walk", 11'd0);
    l2.held[LINE_A0] = 1'b1;
    offer_post(25'd0, 16'd1);
    at_cycle(1);
    source[0].queue.push_back(LINE_A0);
    at_cycle(20);
    l2.held.delete(LINE_A0);
    at_cycle(40);
    wait_post_done(4000);
    post(25'd0, 16'd1);
    command = new(1'b1, REG_CONTROL, 32'd1, HSIZE_WORD);
    ahb_queue.push_back(command);
    source[0].queue.push_back(LINE_A0);
    while (!command.done) @(posedge hclk);
    if (command.error) fail("sweep command during a walk got ERROR");
    end_scenario("sweep in walk");
    sweep_command_wait();
  endtask

  task automatic run_murphi();
    murphi_active_range();
    murphi_epoch_wrap();
    murphi_filled_entry_epoch();
    murphi_merge_poisoned();
    murphi_poison_merge();
    murphi_post_at_walk_end();
    murphi_sweep_in_walk();
  endtask

  // Run watchdog
  initial begin
    int unsigned limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 400;
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: run %s passed %0d us", test_name, limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_id[p] = '0;
      rsp_ready[p] = 1'b0;
      rsp_held[p] = 1'b0;
      handshakes[p] = 0;
      responses[p] = 0;
      handshakes_at_post[p] = 0;
      handshakes_at_ready[p] = 0;
      for (int b = 0; b < BANKS; b++) last_bank_handshake[p][b] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed) * 64'd7919 + 64'd17);
    l2.random = random;
    for (int p = 0; p < PORTS; p++) source[p] = new(p);
    $display("run %s, seed %0d, core clock %0.4f ns", test_name, seed, core_period);

    // Take both resets out after a power-up state.
    #(core_reset_length() + 5.0);
    rst_core_n = 1'b1;
    wait_ports_open();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "review": run_review();
      "cases": run_cases();
      "resets": run_resets();
      "reset_cycles": run_reset_cycles();
      "ahb": run_ahb();
      "murphi": run_murphi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
    $display("run %s: %0d requests, %0d answered, %0d dropped by resets, %0d L2 reads, %0d posts, %0d core cycles",
             test_name, board.accepted, board.answered, board.dropped, l2.reads, posts_accepted, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
