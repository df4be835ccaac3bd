// Delivery gap testbench

module delivery_gap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_l15_pkg::*;

  localparam string TEST_NAME = "delivery gap";

  // A delivery to a reserved credit enters within six cycles of its offer.
  localparam int WAIT_LIMIT = 6;

  // sweep limits
  localparam int MIN_CASES = 50;
  localparam int STREAM_LENGTH = 56;
  localparam int DRAIN_LIMIT = 3000;
  localparam int OPEN_LIMIT = 300;

  `include "port_harness.svh"

  // Probe the credit and delivery state of each port slice
  logic reserved [NUM_PORTS];
  logic reserve [NUM_PORTS];
  logic skip [NUM_PORTS];
  logic offer [NUM_PORTS];
  logic replay [NUM_PORTS];
  logic take [NUM_PORTS];
  logic blocked [NUM_PORTS];
  logic room [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_probe
    assign reserved[p] = dut.g_port[p].u_port.reserved;
    assign reserve[p] = dut.g_port[p].u_port.reserve;
    assign skip[p] = dut.g_port[p].u_port.skip;
    assign offer[p] = dut.g_port[p].u_port.dlv_offer;
    assign replay[p] = dut.g_port[p].u_port.dlv_replay;
    assign take[p] = dut.g_port[p].u_port.dlv_take;
    assign blocked[p] = dut.g_port[p].u_port.dlv_blocked;
    assign room[p] = !dut.g_port[p].u_port.cap_valid || dut.g_port[p].u_port.slot_free_any;
  end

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

  // Measure how long an offer to a reserved credit waits
  task automatic watch_test();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (offer[p] === 1'b1 && replay[p] !== 1'b1 && blocked[p] === 1'b1) withdrawals++;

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
    int attempts;
    int tag;

    for (int p = 0; p < NUM_PORTS; p++) begin
      waiting[p] = 0;
      after_withdrawal[p] = 1'b0;
      skip_history[p] = '0;
    end
    open_ports();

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
