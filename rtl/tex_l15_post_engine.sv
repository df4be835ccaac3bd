// Invalidation post engine

module tex_l15_post_engine
  import tex_l15_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_port,
  input  logic                        rst_core,
  input  logic                        core_open,

  // invalidation port
  input  logic                        inv_valid,
  output logic                        inv_ready,
  input  logic [GRANULE_W-1:0]        inv_granule,
  input  logic [COUNT_W-1:0]          inv_count,

  // post broadcast
  output logic                        post_start,
  output logic [GRANULE_W-1:0]        post_first,
  output logic [COUNT_W-1:0]          post_count,

  // granule walk
  output logic [NUM_BANKS-1:0]        walk_valid,
  output logic [BLOCK_W-1:0]          walk_block,
  output logic [FILTER_BITS-1:0]      walk_mask,
  input  logic [NUM_BANKS-1:0]        walk_ready,
  output logic                        walk_end,
  output logic                        walk_active,

  // sweeps
  output logic                        sweep_all,
  input  logic [NUM_BANKS-1:0]        sweep_busy,

  // sweep command and seeds
  input  logic                        sweep_command,
  input  logic [GRANULE_W-1:0]        staging_seed0,
  input  logic [GRANULE_W-1:0]        staging_seed1,
  output logic [31:0]                 seed0,
  output logic [31:0]                 seed1,
  output logic                        command_busy
);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_WAIT,
    COMMAND_START,
    COMMAND_RUN
  } command_state_t;

  logic                     ready_reg;
  logic                     handshake;
  logic [GRANULE_W-1:0]     granule;
  logic [COUNT_W-1:0]       remaining;
  logic                     granule_load;
  logic                     walk_done;
  logic                     walk_finish;
  logic [NUM_BANKS-1:0]     walk_pending;
  logic [BLOCK_W-1:0]       hash_block;
  logic [FILTER_BITS-1:0]   hash_mask;
  logic [1:0]               settle;
  logic                     sweep_wait;
  command_state_t           command_state;
  logic [GRANULE_W-1:0]     active_seed0;
  logic [GRANULE_W-1:0]     active_seed1;

  // Accept a post only when nothing is walking or sweeping
  assign inv_ready = ready_reg;
  assign handshake = inv_valid & inv_ready;

  // The settle count covers the cycles in which a bank has not yet raised sweep_busy
  // after walk_end or sweep_all.
  assign sweep_wait = (settle != '0) | (sweep_busy != '0);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= core_open
                 & !handshake
                 & !walk_active
                 & !sweep_wait
                 & !sweep_command
                 & (command_state == COMMAND_IDLE);
    end
  end

  // Capture the post and count it down
  assign walk_done = (walk_pending & ~walk_ready) == '0;
  assign granule_load = walk_active & (remaining != '0) & walk_done;

  always_ff @(posedge clk) begin
    if (handshake) begin
      granule <= inv_granule;
      remaining <= inv_count;
    end else if (granule_load) begin
      granule <= granule + 1'b1;
      remaining <= remaining - 1'b1;
    end
  end

  // Broadcast the post
  assign post_first = granule;
  assign post_count = remaining;

  // Hash the next granule
  tex_l15_hash u_hash (
    .granule (granule),
    .seed0   (seed0),
    .seed1   (seed1),
    .block   (hash_block),
    .mask    (hash_mask)
  );

  // Issue each granule to every bank and wait for all of them
  assign walk_valid = walk_pending;
  assign walk_finish = walk_active & !post_start & !walk_end & (remaining == '0) & walk_done;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      post_start <= 1'b0;
      walk_active <= 1'b0;
      walk_end <= 1'b0;
      walk_pending <= '0;
    end else begin
      post_start <= handshake;
      walk_active <= handshake | (walk_active & !walk_end);
      walk_end <= walk_finish;
      if (granule_load) begin
        walk_pending <= '1;
      end else begin
        walk_pending <= walk_pending & ~walk_ready;
      end
    end
  end

  // Hold the block and mask of the granule in flight
  always_ff @(posedge clk) begin
    if (granule_load) begin
      walk_block <= hash_block;
      walk_mask <= hash_mask;
    end
  end

  // Run the sweep command between walks
  always_ff @(posedge clk) begin
    if (rst_core) begin
      command_state <= COMMAND_IDLE;
      sweep_all <= 1'b0;
      settle <= '0;
      active_seed0 <= SEED0_RESET[GRANULE_W-1:0];
      active_seed1 <= SEED1_RESET[GRANULE_W-1:0];
    end else begin
      sweep_all <= 1'b0;
      if (walk_end || sweep_all) begin
        settle <= 2'd3;
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      case (command_state)
        COMMAND_IDLE: begin
          if (sweep_command) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (!walk_active && settle == '0) begin
            command_state <= COMMAND_START;
            sweep_all <= 1'b1;
          end
        end
        COMMAND_START: begin
          command_state <= COMMAND_RUN;
        end
        default: begin
          if (!sweep_wait) begin
            command_state <= COMMAND_IDLE;
            active_seed0 <= staging_seed0;
            active_seed1 <= staging_seed1;
          end
        end
      endcase
    end
  end

  // Report the command as busy until the seeds load
  assign command_busy = command_state != COMMAND_IDLE;

  // Keep only the seed bits that the hash reads
  assign seed0 = {{(32 - GRANULE_W){1'b0}}, active_seed0};
  assign seed1 = {{(32 - GRANULE_W){1'b0}}, active_seed1};

endmodule
