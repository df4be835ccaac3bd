// Replay queue testbench

module replay_queue_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_l15_pkg::*;

  localparam string TEST_NAME = "replay queue";

  // Each round must fill the replay queue of its port.
  localparam int MIN_DEPTH = REPLAYS;
  localparam int HITS = CREDITS + 2;
  localparam int FILL_DELAY = 200;

  // run limits
  localparam int DRAIN_LIMIT = 3000;
  localparam int OPEN_LIMIT = 300;

  `include "port_harness.svh"

  // Probe the replay queue and the credit state of each port slice
  logic [REPLAYS-1:0] queued [NUM_PORTS];
  int credits_left [NUM_PORTS];
  int held [NUM_PORTS];
  int covered [NUM_PORTS];
  int owed [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_probe
    assign queued[p] = dut.g_port[p].u_port.replay_valid;
    assign credits_left[p] = int'(dut.g_port[p].u_port.credits);
    assign held[p] = int'(dut.g_port[p].u_port.held);
    assign covered[p] = int'(dut.g_port[p].u_port.covered);
    assign owed[p] = int'(dut.g_port[p].u_port.owed);
  end

  // deepest queue of each port in the current round
  int deepest [NUM_PORTS];
  int rounds = 0;

  // Track the deepest replay queue
  task automatic watch_test();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if ($countones(queued[p]) > deepest[p]) deepest[p] = $countones(queued[p]);
    end
  endtask

  // Run one round on a port
  // The port reads a hit sector, then holds rsp_ready low, misses on sectors whose
  // fills the L2 holds back, and spends its credits on hits. In one bank it misses
  // once for each replay slot. Over all banks it misses twice more, and those two
  // misses keep their credits, which two deliveries use. When the fills land the
  // port has no other credit, so the other misses come back as replays and wait
  // in its queue until rsp_ready rises.
  task automatic run_round(int port, int spread, int tag);
    logic [ADDR_W-1:0] hit_sector;
    logic [ADDR_W-1:0] miss_sector;
    int bank;
    int misses;

    // Make the hit sector resident
    hit_sector = sector_address(tag, tag % 64, (port + 1) % NUM_BANKS, 0);
    send_addr[port].push_back(hit_sector);
    drain($sformatf("round %0d warm-up", rounds));

    // Queue the misses and the hits with rsp_ready low
    stalled[port] = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) deepest[p] = 0;
    misses = spread ? REPLAYS + 2 : REPLAYS;
    for (int k = 0; k < misses; k++) begin
      bank = spread ? k % NUM_BANKS : (port + 2) % NUM_BANKS;
      miss_sector = sector_address(tag + 1 + k, (tag + 7 * k) % 64, bank, k % 2);
      fill_at[miss_sector] = cycle + FILL_DELAY;
      send_addr[port].push_back(miss_sector);
    end
    for (int k = 0; k < HITS; k++) send_addr[port].push_back(hit_sector);

    // Let the fills land and the replays queue
    repeat (FILL_DELAY + 60) @(posedge clk_core);
    if (deepest[port] < MIN_DEPTH) begin
      fail($sformatf("port %0d queued at most %0d replays at once, %0d expected", port, deepest[port], MIN_DEPTH));
    end

    // Take the responses and check the credits
    stalled[port] = 1'b0;
    drain($sformatf("round %0d", rounds));
    fill_at.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (credits_left[p] != CREDITS || held[p] != 0 || covered[p] != 0 || owed[p] != 0 || queued[p] != '0) begin
        fail($sformatf("port %0d ends round %0d with %0d credits, %0d held, %0d covered, %0d owed",
                       p, rounds, credits_left[p], held[p], covered[p], owed[p]));
      end
    end
    $display("%s: round %0d, port %0d, %0d misses %s: %0d replays queued at once, %0d responses in all",
             TEST_NAME, rounds, port, misses, spread ? "over all banks" : "in one bank", deepest[port], responses);
    rounds++;
  endtask

  initial begin
    int tag;

    open_ports();

    // Stall each port in turn with its misses in one bank and over all banks
    tag = 64;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int spread = 0; spread < 2; spread++) begin
        run_round(port, spread, tag);
        tag += 8;
      end
    end

    // Report
    $display("%s: %0d rounds, %0d requests, %0d responses", TEST_NAME, rounds, requests, responses);
    if (errors != 0) $fatal(1, "%s: FAIL, %0d errors", TEST_NAME, errors);
    $display("%s: PASS", TEST_NAME);
    $finish;
  end

endmodule
