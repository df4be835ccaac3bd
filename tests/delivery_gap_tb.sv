// Delivery gap testbench

module delivery_gap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_l15_pkg::*;

  localparam real CORE_PERIOD = 0.9434;
  localparam real AHB_PERIOD = 2.0;
  localparam real DRIVE_DELAY = 0.1;

  // A delivery to a reserved credit enters within six cycles of its offer.
  localparam int WAIT_LIMIT = 6;

  // sweep limits
  localparam int MIN_CASES = 50;
  localparam int STREAM_LENGTH = 56;
  localparam int DRAIN_LIMIT = 3000;
  localparam int OPEN_LIMIT = 300;

  // clocks, resets and scan
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // L1 ports, as driven
  logic req_valid [NUM_PORTS];
  logic [ADDR_W-1:0] req_addr [NUM_PORTS];
  logic [ID_W-1:0] req_id [NUM_PORTS];
  logic rsp_ready [NUM_PORTS];

  // L1 ports, at the block
  logic req_valid_pin [NUM_PORTS];
  logic [ADDR_W-1:0] req_addr_pin [NUM_PORTS];
  logic [ID_W-1:0] req_id_pin [NUM_PORTS];
  logic rsp_ready_pin [NUM_PORTS];
  logic req_ready [NUM_PORTS];
  logic rsp_valid [NUM_PORTS];
  logic [ID_W-1:0] rsp_id [NUM_PORTS];
  logic [DATA_W-1:0] rsp_data [NUM_PORTS];

  // invalidation and L2
  logic inv_ready;
  logic l2_req_valid;
  logic [ADDR_W-1:0] l2_req_addr;
  logic [ID_W-1:0] l2_req_id;
  logic l2_fill_valid = 1'b0;
  logic l2_fill_ready;
  logic [ID_W-1:0] l2_fill_id = '0;
  logic [DATA_W-1:0] l2_fill_data = '0;
  logic l2_fill_valid_pin;
  logic [ID_W-1:0] l2_fill_id_pin;
  logic [DATA_W-1:0] l2_fill_data_pin;

  // AHB-Lite, idle
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Delay the inputs away from the gated clocks
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_pins
    assign #(DRIVE_DELAY) req_valid_pin[p] = req_valid[p];
    assign #(DRIVE_DELAY) req_addr_pin[p] = req_addr[p];
    assign #(DRIVE_DELAY) req_id_pin[p] = req_id[p];
    assign #(DRIVE_DELAY) rsp_ready_pin[p] = rsp_ready[p];
  end

  assign #(DRIVE_DELAY) l2_fill_valid_pin = l2_fill_valid;
  assign #(DRIVE_DELAY) l2_fill_id_pin = l2_fill_id;
  assign #(DRIVE_DELAY) l2_fill_data_pin = l2_fill_data;

  tex_l15 dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .l1_0_req_valid (req_valid_pin[0]),
    .l1_0_req_ready (req_ready[0]),
    .l1_0_req_addr  (req_addr_pin[0]),
    .l1_0_req_id    (req_id_pin[0]),
    .l1_0_rsp_valid (rsp_valid[0]),
    .l1_0_rsp_ready (rsp_ready_pin[0]),
    .l1_0_rsp_id    (rsp_id[0]),
    .l1_0_rsp_data  (rsp_data[0]),
    .l1_1_req_valid (req_valid_pin[1]),
    .l1_1_req_ready (req_ready[1]),
    .l1_1_req_addr  (req_addr_pin[1]),
    .l1_1_req_id    (req_id_pin[1]),
    .l1_1_rsp_valid (rsp_valid[1]),
    .l1_1_rsp_ready (rsp_ready_pin[1]),
    .l1_1_rsp_id    (rsp_id[1]),
    .l1_1_rsp_data  (rsp_data[1]),
    .l1_2_req_valid (req_valid_pin[2]),
    .l1_2_req_ready (req_ready[2]),
    .l1_2_req_addr  (req_addr_pin[2]),
    .l1_2_req_id    (req_id_pin[2]),
    .l1_2_rsp_valid (rsp_valid[2]),
    .l1_2_rsp_ready (rsp_ready_pin[2]),
    .l1_2_rsp_id    (rsp_id[2]),
    .l1_2_rsp_data  (rsp_data[2]),
    .l1_3_req_valid (req_valid_pin[3]),
    .l1_3_req_ready (req_ready[3]),
    .l1_3_req_addr  (req_addr_pin[3]),
    .l1_3_req_id    (req_id_pin[3]),
    .l1_3_rsp_valid (rsp_valid[3]),
    .l1_3_rsp_ready (rsp_ready_pin[3]),
    .l1_3_rsp_id    (rsp_id[3]),
    .l1_3_rsp_data  (rsp_data[3]),
    .inv_valid      (1'b0),
    .inv_ready      (inv_ready),
    .inv_granule    ('0),
    .inv_count      ('0),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (1'b1),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (l2_fill_valid_pin),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_id     (l2_fill_id_pin),
    .l2_fill_data   (l2_fill_data_pin),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Probe the credit and delivery state of each port slice
  logic reserved [NUM_PORTS];
  logic reserve [NUM_PORTS];
  logic skip [NUM_PORTS];
  logic offer [NUM_PORTS];
  logic take [NUM_PORTS];
  logic blocked [NUM_PORTS];
  logic room [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_probe
    assign reserved[p] = dut.g_port[p].u_port.reserved;
    assign reserve[p] = dut.g_port[p].u_port.reserve;
    assign skip[p] = dut.g_port[p].u_port.skip;
    assign offer[p] = dut.g_port[p].u_port.dlv_offer;
    assign take[p] = dut.g_port[p].u_port.dlv_take;
    assign blocked[p] = dut.g_port[p].u_port.dlv_blocked;
    assign room[p] = !dut.g_port[p].u_port.cap_valid || dut.g_port[p].u_port.slot_free_any;
  end

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2) hclk = ~hclk;

  // run state
  bit checking = 1'b0;
  longint unsigned cycle = 0;
  int errors = 0;

  // requests waiting to be sent, and requests waiting for a response
  logic [ADDR_W-1:0] send_addr [NUM_PORTS][$];
  logic [ID_W-1:0] next_id [NUM_PORTS];
  logic [ADDR_W-1:0] open_addr [logic [17:0]];
  longint unsigned requests = 0;
  longint unsigned responses = 0;

  // L2 reads waiting for their fill
  logic [ID_W-1:0] read_id [$];
  logic [ADDR_W-1:0] read_addr [$];
  longint unsigned read_due [$];
  longint unsigned fill_at [logic [ADDR_W-1:0]];
  int unsigned default_latency = 10;

  // one port holds rsp_ready low over a window
  int slow_port = 0;
  longint unsigned slow_from = 0;
  longint unsigned slow_to = 0;

  // delivery wait tracking
  int waiting [NUM_PORTS];
  bit after_withdrawal [NUM_PORTS];
  logic [3:0] skip_history [NUM_PORTS];
  int longest_wait = 0;
  int late_offers = 0;
  int withdrawals = 0;
  int withdrawn_reserves = 0;
  int cases = 0;
  int attempt_cases = 0;

  // Report an error with its time
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $error("delivery gap: %s at cycle %0d", text, cycle);
    end
  endfunction

  // Give every sector its own data
  function automatic logic [DATA_W-1:0] sector_data(logic [ADDR_W-1:0] address);
    logic [DATA_W-1:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = (address * (2 * word + 3)) ^ (32'h9E37_79B9 + word);
    end
    return data;
  endfunction

  // Build a sector address from its fields
  function automatic logic [ADDR_W-1:0] sector_address(int tag, int set, int bank, int sector);
    return {23'(tag), 6'(set), 2'(bank), 1'(sector)};
  endfunction

  // Check responses against the open requests
  task automatic watch_responses();
    logic [17:0] key;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        key = {2'(p), req_id[p]};
        if (open_addr.exists(key)) fail($sformatf("port %0d sent ID %h twice", p, req_id[p]));
        open_addr[key] = req_addr[p];
        requests++;
      end
      if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
        key = {2'(p), rsp_id[p]};
        if (!open_addr.exists(key)) begin
          fail($sformatf("port %0d response with ID %h that no open request has", p, rsp_id[p]));
        end else begin
          if (rsp_data[p] !== sector_data(open_addr[key])) begin
            fail($sformatf("port %0d response ID %h has the wrong data for sector %h", p, rsp_id[p], open_addr[key]));
          end
          open_addr.delete(key);
        end
        responses++;
      end
    end
  endtask

  // Measure how long an offer to a reserved credit waits
  task automatic watch_deliveries();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (offer[p] === 1'b1 && blocked[p] === 1'b1) withdrawals++;

      // Mark a credit reserved after its offer was withdrawn
      if (reserve[p] === 1'b1 && offer[p] !== 1'b1) begin
        after_withdrawal[p] = 1'b1;
        withdrawn_reserves++;
      end

      // Count an offer to that credit that finds no skipped grant on its way
      if (after_withdrawal[p] && reserved[p] === 1'b1 && offer[p] === 1'b1 && take[p] !== 1'b1
          && skip[p] !== 1'b1 && skip_history[p] == '0) begin
        cases++;
        attempt_cases++;
        after_withdrawal[p] = 1'b0;
      end
      if (reserved[p] !== 1'b1 && reserve[p] !== 1'b1) after_withdrawal[p] = 1'b0;
      skip_history[p] = {skip_history[p][2:0], skip[p] === 1'b1};

      // Time the offer, leaving out cycles when the storage is full
      if (reserved[p] === 1'b1 && offer[p] === 1'b1 && take[p] !== 1'b1 && room[p] === 1'b1) begin
        waiting[p]++;
        if (waiting[p] > longest_wait) longest_wait = waiting[p];
        if (waiting[p] == WAIT_LIMIT + 1) begin
          late_offers++;
          fail($sformatf("port %0d left an offer to its reserved credit waiting more than %0d cycles", p, WAIT_LIMIT));
        end
      end else begin
        waiting[p] = 0;
      end
    end
  endtask

  // Record L2 reads
  task automatic watch_reads();
    if (l2_req_valid === 1'b1) begin
      read_id.push_back(l2_req_id);
      read_addr.push_back(l2_req_addr);
      read_due.push_back(fill_at.exists(l2_req_addr) ? fill_at[l2_req_addr] : cycle + default_latency);
    end
  endtask

  // Send the earliest due fill
  task automatic drive_fill();
    int pick;
    if (l2_fill_valid && l2_fill_ready !== 1'b1) return;
    pick = -1;
    for (int i = 0; i < read_due.size(); i++) begin
      if (read_due[i] <= cycle && (pick < 0 || read_due[i] < read_due[pick])) pick = i;
    end
    if (pick < 0) begin
      l2_fill_valid <= 1'b0;
      return;
    end
    l2_fill_valid <= 1'b1;
    l2_fill_id <= read_id[pick];
    l2_fill_data <= sector_data(read_addr[pick]);
    read_id.delete(pick);
    read_addr.delete(pick);
    read_due.delete(pick);
  endtask

  // Offer the next request of each port
  task automatic drive_requests();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!req_valid[p] || req_ready[p] === 1'b1) begin
        if (send_addr[p].size() > 0) begin
          while (open_addr.exists({2'(p), next_id[p]})) next_id[p]++;
          req_valid[p] <= 1'b1;
          req_addr[p] <= send_addr[p].pop_front();
          req_id[p] <= next_id[p];
          next_id[p]++;
        end else begin
          req_valid[p] <= 1'b0;
        end
      end
      rsp_ready[p] <= !(p == slow_port && cycle + 1 >= slow_from && cycle + 1 < slow_to);
    end
  endtask

  // Check the last cycle and drive the next
  always @(posedge clk_core) begin
    cycle++;
    if (checking) begin
      watch_responses();
      watch_deliveries();
      watch_reads();
    end
    drive_requests();
    drive_fill();
  end

  // Check for requests, reads or fills still in flight
  function automatic bit busy();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (send_addr[p].size() != 0 || req_valid[p]) return 1'b1;
    end
    return open_addr.size() != 0 || read_due.size() != 0 || l2_fill_valid;
  endfunction

  // Wait until every request has its response
  task automatic drain(string what);
    int waited;
    waited = 0;
    while (busy() && waited < DRAIN_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (open_addr.size() != 0) begin
      fail($sformatf("%s: %0d requests without a response after %0d cycles", what, open_addr.size(), DRAIN_LIMIT));
      $fatal(1, "delivery gap: FAIL, lost responses");
    end
    if (busy()) begin
      $fatal(1, "delivery gap: FAIL, %s did not finish in %0d cycles", what, DRAIN_LIMIT);
    end
    repeat (12) @(posedge clk_core);
  endtask

  // Run one attempt at the withdrawn offer
  // The target port misses in one bank and streams hits from another. Its rsp_ready
  // drops so that it spends its last credit near the fill, and a second port's miss
  // in the same bank lands right after, so the bank serves the second port first and
  // offers again to the target only after the gap of its skipped grant has passed.
  task automatic run_attempt(int target, int second, int lead, int low_from, int low_length,
                             int fill_cycle, int second_delay, int tag);
    int miss_bank;
    logic [ADDR_W-1:0] target_miss;
    logic [ADDR_W-1:0] second_miss;
    longint unsigned start;

    // Choose the sectors
    miss_bank = (target + 2) % NUM_BANKS;
    target_miss = sector_address(tag, 1 + tag % 63, miss_bank, 0);
    second_miss = sector_address(tag + 1, 1 + (tag + 1) % 63, miss_bank, 1);

    // Set the rsp_ready window and the fill times
    @(posedge clk_core);
    start = cycle;
    slow_port = target;
    slow_from = start + low_from;
    slow_to = start + low_from + low_length;
    fill_at.delete();
    fill_at[target_miss] = start + fill_cycle;
    fill_at[second_miss] = start + fill_cycle + second_delay;

    // Queue the misses ahead of the hit streams
    send_addr[second].push_back(second_miss);
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      send_addr[second].push_back(sector_address(0, 0, (target + 1) % NUM_BANKS, 0));
    end
    send_addr[target].push_back(target_miss);
    repeat (lead) @(posedge clk_core);
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      send_addr[target].push_back(sector_address(0, 0, target, 0));
    end

    drain($sformatf("attempt with tag %0d", tag));
    slow_to = 0;
  endtask

  initial begin
    int waited;
    int attempts;
    int tag;

    for (int p = 0; p < NUM_PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_id[p] = '0;
      rsp_ready[p] = 1'b1;
      next_id[p] = 16'(p * 16'h1000);
      waiting[p] = 0;
      after_withdrawal[p] = 1'b0;
      skip_history[p] = '0;
    end

    // Release both resets
    #(20 * CORE_PERIOD);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    // Wait for the ports to open
    waited = 0;
    while (req_ready[0] !== 1'b1 && waited < OPEN_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (req_ready[0] !== 1'b1) $fatal(1, "delivery gap: FAIL, ports still closed after %0d cycles", OPEN_LIMIT);
    checking = 1'b1;
    $display("delivery gap: ports open %0d cycles after reset", waited);

    // Load the hit sectors of every bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      send_addr[0].push_back(sector_address(0, 0, b, 0));
    end
    drain("warm-up");
    $display("delivery gap: hit sectors loaded in all %0d banks", NUM_BANKS);

    // Sweep the timing of the withdrawn offer
    attempts = 0;
    tag = 16;
    for (int target = 0; target < NUM_PORTS; target++) begin
      for (int second_step = 1; second_step < NUM_PORTS; second_step++) begin
        attempt_cases = 0;
        for (int lead = 0; lead < 3; lead++) begin
          for (int low_from = 20; low_from < 23; low_from++) begin
            for (int low_length = 1; low_length < 3; low_length++) begin
              for (int fill_cycle = low_from - 10; fill_cycle < low_from + 4; fill_cycle++) begin
                for (int second_delay = 1; second_delay < 3; second_delay++) begin
                  run_attempt(target, (target + second_step) % NUM_PORTS, lead, low_from, low_length,
                              fill_cycle, second_delay, tag);
                  attempts++;
                  tag += 2;
                end
              end
            end
          end
        end
        $display("delivery gap: attempt %0d, target port %0d, second port %0d: %0d cases, %0d in all, %0d withdrawals, longest wait %0d cycles",
                 attempts, target, (target + second_step) % NUM_PORTS, attempt_cases, cases, withdrawals, longest_wait);
      end
    end

    // Report
    $display("delivery gap: %0d attempts, %0d requests, %0d responses, %0d withdrawals, %0d credits reserved without an offer",
             attempts, requests, responses, withdrawals, withdrawn_reserves);
    $display("delivery gap: reached the late offer to a credit reserved after a withdrawal %0d times (at least %0d needed)",
             cases, MIN_CASES);
    $display("delivery gap: longest wait %0d cycles (limit %0d), %0d offers waited longer",
             longest_wait, WAIT_LIMIT, late_offers);
    if (cases < MIN_CASES) fail($sformatf("the late offer case occurred %0d times, fewer than %0d", cases, MIN_CASES));
    if (errors != 0) $fatal(1, "delivery gap: FAIL, %0d errors", errors);
    $display("delivery gap: PASS");
    $finish;
  end

endmodule
