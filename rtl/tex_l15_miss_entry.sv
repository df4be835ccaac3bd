// Miss table entry

module tex_l15_miss_entry
  import tex_l15_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // allocation and merge
  input  logic                allocate,
  input  logic                merge,
  input  logic [ADDR_W-4:0]   line_in,
  input  logic                sector_in,
  input  logic [EPOCH_W-1:0]  epoch_in,
  input  logic [1:0]          target_port_in,
  input  logic [ID_W-1:0]     target_id_in,

  // L2 read, fill and poison
  input  logic                request_take,
  input  logic                fill_load,
  input  logic [DATA_W-1:0]   fill_data,
  input  logic                poison,

  // delivery and allocation write
  input  logic                deliver_take,
  input  logic                deliver_return,
  input  logic [$clog2(TARGETS)-1:0] return_slot,
  input  logic                delivering,
  input  logic                write_take,
  input  logic                write_done,
  input  logic                epoch_clear,

  // state
  output logic                busy,
  output logic                requested,
  output logic                landed,
  output logic                poisoned,
  output logic                full,
  output logic                write_pending,
  output logic                deliver_pending,
  output logic [NUM_PORTS-1:0] deliver_wanted,
  output logic [ADDR_W-4:0]   line,
  output logic                sector,
  output logic [EPOCH_W-1:0]  epoch,
  output logic [1:0]          deliver_port,
  output logic [ID_W-1:0]     deliver_id,
  output logic [$clog2(TARGETS)-1:0] deliver_slot,
  output logic [DATA_W-1:0]   data
);

  localparam int COUNT_BITS = $clog2(TARGETS + 1);
  localparam int SLOT_BITS = $clog2(TARGETS);

  logic [1:0]            target_port [TARGETS];
  logic [ID_W-1:0]       target_id [TARGETS];
  logic [TARGETS-1:0]    target_pending;
  logic [COUNT_BITS-1:0] target_count;
  logic                  write_issued;
  logic                  release_entry;
  logic [TARGETS-1:0]    first_pending;
  logic                  data_clock;
  logic [SLOT_BITS-1:0]  target_slot;

  // Find the next target to deliver
  // A blocked port takes its target back as a replay, so no target waits behind
  // another target's port.
  always_comb begin
    first_pending = '0;
    deliver_port = target_port[0];
    deliver_id = target_id[0];
    deliver_slot = '0;
    for (int t = TARGETS - 1; t >= 0; t--) begin
      if (target_pending[t]) begin
        first_pending = '0;
        first_pending[t] = 1'b1;
        deliver_port = target_port[t];
        deliver_id = target_id[t];
        deliver_slot = SLOT_BITS'(t);
      end
    end
  end

  // Flag the ports that have landed targets
  always_comb begin
    deliver_wanted = '0;
    for (int t = 0; t < TARGETS; t++) begin
      if (landed && target_pending[t]) begin
        deliver_wanted[target_port[t]] = 1'b1;
      end
    end
  end

  assign deliver_pending = |target_pending;
  assign full = (target_count == COUNT_BITS'(TARGETS));

  // Free after the last delivery and the allocation write
  assign release_entry = busy & landed & ~deliver_pending & ~delivering & ~merge
                       & ~write_pending & ~write_issued;

  // Track the entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      requested <= 1'b0;
      landed <= 1'b0;
      poisoned <= 1'b0;
      write_pending <= 1'b0;
      write_issued <= 1'b0;
      target_pending <= '0;
      target_count <= '0;
    end else if (allocate) begin
      busy <= 1'b1;
      requested <= 1'b0;
      landed <= 1'b0;
      poisoned <= 1'b0;
      write_pending <= 1'b0;
      write_issued <= 1'b0;
      target_pending <= TARGETS'(1);
      target_count <= COUNT_BITS'(1);
    end else begin
      if (release_entry) begin
        busy <= 1'b0;
      end
      if (request_take) begin
        requested <= 1'b1;
      end
      if (fill_load) begin
        landed <= 1'b1;
      end
      if (poison) begin
        poisoned <= 1'b1;
      end

      // Poison cancels an allocation write not yet issued
      if (fill_load) begin
        write_pending <= ~poisoned & ~poison;
      end else if (poison | write_take) begin
        write_pending <= 1'b0;
      end

      if (write_take) begin
        write_issued <= 1'b1;
      end else if (write_done) begin
        write_issued <= 1'b0;
      end

      // Add a merged target, hand an open one to delivery, take back a withdrawn one
      target_pending <= (target_pending & ~(deliver_take ? first_pending : '0))
                      | (deliver_return ? TARGETS'(1) << return_slot : '0)
                      | (merge ? TARGETS'(1) << target_count : '0);
      if (merge) begin
        target_count <= target_count + 1'b1;
      end
    end
  end

  // Hold the miss address and targets
  // A full entry takes no merge, so the count never indexes past the last target.
  assign target_slot = allocate ? '0 : target_count[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (allocate) begin
      line <= line_in;
      sector <= sector_in;
    end
    if (allocate | merge) begin
      target_port[target_slot] <= target_port_in;
      target_id[target_slot] <= target_id_in;
    end
  end

  // Record the bank epoch, cleared by a sweep
  always_ff @(posedge clk) begin
    if (allocate) begin
      epoch <= epoch_in;
    end else if (epoch_clear) begin
      epoch <= '0;
    end
  end

  // Gate the clock of the fill buffer
  tex_l15_icg u_data_gate (
    .clk        (clk),
    .enable     (fill_load),
    .test_enable(scan_en),
    .gated_clk  (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= fill_data;
  end

endmodule
