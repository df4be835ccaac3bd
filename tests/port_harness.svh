// L1 port test harness

// Included by a test module that sets TEST_NAME, DRAIN_LIMIT and OPEN_LIMIT and
// defines the task watch_test, called in every checked cycle.

  localparam real CORE_PERIOD = 0.9434;
  localparam real AHB_PERIOD = 2.0;
  localparam real DRIVE_DELAY = 0.1;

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
  logic inv_valid = 1'b0;
  logic [GRANULE_W-1:0] inv_granule = '0;
  logic [15:0] inv_count = '0;
  logic inv_valid_pin;
  logic [GRANULE_W-1:0] inv_granule_pin;
  logic [15:0] inv_count_pin;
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

  assign #(DRIVE_DELAY) inv_valid_pin = inv_valid;
  assign #(DRIVE_DELAY) inv_granule_pin = inv_granule;
  assign #(DRIVE_DELAY) inv_count_pin = inv_count;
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
    .inv_valid      (inv_valid_pin),
    .inv_ready      (inv_ready),
    .inv_granule    (inv_granule_pin),
    .inv_count      (inv_count_pin),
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

  // ports that hold rsp_ready low until cleared
  bit stalled [NUM_PORTS] = '{default: 1'b0};

  // Report an error with its time
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $error("%s: %s at cycle %0d", TEST_NAME, text, cycle);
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
      rsp_ready[p] <= !(stalled[p] || (p == slow_port && cycle + 1 >= slow_from && cycle + 1 < slow_to));
    end
  endtask

  // Check the last cycle and drive the next
  always @(posedge clk_core) begin
    cycle++;
    if (checking) begin
      watch_responses();
      watch_test();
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
      $fatal(1, "%s: FAIL, lost responses", TEST_NAME);
    end
    if (busy()) begin
      $fatal(1, "%s: FAIL, %s did not finish in %0d cycles", TEST_NAME, what, DRAIN_LIMIT);
    end
    repeat (12) @(posedge clk_core);
  endtask


  // Release both resets and wait for the ports to open
  task automatic open_ports();
    int waited;
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_id[p] = '0;
      rsp_ready[p] = 1'b1;
      next_id[p] = 16'(p * 16'h1000);
    end
    #(20 * CORE_PERIOD);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    waited = 0;
    while (req_ready[0] !== 1'b1 && waited < OPEN_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (req_ready[0] !== 1'b1) $fatal(1, "%s: FAIL, ports still closed after %0d cycles", TEST_NAME, OPEN_LIMIT);
    checking = 1'b1;
    $display("%s: ports open %0d cycles after reset", TEST_NAME, waited);
  endtask
