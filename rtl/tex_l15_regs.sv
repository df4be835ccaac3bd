// Registers and counters

module tex_l15_regs
  import tex_l15_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // register access
  input  logic                      access,
  input  logic                      write,
  input  logic [9:0]                word,
  input  logic [31:0]               wdata,
  output logic [31:0]               rdata,

  // settings
  output logic [THRESHOLD_W-1:0]    threshold,
  output logic [GRANULE_W-1:0]      staging_seed0,
  output logic [GRANULE_W-1:0]      staging_seed1,
  output logic                      sweep_command,

  // status
  input  logic                      command_busy,
  input  logic [NUM_BANKS-1:0]      init_busy,
  input  logic                      walk_active,
  input  logic [NUM_BANKS-1:0]      sweep_busy,

  // events
  input  logic [NUM_BANKS-1:0]      ev_hit,
  input  logic [NUM_BANKS-1:0]      ev_miss,
  input  logic [NUM_BANKS-1:0]      ev_stale,
  input  logic [NUM_BANKS-1:0]      ev_sweep,
  input  logic                      ev_post,
  input  logic [NUM_BANKS-1:0]      ev_poisoned_fill,
  input  logic [NUM_BANKS:0]        ev_unexpected_fill
);

  localparam int COUNTERS = 7;

  // word addresses
  localparam logic [9:0] WORD_CONTROL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD = 10'h002;
  localparam logic [9:0] WORD_SEED0 = 10'h003;
  localparam logic [9:0] WORD_SEED1 = 10'h004;
  localparam logic [9:0] WORD_COUNTERS = 10'h008;

  logic [31:0]              seed0_reg;
  logic [31:0]              seed1_reg;
  logic [31:0]              counter [COUNTERS];
  logic [2:0]               increment [COUNTERS];
  logic [COUNTERS-1:0]      counter_clear;

  // registered events
  logic [NUM_BANKS-1:0]     hit_seen;
  logic [NUM_BANKS-1:0]     miss_seen;
  logic [NUM_BANKS-1:0]     stale_seen;
  logic [NUM_BANKS-1:0]     sweep_seen;
  logic                     post_seen;
  logic [NUM_BANKS-1:0]     poisoned_seen;
  logic [NUM_BANKS:0]       unexpected_seen;

  // Count the set bits of an event vector
  function automatic logic [2:0] ones(input logic [NUM_BANKS:0] events);
    logic [2:0] sum;
    sum = '0;
    for (int i = 0; i <= NUM_BANKS; i++) begin
      sum = sum + 3'(events[i]);
    end
    return sum;
  endfunction

  // Write the settings
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
      seed0_reg <= SEED0_RESET;
      seed1_reg <= SEED1_RESET;
      sweep_command <= 1'b0;
    end else begin
      sweep_command <= access & write & (word == WORD_CONTROL) & wdata[0] & !command_busy;
      if (access && write && word == WORD_THRESHOLD) begin
        threshold <= wdata[THRESHOLD_W-1:0];
      end
      if (access && write && word == WORD_SEED0) begin
        seed0_reg <= wdata;
      end
      if (access && write && word == WORD_SEED1) begin
        seed1_reg <= wdata;
      end
    end
  end

  // Stage the seed bits that the hash reads
  assign staging_seed0 = seed0_reg[GRANULE_W-1:0];
  assign staging_seed1 = seed1_reg[GRANULE_W-1:0];

  // Register the events from every bank
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_seen <= '0;
      miss_seen <= '0;
      stale_seen <= '0;
      sweep_seen <= '0;
      post_seen <= 1'b0;
      poisoned_seen <= '0;
      unexpected_seen <= '0;
    end else begin
      hit_seen <= ev_hit;
      miss_seen <= ev_miss;
      stale_seen <= ev_stale;
      sweep_seen <= ev_sweep;
      post_seen <= ev_post;
      poisoned_seen <= ev_poisoned_fill;
      unexpected_seen <= ev_unexpected_fill;
    end
  end

  // Sum the events of each counter
  assign increment[0] = ones({1'b0, hit_seen});
  assign increment[1] = ones({1'b0, miss_seen});
  assign increment[2] = ones({1'b0, stale_seen});
  assign increment[3] = ones({1'b0, sweep_seen});
  assign increment[4] = 3'(post_seen);
  assign increment[5] = ones({1'b0, poisoned_seen});
  assign increment[6] = ones(unexpected_seen);

  // A write clears a counter but keeps the events of its own cycle, so none is lost.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = access & write & (word == WORD_COUNTERS + 10'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= (counter_clear[i] ? 32'd0 : counter[i]) + 32'(increment[i]);
      end
    end
  end

  // Read a word
  always_comb begin
    rdata = '0;
    case (word)
      WORD_CONTROL: begin
        rdata[0] = command_busy;
      end
      WORD_STATUS: begin
        rdata[0] = init_busy != '0;
        rdata[1] = walk_active;
        rdata[NUM_BANKS+1:2] = sweep_busy;
      end
      WORD_THRESHOLD: begin
        rdata[THRESHOLD_W-1:0] = threshold;
      end
      WORD_SEED0: begin
        rdata = seed0_reg;
      end
      WORD_SEED1: begin
        rdata = seed1_reg;
      end
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word == WORD_COUNTERS + 10'(i)) begin
            rdata = counter[i];
          end
        end
      end
    endcase
  end

endmodule
