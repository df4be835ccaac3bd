// Cache bank

module tex_l15_bank
  import tex_l15_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  // lookup from the request crossbar
  input  logic                    lkp_valid,
  input  logic [1:0]              lkp_port,
  input  logic [ID_W-1:0]         lkp_id,
  input  logic                    lkp_replay,
  input  logic [ADDR_W-1:0]       lkp_addr,
  output logic                    lookup_open,

  // hit return
  output logic                    ret_valid,
  output logic [1:0]              ret_port,
  output logic [ID_W-1:0]         ret_id,
  output logic [DATA_W-1:0]       ret_data,

  // miss credit return
  output logic                    miss_valid,
  output logic [1:0]              miss_port,

  // delivery from the miss table
  output logic                    dlv_valid,
  output logic                    dlv_replay,
  output logic [1:0]              dlv_port,
  output logic [ID_W-1:0]         dlv_id,
  output logic [DATA_W-1:0]       dlv_data,
  input  logic                    dlv_ready,
  output logic [NUM_PORTS-1:0]    dlv_wanted,
  input  logic [NUM_PORTS-1:0]    port_blocked,

  // L2 request
  output logic                    l2r_valid,
  output logic [ADDR_W-1:0]       l2r_addr,
  output logic [ENTRY_W-1:0]      l2r_entry,
  input  logic                    l2r_ready,

  // L2 fill
  input  logic                    fill_valid,
  input  logic [ENTRY_W-1:0]      fill_entry,
  input  logic [DATA_W-1:0]       fill_data,

  // post engine
  input  logic                    post_start,
  input  logic [GRANULE_W-1:0]    post_first,
  input  logic [COUNT_W-1:0]      post_count,
  input  logic                    walk_valid,
  input  logic [BLOCK_W-1:0]      walk_block,
  input  logic [FILTER_BITS-1:0]  walk_mask,
  output logic                    walk_ready,
  input  logic                    walk_end,
  input  logic                    walk_active,
  input  logic                    sweep_all,
  output logic                    sweep_busy,
  input  logic [THRESHOLD_W-1:0]  threshold,
  input  logic [31:0]             seed0,
  input  logic [31:0]             seed1,

  // status and events
  output logic                    init_busy,
  output logic                    ev_hit,
  output logic                    ev_miss,
  output logic                    ev_stale,
  output logic                    ev_sweep,
  output logic                    ev_poisoned_fill,
  output logic                    ev_unexpected_fill,

  // scan
  input  logic                    scan_en
);

  localparam int INDEX_W = $clog2(MISS_ENTRIES);
  localparam int WORD_W = 32;
  localparam int VALID_LSB = EPOCH_W;
  localparam int TAG_LSB = EPOCH_W + 2;
  localparam int FILTER_W = EPOCH_W + FILTER_BITS;
  localparam int FILL_EPOCH_LSB = 8;
  localparam int SET_LSB = 3;

  typedef enum logic [1:0] {
    SLOT_LOOKUP,
    SLOT_FILL,
    SLOT_WALK_READ,
    SLOT_WALK_WRITE
  } slot_kind_t;

  typedef enum logic [1:0] {
    WALK_READ_WAIT,
    WALK_READING,
    WALK_WRITE_WAIT,
    WALK_DONE
  } walk_phase_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_DRAIN,
    SWEEP_SCAN,
    SWEEP_CLEAR
  } sweep_state_t;

  // epoch, post range and filter fill level
  logic [EPOCH_W-1:0]        bank_epoch;
  logic                      range_active;
  logic [GRANULE_W-1:0]      range_first;
  logic [COUNT_W-1:0]        range_count;
  logic                      poison_valid;
  logic [THRESHOLD_W-1:0]    new_bits;

  // slot scheduling
  logic                      slots_open_next;
  logic                      lookup_take;
  logic                      maintenance_slot;
  logic                      write_take;
  logic                      walk_take;
  logic                      walk_wants;
  logic                      walk_wants_next;
  logic                      walk_reserved;
  logic                      walk_reserve_next;
  logic                      write_reserve_next;
  logic [1:0]                walk_gap;
  logic [2:0]                lookups_ahead;
  logic                      reservation_met;

  // post walk
  walk_phase_t               walk_phase;
  walk_phase_t               walk_phase_next;
  logic [FILTER_W-1:0]       walk_word;
  logic [1:0]                walk_new_count;

  // bank front, cycle 2
  logic                      front_valid;
  slot_kind_t                front_kind;
  logic [1:0]                front_port;
  logic                      front_replay;
  logic [ID_W-1:0]           front_id;
  logic [ADDR_W-4:0]         front_line;
  logic                      front_sector;
  logic [GRANULE_W-1:0]      front_granule;
  logic [GRANULE_W-1:0]      front_offset;
  logic                      front_in_range;
  logic                      front_walk;
  logic [ID_W-1:0]           fill_id;
  logic [GRANULE_W-1:0]      hash_granule;
  logic [BLOCK_W-1:0]        hash_block;
  logic [FILTER_BITS-1:0]    hash_mask;

  // channel, cycle 3
  logic                      channel_valid;
  slot_kind_t                channel_kind;
  logic [1:0]                channel_port;
  logic                      channel_replay;
  logic [ID_W-1:0]           channel_id;
  logic [TAG_W-1:0]          channel_tag;
  logic [SET_W-1:0]          channel_set;
  logic                      channel_sector;
  logic                      channel_in_range;
  logic [BLOCK_W-1:0]        channel_block;
  logic [FILTER_BITS-1:0]    channel_mask;
  logic                      channel_tags;
  logic                      channel_forward;

  // compare, cycle 4
  logic                      compare_valid;
  slot_kind_t                compare_kind;
  logic [1:0]                compare_port;
  logic                      compare_replay;
  logic [ID_W-1:0]           compare_id;
  logic [TAG_W-1:0]          compare_tag;
  logic [SET_W-1:0]          compare_set;
  logic                      compare_sector;
  logic                      compare_in_range;
  logic [FILTER_BITS-1:0]    compare_mask;
  logic                      compare_forward;
  logic                      compare_tags;
  logic                      compare_fill;
  logic [WAYS*WORD_W-1:0]    tag_read_word;
  logic [WAYS*WORD_W-1:0]    stored_word;
  logic [WAYS*WORD_W-1:0]    forward_word;
  logic [WAYS-1:0]           read_match;
  logic [WAYS-1:0]           forward_match;
  logic [1:0]                way_valid [WAYS];
  logic [EPOCH_W-1:0]        way_epoch [WAYS];
  logic [WAYS-1:0]           tag_match;
  logic [WAYS-1:0]           sector_hit;
  logic [WAYS-1:0]           line_present;
  logic [WAYS-1:0]           way_empty;
  logic [WAYS-1:0]           line_stale;
  logic [WAYS-1:0]           empty_first;
  logic [WAYS-1:0]           fill_select;
  logic [WAYS-1:0]           lookup_drop;
  logic [WAY_W-1:0]          victim_way;
  logic [WAY_W-1:0]          data_way;
  logic                      lookup_hit;
  logic                      other_sector_keep;
  logic [WORD_W-1:0]         fill_word;
  logic [WAYS*WORD_W-1:0]    compare_write_mask;
  logic [WAYS*WORD_W-1:0]    compare_write_data;
  logic [FILTER_BITS-1:0]    filter_bits;
  logic [EPOCH_W-1:0]        filter_epoch;
  // Filter tests kept as nets, so a metal-only change can cut them at their drivers
  (* keep *) logic           filter_positive;

  // result, cycle 5
  logic                      result_valid;
  slot_kind_t                result_kind;
  logic [1:0]                result_port;
  logic                      result_replay;
  logic [ID_W-1:0]           result_id;
  logic [ADDR_W-4:0]         result_line;
  logic                      result_sector;
  logic                      result_hit;
  logic                      result_stale;
  logic                      result_lookup;
  logic                      return_load;
  logic                      return_clock;

  // sweep
  logic                      sweep_pending;
  logic                      sweep_request;
  logic                      sweep_start;
  logic                      sweep_done;
  sweep_state_t              sweep_state;
  logic [8:0]                sweep_step;
  logic                      pipeline_empty;
  logic                      scan_filter_read;
  logic [7:0]                scan_index;
  logic [SET_W-1:0]          scan_set;
  logic [WAY_W-1:0]          scan_way;
  logic                      scan_tag_read;
  logic [SET_W-1:0]          scan_read_set;
  logic [WORD_W-1:0]         scan_word;
  logic [GRANULE_W-1:0]      sweep_granule;
  logic                      test_valid;
  logic [SET_W-1:0]          test_set;
  logic [WAY_W-1:0]          test_way;
  logic [EPOCH_W-1:0]        test_epoch;
  logic                      test_live;
  logic [FILTER_BITS-1:0]    test_mask;
  (* keep *) logic           test_positive;
  logic                      test_stale;
  logic [WAYS*WORD_W-1:0]    test_write_mask;

  // initialization
  logic [SET_W-1:0]          init_index;

  // memories
  logic                      tag_read_enable;
  logic [SET_W-1:0]          tag_read_address;
  logic [63:0]               tag_read_data [2];
  logic                      tag_write_open;
  logic [1:0]                tag_write_enable;
  logic [SET_W-1:0]          tag_write_address;
  logic [WAYS*WORD_W-1:0]    tag_write_data;
  logic [WAYS*WORD_W-1:0]    tag_write_mask;
  logic                      filter_enable;
  logic                      filter_write_enable;
  logic [BLOCK_W-1:0]        filter_address;
  logic [FILTER_W-1:0]       filter_write_data;
  logic [FILTER_W-1:0]       filter_read_data;
  logic [1:0]                data_enable;
  logic [7:0]                data_address;
  logic [DATA_W-1:0]         data_write_data;
  logic [DATA_W-1:0]         data_read_data [2];

  // miss table
  logic [ENTRY_W:0]          free_count;
  logic                      table_miss;
  logic                      table_write_valid;
  logic [INDEX_W-1:0]        table_write_entry;
  logic [ADDR_W-4:0]         table_write_line;
  logic                      table_write_sector;
  logic [EPOCH_W-1:0]        table_write_epoch;
  logic                      table_write_done;

  // Count the newly set bits of one granule
  function automatic logic [1:0] count_bits(input logic [FILTER_BITS-1:0] bits);
    count_bits = '0;
    for (int i = 0; i < FILTER_BITS; i++) begin
      count_bits = count_bits + {1'b0, bits[i]};
    end
  endfunction

  // Encode a one-hot way, way 0 being all zeros
  function automatic logic [WAY_W-1:0] encode_way(input logic [WAYS-1:1] select);
    encode_way = {select[3] | select[2], select[3] | select[1]};
  endfunction

  //--------------------------------------------------------------------------
  // Post range and epoch
  //--------------------------------------------------------------------------

  // Advance the epoch and hold the range of the post
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_epoch <= '0;
      range_active <= 1'b0;
      poison_valid <= 1'b0;
    end else begin
      poison_valid <= post_start;
      if (post_start) begin
        bank_epoch <= bank_epoch + 1'b1;
      end else if (sweep_done) begin
        bank_epoch <= '0;
      end
      if (post_start) begin
        range_active <= 1'b1;
      end else if (walk_end) begin
        range_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (post_start) begin
      range_first <= post_first;
      range_count <= post_count;
    end
  end

  // Count bits that the walk sets
  always_ff @(posedge clk) begin
    if (rst) begin
      new_bits <= '0;
    end else if (sweep_done) begin
      new_bits <= '0;
    end else if (compare_valid && (compare_kind == SLOT_WALK_READ)) begin
      new_bits <= new_bits + {{(THRESHOLD_W - 2){1'b0}}, walk_new_count};
    end
  end

  //--------------------------------------------------------------------------
  // Slot scheduling, cycle 1
  //--------------------------------------------------------------------------

  // Give an idle slot to an allocation write or the walk
  // A slot reserved for the walk goes to the walk first, so the walk keeps its share under any load.
  assign lookup_take = lookup_open & lkp_valid;
  assign maintenance_slot = ~init_busy & (sweep_state == SWEEP_IDLE) & ~lookup_take;
  assign walk_wants = ((walk_phase == WALK_READ_WAIT) & walk_valid) | (walk_phase == WALK_WRITE_WAIT);
  assign write_take = maintenance_slot & table_write_valid & ~(walk_reserved & walk_wants);
  assign walk_take = maintenance_slot & walk_wants & ~write_take;

  // Step the walk through read, write and handshake
  always_comb begin
    walk_phase_next = walk_phase;
    case (walk_phase)
      WALK_READ_WAIT: begin
        if (walk_take) begin
          walk_phase_next = WALK_READING;
        end
      end
      WALK_READING: begin
        if (compare_valid && (compare_kind == SLOT_WALK_READ)) begin
          walk_phase_next = WALK_WRITE_WAIT;
        end
      end
      WALK_WRITE_WAIT: begin
        if (walk_take) begin
          walk_phase_next = WALK_DONE;
        end
      end
      default: begin
        walk_phase_next = WALK_READ_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_phase <= WALK_READ_WAIT;
    end else begin
      walk_phase <= walk_phase_next;
    end
  end

  assign walk_ready = (walk_phase == WALK_DONE);

  // Reserve the next slot for the walk at most once in four slots
  // The granule after a handshake is not known yet, so no slot is reserved for it in that cycle.
  assign slots_open_next = ~init_busy & (sweep_state == SWEEP_IDLE) & ~sweep_start;
  assign walk_wants_next = (walk_phase_next == WALK_WRITE_WAIT)
                         | ((walk_phase_next == WALK_READ_WAIT) & (walk_phase != WALK_DONE) & walk_valid);
  assign walk_reserve_next = slots_open_next & walk_wants_next & (walk_gap == 2'd3);

  // Reserve the next slot for a waiting allocation write
  assign write_reserve_next = slots_open_next & table_write_valid & ~write_take & ~walk_reserve_next;

  // Keep an entry for every lookup that can still miss
  assign lookups_ahead = {2'b0, lookup_take}
                       + {2'b0, front_valid & (front_kind == SLOT_LOOKUP)}
                       + {2'b0, channel_valid & (channel_kind == SLOT_LOOKUP)}
                       + {2'b0, compare_valid & (compare_kind == SLOT_LOOKUP)}
                       + {2'b0, result_lookup & ~result_hit};
  assign reservation_met = (free_count > {{(ENTRY_W - 2){1'b0}}, lookups_ahead});

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_open <= 1'b0;
      walk_reserved <= 1'b0;
      walk_gap <= 2'd3;
    end else begin
      lookup_open <= slots_open_next & ~walk_reserve_next & ~write_reserve_next & reservation_met;
      walk_reserved <= walk_reserve_next;
      if (walk_reserve_next) begin
        walk_gap <= '0;
      end else if (walk_gap != 2'd3) begin
        walk_gap <= walk_gap + 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Bank front, cycle 2
  //--------------------------------------------------------------------------

  // Pack the entry and fill epoch of an allocation write into the ID field
  always_comb begin
    fill_id = '0;
    fill_id[INDEX_W-1:0] = table_write_entry;
    fill_id[FILL_EPOCH_LSB +: EPOCH_W] = table_write_epoch;
  end

  // Load the bank request register
  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      front_kind <= SLOT_LOOKUP;
    end else begin
      front_valid <= lookup_take | write_take | walk_take;
      if (lookup_take) begin
        front_kind <= SLOT_LOOKUP;
      end else if (write_take) begin
        front_kind <= SLOT_FILL;
      end else if (walk_phase == WALK_READ_WAIT) begin
        front_kind <= SLOT_WALK_READ;
      end else begin
        front_kind <= SLOT_WALK_WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    front_port <= lkp_port;
    front_replay <= lkp_replay;
    front_id <= lookup_take ? lkp_id : fill_id;
    front_line <= lookup_take ? lkp_addr[ADDR_W-1:SET_LSB] : table_write_line;
    front_sector <= lookup_take ? lkp_addr[0] : table_write_sector;
  end

  // The request crossbar sends a bank only its own addresses.
  always_ff @(posedge clk) begin
    if (!rst && lookup_take) begin
      assert (lkp_addr[2:1] == 2'(BANK));
    end
  end

  // Check the active post range
  assign front_granule = front_line[ADDR_W-4:ADDR_W-3-GRANULE_W];
  assign front_offset = front_granule - range_first;
  assign front_in_range = range_active & (front_offset < {{(GRANULE_W - COUNT_W){1'b0}}, range_count});

  // Hash the request, or the swept way during a sweep
  assign hash_granule = scan_filter_read ? sweep_granule : front_granule;

  tex_l15_hash u_hash (
    .granule(hash_granule),
    .seed0  (seed0),
    .seed1  (seed1),
    .block  (hash_block),
    .mask   (hash_mask)
  );

  //--------------------------------------------------------------------------
  // Channel, cycle 3
  //--------------------------------------------------------------------------

  // Take the walk block and mask from the post engine, which holds them until the handshake
  assign front_walk = (front_kind == SLOT_WALK_READ) | (front_kind == SLOT_WALK_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_valid <= 1'b0;
      channel_kind <= SLOT_LOOKUP;
    end else begin
      channel_valid <= front_valid;
      channel_kind <= front_kind;
    end
  end

  always_ff @(posedge clk) begin
    channel_port <= front_port;
    channel_replay <= front_replay;
    channel_id <= front_id;
    channel_tag <= front_line[ADDR_W-4:SET_W];
    channel_set <= front_line[SET_W-1:0];
    channel_sector <= front_sector;
    channel_in_range <= front_in_range;
    channel_block <= front_walk ? walk_block : hash_block;
    channel_mask <= front_walk ? walk_mask : hash_mask;
  end

  // Forward the tag write of the slot ahead when it is to the same set
  // A tag RAM word read at the edge that writes it is undefined, so the slot behind takes the
  // whole written word from the forward register instead.
  assign channel_tags = channel_valid & ((channel_kind == SLOT_LOOKUP) | (channel_kind == SLOT_FILL));
  assign channel_forward = compare_tags & (channel_set == compare_set);

  //--------------------------------------------------------------------------
  // Compare, cycle 4
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_kind <= SLOT_LOOKUP;
    end else begin
      compare_valid <= channel_valid;
      compare_kind <= channel_kind;
    end
  end

  always_ff @(posedge clk) begin
    compare_port <= channel_port;
    compare_replay <= channel_replay;
    compare_id <= channel_id;
    compare_tag <= channel_tag;
    compare_set <= channel_set;
    compare_sector <= channel_sector;
    compare_in_range <= channel_in_range;
    compare_mask <= channel_mask;
    compare_forward <= channel_forward;
  end

  assign compare_tags = compare_valid & ((compare_kind == SLOT_LOOKUP) | (compare_kind == SLOT_FILL));
  assign compare_fill = compare_kind == SLOT_FILL;

  // Select the stored or forwarded set
  assign tag_read_word = {tag_read_data[1], tag_read_data[0]};
  assign stored_word = compare_forward ? forward_word : tag_read_word;

  // Split the filter word
  assign filter_bits = filter_read_data[FILTER_BITS-1:0];
  assign filter_epoch = filter_read_data[FILTER_W-1:FILTER_BITS];
  assign filter_positive = ((filter_bits & compare_mask) == compare_mask);

  // Compare tags and test each way for staleness
  // Both the read and the forwarded tags are compared, and the forward select picks a match bit,
  // which keeps the select off the compare path.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_match[w] = (tag_read_word[w * WORD_W + TAG_LSB +: TAG_W] == compare_tag);
      forward_match[w] = (forward_word[w * WORD_W + TAG_LSB +: TAG_W] == compare_tag);
      way_valid[w] = stored_word[w * WORD_W + VALID_LSB +: 2];
      way_epoch[w] = stored_word[w * WORD_W +: EPOCH_W];
      tag_match[w] = compare_forward ? forward_match[w] : read_match[w];
      sector_hit[w] = tag_match[w] & way_valid[w][compare_sector];
      line_present[w] = tag_match[w] & (|way_valid[w]);
      way_empty[w] = ~(|way_valid[w]);
      line_stale[w] = (compare_in_range & (way_epoch[w] < bank_epoch))
                    | (filter_positive & (way_epoch[w] < filter_epoch));
    end
  end

  // Choose the way of an allocation write
  // A present line keeps its way, else the first empty way, else the round-robin victim.
  always_comb begin
    empty_first = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_empty[w]) begin
        empty_first = '0;
        empty_first[w] = 1'b1;
      end
    end
    if (|line_present) begin
      fill_select = line_present;
    end else if (|way_empty) begin
      fill_select = empty_first;
    end else begin
      fill_select = '0;
      fill_select[victim_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_way <= '0;
    end else if (compare_valid && compare_fill && !(|line_present) && !(|way_empty)) begin
      victim_way <= victim_way + 1'b1;
    end
  end

  // Drive the data RAM address from tag match and sector valid only
  // The filter and epoch tests decide only whether the registered result is a hit.
  assign data_way = compare_fill ? encode_way(fill_select[WAYS-1:1]) : encode_way(sector_hit[WAYS-1:1]);
  assign data_address = {data_way, compare_set};
  assign data_enable[0] = compare_tags & ~compare_sector;
  assign data_enable[1] = compare_tags & compare_sector;

  // Decide hit, or a stale hit that drops the line
  assign lookup_hit = |(sector_hit & ~line_stale);
  assign lookup_drop = sector_hit & line_stale;

  // Build the word of an allocation write
  // The other sector of a present line is kept only while it is not stale.
  assign other_sector_keep = |(line_present & ~line_stale
                             & {way_valid[3][~compare_sector], way_valid[2][~compare_sector],
                                way_valid[1][~compare_sector], way_valid[0][~compare_sector]});
  assign fill_word = {compare_tag,
                      compare_sector ? 1'b1 : other_sector_keep,
                      compare_sector ? other_sector_keep : 1'b1,
                      compare_id[FILL_EPOCH_LSB +: EPOCH_W]};

  // Mask the tag write to the written way or the dropped valid bits
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (compare_fill) begin
        compare_write_mask[w * WORD_W +: WORD_W] = {WORD_W{fill_select[w]}};
        compare_write_data[w * WORD_W +: WORD_W] = fill_word;
      end else begin
        compare_write_mask[w * WORD_W +: WORD_W] = '0;
        compare_write_mask[w * WORD_W + VALID_LSB +: 2] = {2{lookup_drop[w]}};
        compare_write_data[w * WORD_W +: WORD_W] = '0;
      end
    end
  end

  // Keep the whole written set for the slot behind
  always_ff @(posedge clk) begin
    forward_word <= (stored_word & ~compare_write_mask) | (compare_write_data & compare_write_mask);
  end

  // Set the walk bits and stamp the block with the post epoch
  assign walk_new_count = count_bits(compare_mask & ~filter_bits);

  always_ff @(posedge clk) begin
    if (compare_valid && (compare_kind == SLOT_WALK_READ)) begin
      walk_word <= {bank_epoch, filter_bits | compare_mask};
    end
  end

  //--------------------------------------------------------------------------
  // Result, cycle 5
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_kind <= SLOT_LOOKUP;
      result_hit <= 1'b0;
      result_stale <= 1'b0;
    end else begin
      result_valid <= compare_valid;
      result_kind <= compare_kind;
      result_hit <= lookup_hit;
      result_stale <= |lookup_drop;
    end
  end

  always_ff @(posedge clk) begin
    result_port <= compare_port;
    result_replay <= compare_replay;
    result_id <= compare_id;
    result_line <= {compare_tag, compare_set};
    result_sector <= compare_sector;
  end

  assign result_lookup = result_valid & (result_kind == SLOT_LOOKUP);

  // Return the miss credit and count the lookup
  // The counters count each request once, so a replay's second lookup is left out.
  assign miss_valid = result_lookup & ~result_hit;
  assign miss_port = result_port;
  assign ev_hit = result_lookup & result_hit & ~result_replay;
  assign ev_miss = result_lookup & ~result_hit & ~result_replay;
  assign ev_stale = result_lookup & result_stale & ~result_replay;

  // Hand misses to the table and finish allocation writes
  assign table_miss = result_lookup & ~result_hit;
  assign table_write_done = result_valid & (result_kind == SLOT_FILL);

  // Load the bank return register
  assign return_load = result_lookup & result_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= return_load;
    end
  end

  always_ff @(posedge clk) begin
    if (return_load) begin
      ret_port <= result_port;
      ret_id <= result_id;
    end
  end

  tex_l15_icg u_return_gate (
    .clk        (clk),
    .enable     (return_load),
    .test_enable(scan_en),
    .gated_clk  (return_clock)
  );

  always_ff @(posedge return_clock) begin
    ret_data <= result_sector ? data_read_data[1] : data_read_data[0];
  end

  //--------------------------------------------------------------------------
  // Sweep
  //--------------------------------------------------------------------------

  // Queue a sweep past the threshold, before the epoch wraps, or on command
  assign sweep_request = sweep_all
                       | (walk_end & ((new_bits > threshold) | (bank_epoch == {EPOCH_W{1'b1}})));
  assign sweep_start = sweep_pending & ~walk_active & (sweep_state == SWEEP_IDLE) & ~init_busy;
  assign pipeline_empty = ~front_valid & ~channel_valid & ~compare_valid & ~result_valid;
  assign sweep_done = (sweep_state == SWEEP_CLEAR) & (sweep_step[5:0] == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b0;
      sweep_state <= SWEEP_IDLE;
      sweep_step <= '0;
      ev_sweep <= 1'b0;
    end else begin
      if (sweep_request) begin
        sweep_pending <= 1'b1;
      end else if (sweep_start) begin
        sweep_pending <= 1'b0;
      end
      ev_sweep <= sweep_done;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SWEEP_DRAIN;
          end
        end
        SWEEP_DRAIN: begin
          sweep_step <= '0;
          if (pipeline_empty) begin
            sweep_state <= SWEEP_SCAN;
          end
        end
        SWEEP_SCAN: begin
          if (sweep_step == 9'd256) begin
            sweep_step <= '0;
            sweep_state <= SWEEP_CLEAR;
          end else begin
            sweep_step <= sweep_step + 1'b1;
          end
        end
        default: begin
          sweep_step <= sweep_step + 1'b1;
          if (sweep_done) begin
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  assign sweep_busy = sweep_pending | (sweep_state != SWEEP_IDLE);

  // Walk the ways in step order, four steps a set
  // Step 0 reads the tags of set 0. Step n reads the filter block of way (n-1) mod 4 of set (n-1)/4
  // while the tag read data still holds that set, and its last way reads the next set.
  assign scan_filter_read = (sweep_state == SWEEP_SCAN) & (sweep_step != 9'd0);
  assign scan_index = sweep_step[7:0] - 8'd1;
  assign scan_set = scan_index[7:2];
  assign scan_way = scan_index[1:0];
  assign scan_tag_read = (sweep_state == SWEEP_SCAN)
                       & ((sweep_step == 9'd0) | ((scan_way == 2'd3) & (scan_set != 6'd63)));
  assign scan_read_set = (sweep_step == 9'd0) ? '0 : scan_set + 1'b1;
  assign scan_word = tag_read_word[scan_way * WORD_W +: WORD_W];
  assign sweep_granule = {scan_word[TAG_LSB +: TAG_W], scan_set[SET_W-1:SET_W-2]};

  // Hold the swept way for its test in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= scan_filter_read;
    end
  end

  always_ff @(posedge clk) begin
    test_set <= scan_set;
    test_way <= scan_way;
    test_epoch <= scan_word[EPOCH_W-1:0];
    test_live <= |scan_word[VALID_LSB +: 2];
    test_mask <= hash_mask;
  end

  // Drop a stale way, and set the epoch of every way to 0
  assign test_positive = ((filter_bits & test_mask) == test_mask);
  assign test_stale = test_live & test_positive & (test_epoch < filter_epoch);

  // Decode the way with constant part selects
  // A part select at a variable offset reads back as a shift with signed offsets, which the
  // simulator gets wrong in the netlist as Yosys writes it.
  always_comb begin
    test_write_mask = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (test_way == WAY_W'(w)) begin
        test_write_mask[w * WORD_W +: EPOCH_W] = '1;
        test_write_mask[w * WORD_W + VALID_LSB +: 2] = {2{test_stale}};
      end
    end
  end

  //--------------------------------------------------------------------------
  // Initialization
  //--------------------------------------------------------------------------

  // Clear every tag and filter word after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_index <= '0;
    end else if (init_busy) begin
      init_index <= init_index + 1'b1;
      if (init_index == 6'd63) begin
        init_busy <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Memories
  //--------------------------------------------------------------------------

  // Tag RAM ports
  assign tag_read_enable = channel_tags | scan_tag_read;
  assign tag_read_address = (sweep_state == SWEEP_SCAN) ? scan_read_set : channel_set;

  // Open the tag write clocks on a superset of the writes
  // The write stays at the end of the compare cycle, so the gate cannot wait for
  // the tag match. It opens for a fill, and for a lookup that a post can drop,
  // which is one in the active range or with a positive filter test.
  assign tag_write_open = compare_valid
                        & (compare_fill | ((compare_kind == SLOT_LOOKUP) & (compare_in_range | filter_positive)));
  assign tag_write_enable[0] = init_busy | tag_write_open | (test_valid & ~test_way[1]);
  assign tag_write_enable[1] = init_busy | tag_write_open | (test_valid & test_way[1]);

  // Check that every masked write finds its write clock open
  for (genvar r = 0; r < 2; r++) begin : g_write_check
    always_ff @(posedge clk) begin
      if (!rst && (init_busy || compare_tags || (test_valid && test_way[1] == r))
          && |tag_write_mask[r * 64 +: 64]) begin
        assert (tag_write_enable[r])
          else $error("tag RAM %0d write with a mask and its write clock stopped", r);
      end
    end
  end

  always_comb begin
    if (init_busy) begin
      tag_write_address = init_index;
      tag_write_mask = '1;
      tag_write_data = '0;
    end else if (test_valid) begin
      tag_write_address = test_set;
      tag_write_mask = test_write_mask;
      tag_write_data = '0;
    end else begin
      tag_write_address = compare_set;
      tag_write_mask = compare_write_mask;
      tag_write_data = compare_write_data;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_tag
    tex_l15_ram_tag u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (tag_read_enable),
      .read_address (tag_read_address),
      .read_data    (tag_read_data[r]),
      .write_enable (tag_write_enable[r]),
      .write_address(tag_write_address),
      .write_data   (tag_write_data[r * 64 +: 64]),
      .write_mask   (tag_write_mask[r * 64 +: 64])
    );
  end

  // Filter RAM port
  assign filter_enable = init_busy | channel_valid | scan_filter_read | (sweep_state == SWEEP_CLEAR);
  assign filter_write_enable = init_busy | (sweep_state == SWEEP_CLEAR)
                             | (channel_valid & (channel_kind == SLOT_WALK_WRITE));

  always_comb begin
    if (init_busy) begin
      filter_address = init_index;
      filter_write_data = '0;
    end else if (sweep_state == SWEEP_CLEAR) begin
      filter_address = sweep_step[5:0];
      filter_write_data = '0;
    end else if (scan_filter_read) begin
      filter_address = hash_block;
      filter_write_data = '0;
    end else begin
      filter_address = channel_block;
      filter_write_data = walk_word;
    end
  end

  tex_l15_ram_filter u_filter (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (filter_enable),
    .write_enable(filter_write_enable),
    .address     (filter_address),
    .write_data  (filter_write_data),
    .read_data   (filter_read_data)
  );

  // Data RAMs, one a sector
  for (genvar s = 0; s < 2; s++) begin : g_data
    tex_l15_ram_data u_ram (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (data_enable[s]),
      .write_enable(compare_fill),
      .address     (data_address),
      .write_data  (data_write_data),
      .read_data   (data_read_data[s])
    );
  end

  //--------------------------------------------------------------------------
  // Miss table
  //--------------------------------------------------------------------------

  tex_l15_miss_table #(
    .BANK(BANK)
  ) u_miss_table (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .miss_valid        (table_miss),
    .miss_line         (result_line),
    .miss_sector       (result_sector),
    .miss_port         (result_port),
    .miss_id           (result_id),
    .bank_epoch        (bank_epoch),
    .free_count        (free_count),
    .l2r_valid         (l2r_valid),
    .l2r_addr          (l2r_addr),
    .l2r_entry         (l2r_entry),
    .l2r_ready         (l2r_ready),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data),
    .dlv_valid         (dlv_valid),
    .dlv_replay        (dlv_replay),
    .dlv_port          (dlv_port),
    .dlv_id            (dlv_id),
    .dlv_data          (dlv_data),
    .dlv_ready         (dlv_ready),
    .dlv_wanted        (dlv_wanted),
    .port_blocked      (port_blocked),
    .write_valid       (table_write_valid),
    .write_entry       (table_write_entry),
    .write_line        (table_write_line),
    .write_sector      (table_write_sector),
    .write_epoch       (table_write_epoch),
    .write_take        (write_take),
    .write_done        (table_write_done),
    .write_done_entry  (result_id[INDEX_W-1:0]),
    .write_data_entry  (compare_id[INDEX_W-1:0]),
    .write_data        (data_write_data),
    .poison_valid      (poison_valid),
    .range_first       (range_first),
    .range_count       (range_count),
    .epoch_clear       (sweep_done),
    .ev_poisoned_fill  (ev_poisoned_fill),
    .ev_unexpected_fill(ev_unexpected_fill)
  );

endmodule
