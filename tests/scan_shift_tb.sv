// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_l15_pkg::*;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 64;
  localparam real SHIFT_PERIOD = 10.0;

  // clocks, resets and scan
  logic                   clk_core = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   scan_en = 1'b1;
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
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = '0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1'b1;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  tex_l15 dut (.*);

  // Run both clocks in phase at the shift period
  always begin
    #(SHIFT_PERIOD / 2);
    clk_core = ~clk_core;
    hclk = ~hclk;
  end

  // chain table
  int  chain_length [CHAINS];
  bit  chain_polarity [CHAINS];
  bit  pattern [CHAINS][MAX_LENGTH];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  first_mismatch [CHAINS];

  // Read the chain table written by the tracer
  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    length;
    int    polarity;
    int    rows;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d\n", chain, length, polarity) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || length + EXTRA_CYCLES > MAX_LENGTH) begin
        $fatal(1, "scan shift: bad row %0d %0d %0d in %s", chain, length, polarity, path);
      end
      chain_length[chain] = length;
      chain_polarity[chain] = polarity[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "scan shift: %0d rows in %s, expected %0d", rows, path, CHAINS);
    end
  endtask

  initial begin
    int          cycles;
    int          failed;
    bit [31:0]   lfsr;
    logic [15:0] expected;

    read_table();

    // Fill each chain's pattern from its own LFSR seed
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 32'hACE1_0001 + 32'(c) * 32'h9E37_79B9;
      for (int k = 0; k < MAX_LENGTH; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[c][k] = lfsr[0];
      end
      if (chain_length[c] + EXTRA_CYCLES > cycles) begin
        cycles = chain_length[c] + EXTRA_CYCLES;
      end
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end
    $display("scan shift: %0d cycles at %.1f ns with scan_en high", cycles, SHIFT_PERIOD);

    // Shift, compare each output after the edge, then drive the next input
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= chain_length[c] - 1) begin
          expected[c] = pattern[c][k - chain_length[c] + 1] ^ chain_polarity[c];
          compared[c]++;
          if (scan_out[c] !== expected[c]) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = k;
            end
          end
        end
        scan_in[c] = pattern[c][k + 1];
      end
      if (k % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles", k + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || compared[c] == 0) begin
        failed++;
        $display("scan shift: chain %0d FAIL, length %0d, polarity %0d, %0d of %0d bits wrong, first at cycle %0d",
                 c, chain_length[c], chain_polarity[c], mismatches[c], compared[c], first_mismatch[c]);
      end else begin
        $display("scan shift: chain %0d pass, length %0d, polarity %0d, %0d bits compared",
                 c, chain_length[c], chain_polarity[c], compared[c]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains FAIL", failed, CHAINS);
    end
    $display("scan shift: PASS, all %0d chains", CHAINS);
    $finish;
  end

endmodule
