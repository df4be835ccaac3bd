// Filter hash testbench

module filter_hash_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_l15_pkg::*;

  localparam string TEST_NAME = "filter hash";

  // reset values of the active seeds
  localparam logic [31:0] SEED0 = 32'h9E37_79B9;
  localparam logic [31:0] SEED1 = 32'h7F4A_7C15;

  // filter block of every granule below
  localparam logic [5:0] POST_BLOCK = 6'd21;

  // run limits
  localparam int DRAIN_LIMIT = 3000;
  localparam int OPEN_LIMIT = 300;
  localparam int POST_LIMIT = 200;

  `include "port_harness.svh"

  // One granule per case, named by its three group folds and its block.
  // The posted granule has folds (0, 0, 0). A folded value of 63, or one whose
  // octal digits sum to 7, reduces to 0 modulo 7 and so names the same bits.
  // Folds of 8 and 16 name other bits, although their low three bits are 0.
  typedef struct {
    string name;
    logic [5:0] fold0;
    logic [5:0] fold1;
    logic [5:0] fold2;
    logic [5:0] block;
    bit stale;
  } hash_case_t;

  localparam int CASES = 12;

  hash_case_t cases [CASES] = '{
    '{"posted granule", 6'd0, 6'd0, 6'd0, POST_BLOCK, 1'b1},
    '{"fold 0 is 63", 6'd63, 6'd0, 6'd0, POST_BLOCK, 1'b1},
    '{"fold 1 is 63", 6'd0, 6'd63, 6'd0, POST_BLOCK, 1'b1},
    '{"fold 2 is 63", 6'd0, 6'd0, 6'd63, POST_BLOCK, 1'b1},
    '{"folds 7, 14, 21", 6'd7, 6'd14, 6'd21, POST_BLOCK, 1'b1},
    '{"folds 56, 49, 42", 6'd56, 6'd49, 6'd42, POST_BLOCK, 1'b1},
    '{"folds 35, 28, 63", 6'd35, 6'd28, 6'd63, POST_BLOCK, 1'b1},
    '{"fold 0 is 8", 6'd8, 6'd0, 6'd0, POST_BLOCK, 1'b0},
    '{"fold 1 is 16", 6'd0, 6'd16, 6'd0, POST_BLOCK, 1'b0},
    '{"fold 2 is 62", 6'd0, 6'd0, 6'd62, POST_BLOCK, 1'b0},
    '{"folds 1, 1, 1", 6'd1, 6'd1, 6'd1, POST_BLOCK, 1'b0},
    '{"other block", 6'd0, 6'd0, 6'd0, POST_BLOCK ^ 6'd1, 1'b0}
  };

  logic [GRANULE_W-1:0] granules [CASES];

  // L2 reads seen for each sector
  int reads_of [logic [ADDR_W-1:0]];

  // Count the L2 reads
  task automatic watch_test();
    if (l2_req_valid === 1'b1) begin
      if (reads_of.exists(l2_req_addr)) reads_of[l2_req_addr]++;
      else reads_of[l2_req_addr] = 1;
    end
  endtask

  // Hash a granule as the specification gives it
  function automatic logic [5:0] hash_block(logic [GRANULE_W-1:0] granule);
    logic [GRANULE_W-1:0] x;
    x = granule ^ SEED0[GRANULE_W-1:0];
    return x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ {5'b0, x[24]};
  endfunction

  function automatic logic [FILTER_BITS-1:0] hash_mask(logic [GRANULE_W-1:0] granule);
    logic [GRANULE_W-1:0] y;
    logic [FILTER_BITS-1:0] mask;
    y = granule ^ SEED1[GRANULE_W-1:0];
    mask = '0;
    mask[int'(y[5:0] ^ y[11:6]) % 7] = 1'b1;
    mask[7 + int'(y[11:6] ^ y[17:12] ^ {y[24], 5'b0}) % 7] = 1'b1;
    mask[14 + int'(y[17:12] ^ y[23:18] ^ y[5:0]) % 7] = 1'b1;
    return mask;
  endfunction

  // Build a granule with the given folds and block, with y[24] clear
  function automatic logic [GRANULE_W-1:0] granule_for(hash_case_t item);
    logic [5:0] y0;
    logic [5:0] y1;
    logic [5:0] y2;
    logic [5:0] y3;
    logic [GRANULE_W-1:0] granule;
    for (int low = 0; low < 64; low++) begin
      y0 = 6'(low);
      y1 = item.fold0 ^ y0;
      y2 = item.fold1 ^ y1;
      y3 = item.fold2 ^ y2 ^ y0;
      granule = {1'b0, y3, y2, y1, y0} ^ SEED1[GRANULE_W-1:0];
      if (hash_block(granule) == item.block) return granule;
    end
    $fatal(1, "%s: FAIL, no granule for case %s", TEST_NAME, item.name);
    return '0;
  endfunction

  // Sector 0 of the case's line in one bank
  function automatic logic [ADDR_W-1:0] line_of(int index, int bank);
    return {granules[index], 4'(index), 2'(bank), 1'b0};
  endfunction

  // Read every case's line in every bank and check its L2 reads
  typedef enum {FIRST_READ, RESIDENT, AFTER_POST} phase_t;

  task automatic read_lines(string what, phase_t phase);
    int reads_before [logic [ADDR_W-1:0]];
    logic [ADDR_W-1:0] sector;
    int reads;
    int missed;
    bit miss;
    for (int i = 0; i < CASES; i++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        sector = line_of(i, bank);
        reads_before[sector] = reads_of.exists(sector) ? reads_of[sector] : 0;
        send_addr[0].push_back(sector);
      end
    end
    drain(what);
    for (int i = 0; i < CASES; i++) begin
      missed = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        sector = line_of(i, bank);
        reads = (reads_of.exists(sector) ? reads_of[sector] : 0) - reads_before[sector];
        miss = phase == FIRST_READ || (phase == AFTER_POST && cases[i].stale);
        if (reads != 0) missed++;
        if (reads != int'(miss)) begin
          fail($sformatf("%s: case %s, bank %0d: %0d L2 reads, %0d expected", what, cases[i].name, bank, reads, miss));
        end
      end
      if (phase == AFTER_POST) begin
        $display("%s: %s, case %s (granule %h): missed in %0d of %0d banks, %s expected", TEST_NAME, what,
                 cases[i].name, granules[i], missed, NUM_BANKS, cases[i].stale ? "stale" : "hit");
      end
    end
  endtask

  // Post one granule and wait until the port is ready again
  task automatic post_granule(logic [GRANULE_W-1:0] granule);
    int waited;
    @(posedge clk_core);
    inv_valid <= 1'b1;
    inv_granule <= granule;
    inv_count <= 16'd1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (inv_ready !== 1'b1 && waited < POST_LIMIT);
    if (inv_ready !== 1'b1) $fatal(1, "%s: FAIL, post not accepted in %0d cycles", TEST_NAME, POST_LIMIT);
    inv_valid <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (inv_ready !== 1'b1 && waited < POST_LIMIT);
    if (inv_ready !== 1'b1) $fatal(1, "%s: FAIL, inv_ready still low %0d cycles after the post", TEST_NAME, POST_LIMIT);
    $display("%s: post of granule %h done, inv_ready high %0d cycles after its handshake", TEST_NAME, granule, waited);
  endtask

  initial begin
    logic [FILTER_BITS-1:0] post_mask;

    // Build the granules and check them against the hash
    for (int i = 0; i < CASES; i++) granules[i] = granule_for(cases[i]);
    post_mask = hash_mask(granules[0]);
    for (int i = 1; i < CASES; i++) begin
      if (granules[i] == granules[0]) $fatal(1, "%s: FAIL, case %s is the posted granule", TEST_NAME, cases[i].name);
      if ((hash_block(granules[i]) == POST_BLOCK && hash_mask(granules[i]) == post_mask) != cases[i].stale) begin
        $fatal(1, "%s: FAIL, case %s does not hash as its folds say", TEST_NAME, cases[i].name);
      end
    end
    $display("%s: %0d granules, posted granule %h in block %0d with mask %h", TEST_NAME, CASES, granules[0],
             POST_BLOCK, post_mask);

    open_ports();

    // Fill every line, then check that it hits
    read_lines("first read", FIRST_READ);
    read_lines("read before the post", RESIDENT);

    // Post one granule, then read every line again
    post_granule(granules[0]);
    read_lines("read after the post", AFTER_POST);

    // Report
    $display("%s: %0d cases in %0d banks, %0d requests, %0d responses", TEST_NAME, CASES, NUM_BANKS, requests, responses);
    if (errors != 0) $fatal(1, "%s: FAIL, %0d errors", TEST_NAME, errors);
    $display("%s: PASS", TEST_NAME);
    $finish;
  end

endmodule
