// Four-state reset testbench

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_l15_pkg::*;

  // shortest resets, in cycles of each clock
  localparam int CORE_RESET_CORE_CYCLES = 8;
  localparam int CORE_RESET_HCLK_CYCLES = 4;
  localparam int AHB_RESET_CYCLES = 8;

  localparam real CORE_PERIOD = 0.9434;
  localparam real AHB_PERIOD = 2.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam int OPEN_TIMEOUT = 300;
  localparam int TRAFFIC_TIMEOUT = 2000;
  localparam int FILL_DELAY = 8;
  localparam int REQUESTS = 5;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // clocks, resets and scan
  logic                   clk_core = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   scan_en = 1'b0;
  logic [15:0]            scan_in = '0;
  logic [15:0]            scan_out;

  // L1 ports
  logic                   l1_0_req_valid = 1'b0;
  logic                   l1_0_req_ready;
  logic [ADDR_W-1:0]      l1_0_req_addr = '0;
  logic [ID_W-1:0]        l1_0_req_id = '0;
  logic                   l1_0_rsp_valid;
  logic                   l1_0_rsp_ready = 1'b0;
  logic [ID_W-1:0]        l1_0_rsp_id;
  logic [DATA_W-1:0]      l1_0_rsp_data;
  logic                   l1_1_req_valid = 1'b0;
  logic                   l1_1_req_ready;
  logic [ADDR_W-1:0]      l1_1_req_addr = '0;
  logic [ID_W-1:0]        l1_1_req_id = '0;
  logic                   l1_1_rsp_valid;
  logic                   l1_1_rsp_ready = 1'b0;
  logic [ID_W-1:0]        l1_1_rsp_id;
  logic [DATA_W-1:0]      l1_1_rsp_data;
  logic                   l1_2_req_valid = 1'b0;
  logic                   l1_2_req_ready;
  logic [ADDR_W-1:0]      l1_2_req_addr = '0;
  logic [ID_W-1:0]        l1_2_req_id = '0;
  logic                   l1_2_rsp_valid;
  logic                   l1_2_rsp_ready = 1'b0;
  logic [ID_W-1:0]        l1_2_rsp_id;
  logic [DATA_W-1:0]      l1_2_rsp_data;
  logic                   l1_3_req_valid = 1'b0;
  logic                   l1_3_req_ready;
  logic [ADDR_W-1:0]      l1_3_req_addr = '0;
  logic [ID_W-1:0]        l1_3_req_id = '0;
  logic                   l1_3_rsp_valid;
  logic                   l1_3_rsp_ready = 1'b0;
  logic [ID_W-1:0]        l1_3_rsp_id;
  logic [DATA_W-1:0]      l1_3_rsp_data;

  // invalidation and L2
  logic                   inv_valid = 1'b0;
  logic                   inv_ready;
  logic [GRANULE_W-1:0]   inv_granule = '0;
  logic [COUNT_W-1:0]     inv_count = '0;
  logic                   l2_req_valid;
  logic                   l2_req_ready = 1'b0;
  logic [ADDR_W-1:0]      l2_req_addr;
  logic [ID_W-1:0]        l2_req_id;
  logic                   l2_fill_valid = 1'b0;
  logic                   l2_fill_ready;
  logic [ID_W-1:0]        l2_fill_id = '0;
  logic [DATA_W-1:0]      l2_fill_data = '0;

  // AHB-Lite
  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = HTRANS_IDLE;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = HSIZE_WORD;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  tex_l15 dut (.*);

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2) hclk = ~hclk;

  // AHB-Lite has one slave here
  assign ahb_hready = ahb_hreadyout;

  // run state
  bit checking = 1'b0;
  int unknowns = 0;
  int responses = 0;
  int fills = 0;
  int ahb_reads = 0;

  // Count each unknown output and report the first 20
  task automatic flag(string name, string clock);
    unknowns++;
    if (unknowns <= 20) begin
      $error("four state: %s is X or Z at %0.3f ns (%s edge)", name, $realtime, clock);
    end
  endtask

  // Check core outputs at each clk_core edge
  always @(posedge clk_core) begin
    if (checking) begin
      if ($isunknown(l1_0_req_ready)) flag("l1_0_req_ready", "clk_core");
      if ($isunknown(l1_1_req_ready)) flag("l1_1_req_ready", "clk_core");
      if ($isunknown(l1_2_req_ready)) flag("l1_2_req_ready", "clk_core");
      if ($isunknown(l1_3_req_ready)) flag("l1_3_req_ready", "clk_core");
      if ($isunknown(l1_0_rsp_valid)) flag("l1_0_rsp_valid", "clk_core");
      if ($isunknown(l1_1_rsp_valid)) flag("l1_1_rsp_valid", "clk_core");
      if ($isunknown(l1_2_rsp_valid)) flag("l1_2_rsp_valid", "clk_core");
      if ($isunknown(l1_3_rsp_valid)) flag("l1_3_rsp_valid", "clk_core");
      if ($isunknown(inv_ready)) flag("inv_ready", "clk_core");
      if ($isunknown(l2_req_valid)) flag("l2_req_valid", "clk_core");
      if ($isunknown(l2_fill_ready)) flag("l2_fill_ready", "clk_core");
      if (l1_0_rsp_valid === 1'b1 && $isunknown({l1_0_rsp_id, l1_0_rsp_data})) flag("l1_0_rsp_id or data", "clk_core");
      if (l1_1_rsp_valid === 1'b1 && $isunknown({l1_1_rsp_id, l1_1_rsp_data})) flag("l1_1_rsp_id or data", "clk_core");
      if (l1_2_rsp_valid === 1'b1 && $isunknown({l1_2_rsp_id, l1_2_rsp_data})) flag("l1_2_rsp_id or data", "clk_core");
      if (l1_3_rsp_valid === 1'b1 && $isunknown({l1_3_rsp_id, l1_3_rsp_data})) flag("l1_3_rsp_id or data", "clk_core");
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_id})) flag("l2_req_addr or id", "clk_core");
    end
  end

  // Check AHB outputs at each hclk edge
  always @(posedge hclk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) flag("ahb_hreadyout", "hclk");
      if ($isunknown(ahb_hresp)) flag("ahb_hresp", "hclk");
    end
  end

  // Count responses
  always @(posedge clk_core) begin
    if (checking) begin
      responses += int'(l1_0_rsp_valid === 1'b1) + int'(l1_1_rsp_valid === 1'b1)
                 + int'(l1_2_rsp_valid === 1'b1) + int'(l1_3_rsp_valid === 1'b1);
    end
  end

  // Answer each L2 read with one fill
  initial begin
    logic [ID_W-1:0] pending [$];
    fork
      forever begin
        @(posedge clk_core);
        if (checking && l2_req_valid === 1'b1 && l2_req_ready) begin
          pending.push_back(l2_req_id);
        end
      end
      forever begin
        @(posedge clk_core);
        if (pending.size() != 0) begin
          repeat (FILL_DELAY) @(posedge clk_core);
          #(DRIVE_DELAY);
          l2_fill_valid = 1'b1;
          l2_fill_id = pending.pop_front();
          l2_fill_data = {8{16'hF111, l2_fill_id}};
          do @(posedge clk_core); while (l2_fill_ready !== 1'b1);
          fills++;
          #(DRIVE_DELAY);
          l2_fill_valid = 1'b0;
        end
      end
    join_none
  end

  // Send one L1 request and wait for its handshake
  task automatic request(int port, logic [ADDR_W-1:0] address, logic [ID_W-1:0] id);
    #(DRIVE_DELAY);
    case (port)
      0: begin l1_0_req_valid = 1'b1; l1_0_req_addr = address; l1_0_req_id = id; end
      1: begin l1_1_req_valid = 1'b1; l1_1_req_addr = address; l1_1_req_id = id; end
      2: begin l1_2_req_valid = 1'b1; l1_2_req_addr = address; l1_2_req_id = id; end
      default: begin l1_3_req_valid = 1'b1; l1_3_req_addr = address; l1_3_req_id = id; end
    endcase
    forever begin
      @(posedge clk_core);
      if ((port == 0 && l1_0_req_ready === 1'b1) || (port == 1 && l1_1_req_ready === 1'b1)
          || (port == 2 && l1_2_req_ready === 1'b1) || (port == 3 && l1_3_req_ready === 1'b1)) begin
        break;
      end
    end
    #(DRIVE_DELAY);
    case (port)
      0: l1_0_req_valid = 1'b0;
      1: l1_1_req_valid = 1'b0;
      2: l1_2_req_valid = 1'b0;
      default: l1_3_req_valid = 1'b0;
    endcase
  endtask

  // Read one register over AHB-Lite and check its data
  task automatic ahb_read(logic [11:0] address);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) begin
      flag($sformatf("ahb_hrdata of 0x%03h", address), "hclk");
    end
    ahb_reads++;
    $display("four state: AHB read of 0x%03h gave %h, hresp %b", address, ahb_hrdata, ahb_hresp);
  endtask

  // Hold the core reset for 8 clk_core and 4 hclk periods
  initial begin
    #(CORE_RESET_CORE_CYCLES * CORE_PERIOD > CORE_RESET_HCLK_CYCLES * AHB_PERIOD ?
      CORE_RESET_CORE_CYCLES * CORE_PERIOD : CORE_RESET_HCLK_CYCLES * AHB_PERIOD);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("four state: rst_core_n released at %0.3f ns", $realtime);
  end

  // Hold the AHB reset for 8 hclk periods
  initial begin
    #(AHB_RESET_CYCLES * AHB_PERIOD);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    $display("four state: hresetn released at %0.3f ns", $realtime);
  end

  initial begin
    int waited;

    // Check from the end of both resets on
    $display("four state: both resets low from time 0, every register starts at X");
    wait (rst_core_n === 1'b1 && hresetn === 1'b1);
    checking = 1'b1;
    $display("four state: checking control outputs from %0.3f ns", $realtime);

    // Wait for the ports to open after initialization
    waited = 0;
    while (l1_0_req_ready !== 1'b1 && waited < OPEN_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (l1_0_req_ready !== 1'b1) begin
      $fatal(1, "four state: FAIL, l1_0_req_ready still %b after %0d cycles", l1_0_req_ready, OPEN_TIMEOUT);
    end
    $display("four state: ports open %0d cycles after the resets", waited);

    // Raise the readies only now, because a ready held high clears an unreset valid in one cycle
    #(DRIVE_DELAY);
    l1_0_rsp_ready = 1'b1;
    l1_1_rsp_ready = 1'b1;
    l1_2_rsp_ready = 1'b1;
    l1_3_rsp_ready = 1'b1;
    l2_req_ready = 1'b1;

    // Send misses on every port, then a hit, a post and register reads
    fork
      request(0, 32'h0001_0000, 16'h0100);
      request(1, 32'h0002_0002, 16'h0101);
      request(2, 32'h0003_0004, 16'h0102);
      request(3, 32'h0004_0006, 16'h0103);
      ahb_read(12'h004);
    join
    waited = 0;
    while (fills < 4 && waited < TRAFFIC_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (40) @(posedge clk_core);
    request(0, 32'h0001_0000, 16'h0104);
    #(DRIVE_DELAY);
    inv_valid = 1'b1;
    inv_granule = 25'h00_0001;
    inv_count = 16'd1;
    do @(posedge clk_core); while (inv_ready !== 1'b1);
    #(DRIVE_DELAY);
    inv_valid = 1'b0;
    ahb_read(12'h000);
    waited = 0;
    while (responses < REQUESTS && waited < TRAFFIC_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (100) @(posedge clk_core);

    // Report
    $display("four state: %0d responses, %0d L2 fills, %0d AHB reads, %0d unknown outputs",
             responses, fills, ahb_reads, unknowns);
    if (unknowns != 0) begin
      $fatal(1, "four state: FAIL, %0d unknown control or valid data outputs after reset", unknowns);
    end
    if (responses < REQUESTS || fills < 4 || ahb_reads < 2) begin
      $fatal(1, "four state: FAIL, the stimulus did not complete");
    end
    $display("four state: PASS, no control output X or Z after reset");
    $finish;
  end

endmodule
