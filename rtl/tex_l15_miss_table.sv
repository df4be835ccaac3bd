// Bank miss table

module tex_l15_miss_table
  import tex_l15_pkg::*;
#(
  parameter int BANK = 0,
  localparam int INDEX_W = $clog2(MISS_ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // misses from the bank pipeline
  input  logic                    miss_valid,
  input  logic [ADDR_W-4:0]       miss_line,
  input  logic                    miss_sector,
  input  logic [1:0]              miss_port,
  input  logic [ID_W-1:0]         miss_id,
  input  logic [EPOCH_W-1:0]      bank_epoch,
  output logic [ENTRY_W:0]        free_count,

  // L2 read
  output logic                    l2r_valid,
  output logic [ADDR_W-1:0]       l2r_addr,
  output logic [ENTRY_W-1:0]      l2r_entry,
  input  logic                    l2r_ready,

  // L2 fill
  input  logic                    fill_valid,
  input  logic [ENTRY_W-1:0]      fill_entry,
  input  logic [DATA_W-1:0]       fill_data,

  // delivery to the port slices
  input  logic [NUM_PORTS-1:0]    port_blocked,
  output logic [NUM_PORTS-1:0]    dlv_wanted,
  output logic                    dlv_valid,
  output logic                    dlv_replay,
  output logic [1:0]              dlv_port,
  output logic [ID_W-1:0]         dlv_id,
  output logic [DATA_W-1:0]       dlv_data,
  input  logic                    dlv_ready,

  // allocation write through the bank pipeline
  output logic                    write_valid,
  output logic [INDEX_W-1:0]      write_entry,
  output logic [ADDR_W-4:0]       write_line,
  output logic                    write_sector,
  output logic [EPOCH_W-1:0]      write_epoch,
  input  logic                    write_take,
  input  logic                    write_done,
  input  logic [INDEX_W-1:0]      write_done_entry,
  input  logic [INDEX_W-1:0]      write_data_entry,
  output logic [DATA_W-1:0]       write_data,

  // post and sweep
  input  logic                    poison_valid,
  input  logic [GRANULE_W-1:0]    range_first,
  input  logic [COUNT_W-1:0]      range_count,
  input  logic                    epoch_clear,

  // events
  output logic                    ev_poisoned_fill,
  output logic                    ev_unexpected_fill
);

  localparam int LINE_W = ADDR_W - 3;
  localparam int SLOT_W = $clog2(TARGETS);

  // entry state
  logic [MISS_ENTRIES-1:0] busy;
  logic [MISS_ENTRIES-1:0] requested;
  logic [MISS_ENTRIES-1:0] landed;
  logic [MISS_ENTRIES-1:0] poisoned;
  logic [MISS_ENTRIES-1:0] full;
  logic [MISS_ENTRIES-1:0] write_pending;
  logic [MISS_ENTRIES-1:0] deliver_pending;
  logic [NUM_PORTS-1:0]    deliver_wanted [MISS_ENTRIES];
  logic [SLOT_W-1:0]       deliver_slot [MISS_ENTRIES];
  logic [LINE_W-1:0]       line [MISS_ENTRIES];
  logic                    sector [MISS_ENTRIES];
  logic [EPOCH_W-1:0]      epoch [MISS_ENTRIES];
  logic [1:0]              deliver_port [MISS_ENTRIES];
  logic [ID_W-1:0]         deliver_id [MISS_ENTRIES];
  logic [DATA_W-1:0]       data [MISS_ENTRIES];
  logic [LINE_W-1:0]       request_line;
  logic                    request_sector;

  // entry controls
  logic [MISS_ENTRIES-1:0] allocate;
  logic [MISS_ENTRIES-1:0] merge;
  logic [MISS_ENTRIES-1:0] request_take;
  logic [MISS_ENTRIES-1:0] fill_load;
  logic [MISS_ENTRIES-1:0] poison;
  logic [MISS_ENTRIES-1:0] deliver_take;
  logic [MISS_ENTRIES-1:0] deliver_return;
  logic [MISS_ENTRIES-1:0] delivering;
  logic [MISS_ENTRIES-1:0] write_take_entry;
  logic [MISS_ENTRIES-1:0] write_done_one;

  // selection
  logic [MISS_ENTRIES-1:0] merge_match;
  logic [INDEX_W-1:0]      merge_index;
  logic [INDEX_W-1:0]      free_index;
  logic                    request_load;
  logic [INDEX_W-1:0]      request_pick;
  logic [INDEX_W-1:0]      request_pointer;
  logic [INDEX_W-1:0]      request_entry;
  logic                    deliver_load;
  logic                    withdraw;
  logic [LINE_W-1:0]       deliver_line;
  logic                    deliver_sector;
  logic [SLOT_W-1:0]       dlv_slot;
  logic [INDEX_W-1:0]      deliver_pick;
  logic [INDEX_W-1:0]      deliver_pointer;
  logic [INDEX_W-1:0]      deliver_entry;
  logic [INDEX_W-1:0]      write_pointer;
  logic [MISS_ENTRIES-1:0] fill_select;
  logic                    fill_expected;

  // Lowest set bit of a request vector
  function automatic logic [INDEX_W-1:0] lowest(input logic [MISS_ENTRIES-1:0] request);
    lowest = '0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (request[i]) begin
        lowest = INDEX_W'(i);
      end
    end
  endfunction

  // First request at or after a pointer, wrapping around
  function automatic logic [INDEX_W-1:0] rotate_pick(input logic [MISS_ENTRIES-1:0] request,
                                                    input logic [INDEX_W-1:0] pointer);
    logic [MISS_ENTRIES-1:0] upper;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      upper[i] = request[i] & (INDEX_W'(i) >= pointer);
    end
    rotate_pick = (|upper) ? lowest(upper) : lowest(request);
  endfunction

  // Step a pointer past an entry
  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    next_index = (index == INDEX_W'(MISS_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // Entries
  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_entry
    tex_l15_miss_entry u_entry (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .allocate       (allocate[i]),
      .merge          (merge[i]),
      .line_in        (miss_line),
      .sector_in      (miss_sector),
      .epoch_in       (bank_epoch),
      .target_port_in (miss_port),
      .target_id_in   (miss_id),
      .request_take   (request_take[i]),
      .fill_load      (fill_load[i]),
      .fill_data      (fill_data),
      .poison         (poison[i]),
      .deliver_take   (deliver_take[i]),
      .deliver_return (deliver_return[i]),
      .return_slot    (dlv_slot),
      .delivering     (delivering[i]),
      .write_take     (write_take_entry[i]),
      .write_done     (write_done_one[i]),
      .epoch_clear    (epoch_clear),
      .busy           (busy[i]),
      .requested      (requested[i]),
      .landed         (landed[i]),
      .poisoned       (poisoned[i]),
      .full           (full[i]),
      .write_pending  (write_pending[i]),
      .deliver_pending(deliver_pending[i]),
      .deliver_wanted (deliver_wanted[i]),
      .line           (line[i]),
      .sector         (sector[i]),
      .epoch          (epoch[i]),
      .deliver_port   (deliver_port[i]),
      .deliver_id     (deliver_id[i]),
      .deliver_slot   (deliver_slot[i]),
      .data           (data[i])
    );
  end

  // Count free entries for the lookup reservation
  always_comb begin
    free_count = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      free_count = free_count + {{ENTRY_W{1'b0}}, ~busy[i]};
    end
  end

  // Merge into a waiting entry of the same sector, else allocate
  // A poisoned or full entry never takes a merge, so the miss gets an entry of its own.
  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      merge_match[i] = busy[i] & ~poisoned[i] & ~full[i]
                     & (line[i] == miss_line) & (sector[i] == miss_sector);
    end
  end

  assign merge_index = lowest(merge_match);
  assign free_index = lowest(~busy);

  always_comb begin
    allocate = '0;
    merge = '0;
    if (miss_valid) begin
      if (|merge_match) begin
        merge[merge_index] = 1'b1;
      end else begin
        allocate[free_index] = 1'b1;
      end
    end
  end

  // Note the first reset cycle for the check below
  // The flag and its start value serve the check alone, so synthesis drops them.
  // A plain always block writes it, since the initial block writes it too.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The lookup reservation keeps an entry free for every miss.
  // The check waits for the first reset cycle, because a random start state can
  // hold a miss into a full table before the reset reaches the bank.
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && miss_valid) begin
      assert ((|merge_match) || !(&busy));
    end
  end

  // Load the L2 read register
  assign request_load = (~l2r_valid | l2r_ready) & (|(busy & ~requested));
  assign request_pick = rotate_pick(busy & ~requested, request_pointer);

  always_comb begin
    request_take = '0;
    request_take[request_pick] = request_load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2r_valid <= 1'b0;
      request_entry <= '0;
      request_pointer <= '0;
    end else begin
      if (request_load) begin
        l2r_valid <= 1'b1;
        request_entry <= request_pick;
        request_pointer <= next_index(request_pick);
      end else if (l2r_ready) begin
        l2r_valid <= 1'b0;
      end
    end
  end

  // Select the requested entry's address
  // The index has spare codes when MISS_ENTRIES is not a power of two, so the
  // entries are selected by compare rather than by an array read that can pass
  // the end and leave the spare codes undefined.
  always_comb begin
    request_line = '0;
    request_sector = 1'b0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (request_entry == INDEX_W'(i)) begin
        request_line = line[i];
        request_sector = sector[i];
      end
    end
  end

  assign l2r_entry = ENTRY_W'(request_entry);
  assign l2r_addr = {request_line, 2'(BANK), request_sector};

  // Accept a fill only for an entry waiting for one
  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      fill_select[i] = (fill_entry == ENTRY_W'(i));
    end
  end

  assign fill_expected = fill_valid & (|(fill_select & busy & requested & ~landed));
  assign fill_load = fill_select & {MISS_ENTRIES{fill_expected}};

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_poisoned_fill <= 1'b0;
      ev_unexpected_fill <= 1'b0;
    end else begin
      ev_poisoned_fill <= fill_expected & (|(fill_select & (poisoned | poison)));
      ev_unexpected_fill <= fill_valid & ~fill_expected;
    end
  end

  // Poison entries whose granule lies in the post range
  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      logic [GRANULE_W-1:0] offset;
      offset = line[i][LINE_W-1:LINE_W-GRANULE_W] - range_first;
      poison[i] = poison_valid & busy[i]
                & (offset < {{(GRANULE_W - COUNT_W){1'b0}}, range_count});
    end
  end

  // Flag the ports with a delivery waiting or offered
  always_comb begin
    dlv_wanted = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      dlv_wanted = dlv_wanted | deliver_wanted[i];
    end
    if (dlv_valid) begin
      dlv_wanted[dlv_port] = 1'b1;
    end
  end

  // Withdraw an offer of the wrong kind
  // A port without a credit takes its waiting sector back as a replay of its request
  // and looks it up again later, so that the entry can free. A delivery offer to a
  // port that turns blocked, or a replay offer to one that no longer is, goes back
  // to its entry and is offered again as the other kind. A port takes a delivery
  // only with a reserved credit and a replay only while blocked, so a withdrawal
  // never meets a take.
  assign withdraw = dlv_valid & (dlv_replay ? ~port_blocked[dlv_port] : port_blocked[dlv_port]);

  // Load the delivery register
  assign deliver_load = (~dlv_valid | dlv_ready | withdraw) & (|(landed & deliver_pending));
  assign deliver_pick = rotate_pick(landed & deliver_pending, deliver_pointer);

  always_comb begin
    deliver_take = '0;
    deliver_take[deliver_pick] = deliver_load;
    deliver_return = '0;
    deliver_return[deliver_entry] = withdraw;
    delivering = '0;
    delivering[deliver_entry] = dlv_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dlv_valid <= 1'b0;
      deliver_entry <= '0;
      deliver_pointer <= '0;
    end else begin
      if (deliver_load) begin
        dlv_valid <= 1'b1;
        deliver_entry <= deliver_pick;
        deliver_pointer <= next_index(deliver_pick);
      end else if (dlv_ready | withdraw) begin
        dlv_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deliver_load) begin
      dlv_port <= deliver_port[deliver_pick];
      dlv_id <= deliver_id[deliver_pick];
      dlv_slot <= deliver_slot[deliver_pick];
      dlv_replay <= port_blocked[deliver_port[deliver_pick]];
    end
  end

  // Select the delivering entry's data, or its address for a replay
  always_comb begin
    dlv_data = '0;
    deliver_line = '0;
    deliver_sector = 1'b0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (deliver_entry == INDEX_W'(i)) begin
        dlv_data = data[i];
        deliver_line = line[i];
        deliver_sector = sector[i];
      end
    end
    if (dlv_replay) begin
      dlv_data[ADDR_W-1:0] = {deliver_line, 2'(BANK), deliver_sector};
    end
  end

  // Offer one allocation write to the bank
  assign write_valid = |write_pending;
  assign write_entry = rotate_pick(write_pending, write_pointer);
  assign write_line = line[write_entry];
  assign write_sector = sector[write_entry];
  assign write_epoch = epoch[write_entry];

  // Select the data of the entry being written
  always_comb begin
    write_data = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (write_data_entry == INDEX_W'(i)) begin
        write_data = data[i];
      end
    end
  end

  always_comb begin
    write_take_entry = '0;
    write_take_entry[write_entry] = write_take;
    write_done_one = '0;
    write_done_one[write_done_entry] = write_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (write_take) begin
      write_pointer <= next_index(write_entry);
    end
  end

endmodule
