// Texture L1.5 cache reference model

package tex_l15_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tex_l15_pkg::MISS_ENTRIES;

  // block sizes
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int INIT_CYCLES = 64;

  // register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_SEED0 = 12'h00C;
  localparam logic [11:0] REG_SEED1 = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h020;
  localparam logic [11:0] REG_MISSES = 12'h024;
  localparam logic [11:0] REG_STALE_DROPS = 12'h028;
  localparam logic [11:0] REG_SWEEPS = 12'h02C;
  localparam logic [11:0] REG_POSTS = 12'h030;
  localparam logic [11:0] REG_POISONED_FILLS = 12'h034;
  localparam logic [11:0] REG_UNEXPECTED_FILLS = 12'h038;

  // register values after a core reset
  localparam logic [10:0] THRESHOLD_RESET = 11'd672;
  localparam logic [31:0] SEED0_RESET = 32'h9E37_79B9;
  localparam logic [31:0] SEED1_RESET = 32'h7F4A_7C15;

  // errors of the run
  int unsigned error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // address fields
  function automatic int bank_of(logic [31:0] address);
    return int'(address[2:1]);
  endfunction

  function automatic logic [5:0] set_of(logic [31:0] address);
    return address[8:3];
  endfunction

  function automatic logic [24:0] granule_of(logic [31:0] address);
    return address[31:7];
  endfunction

  function automatic logic [31:0] sector_address(logic [22:0] tag, logic [5:0] set, int bank, int sector);
    logic [1:0] bank_bits;
    logic sector_bit;
    bank_bits = bank[1:0];
    sector_bit = sector[0];
    return {tag, set, bank_bits, sector_bit};
  endfunction

  // filter hash
  function automatic logic [5:0] filter_block(logic [24:0] granule, logic [31:0] seed0);
    logic [24:0] x;
    x = granule ^ seed0[24:0];
    return x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ {5'b0, x[24]};
  endfunction

  function automatic logic [20:0] filter_mask(logic [24:0] granule, logic [31:0] seed1);
    logic [24:0] y;
    logic [5:0] group0;
    logic [5:0] group1;
    logic [5:0] group2;
    logic [20:0] mask;
    y = granule ^ seed1[24:0];
    group0 = y[5:0] ^ y[11:6];
    group1 = y[11:6] ^ y[17:12] ^ {y[24], 5'b0};
    group2 = y[17:12] ^ y[23:18] ^ y[5:0];
    mask = '0;
    mask[int'(group0) % 7] = 1'b1;
    mask[7 + int'(group1) % 7] = 1'b1;
    mask[14 + int'(group2) % 7] = 1'b1;
    return mask;
  endfunction

  // Fixed generator so that every simulator draws the same traffic
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // L2 contents of one sector at one version
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result >> 16);
    result = result * 32'h7FEB_352D;
    result = result ^ (result >> 15);
    result = result * 32'h846C_A68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  function automatic logic [255:0] sector_data(logic [31:0] address, int unsigned version);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = mix(address ^ mix(version * 8 + word + 32'h5BD1_E995));
    end
    return data;
  endfunction

  // Memory versions. Post k (from 1) gives every sector that it covers version k.
  class memory_model;
    logic [24:0] post_first[$];
    logic [15:0] post_count[$];

    function int unsigned posts();
      return post_first.size();
    endfunction

    function bit covers(int unsigned index, logic [24:0] granule);
      logic [24:0] offset;
      offset = granule - post_first[index];
      return offset < {9'b0, post_count[index]};
    endfunction

    function int unsigned add_post(logic [24:0] first, logic [15:0] count);
      post_first.push_back(first);
      post_count.push_back(count);
      return post_first.size();
    endfunction

    // current version of a granule
    function int unsigned version(logic [24:0] granule);
      for (int k = post_first.size(); k >= 1; k--) begin
        if (covers(k - 1, granule)) return k;
      end
      return 0;
    endfunction

    function logic [255:0] current_data(logic [31:0] address);
      return sector_data(address, version(granule_of(address)));
    endfunction

    // Accept any version from the one at the request's handshake up to now.
    function bit data_ok(logic [31:0] address, logic [255:0] data, int unsigned posts_at_request);
      logic [24:0] granule;
      granule = granule_of(address);
      for (int k = post_first.size(); k >= 1; k--) begin
        if (covers(k - 1, granule)) begin
          if (data === sector_data(address, k)) return 1'b1;
          if (k <= posts_at_request) return 1'b0;
        end
      end
      return data === sector_data(address, 0);
    endfunction
  endclass

  // one open L1 request
  class request_record;
    int port;
    logic [15:0] id;
    logic [31:0] address;
    int unsigned posts;
    longint unsigned cycle;
    bit droppable;
    bit resident;
    bit measured;
  endclass

  // Response checker of the four L1 ports
  class scoreboard;
    memory_model memory;
    request_record pending[int];
    longint unsigned accepted;
    longint unsigned answered;
    longint unsigned dropped;

    function new(memory_model memory_handle);
      memory = memory_handle;
      accepted = 0;
      answered = 0;
      dropped = 0;
    endfunction

    function int key(int port, logic [15:0] id);
      return port * 65536 + int'(id);
    endfunction

    function bit is_open(int port, logic [15:0] id);
      return pending.exists(key(port, id));
    endfunction

    function int open_requests();
      return pending.num();
    endfunction

    function bit has_open(logic [31:0] address);
      foreach (pending[k]) begin
        if (pending[k].address == address) return 1'b1;
      end
      return 1'b0;
    endfunction

    function request_record request(int port, logic [15:0] id, logic [31:0] address, longint unsigned cycle, bit in_reset);
      request_record record;
      if (pending.exists(key(port, id))) begin
        fail($sformatf("bench reused open id %h on port %0d", id, port));
        return null;
      end
      record = new();
      record.port = port;
      record.id = id;
      record.address = address;
      record.posts = memory.posts();
      record.cycle = cycle;
      record.droppable = in_reset;
      record.resident = 1'b0;
      record.measured = 1'b0;
      pending[key(port, id)] = record;
      accepted++;
      return record;
    endfunction

    // Check one response and return its request, or null.
    function request_record response(int port, logic [15:0] id, logic [255:0] data);
      request_record record;
      if (!pending.exists(key(port, id))) begin
        fail($sformatf("port %0d returned id %h, which is not open", port, id));
        return null;
      end
      record = pending[key(port, id)];
      pending.delete(key(port, id));
      answered++;
      if (!memory.data_ok(record.address, data, record.posts)) begin
        fail($sformatf("port %0d id %h sector %h: data %h is not the L2 data of any version from %0d (current %0d)",
                       port, id, record.address, data[31:0], record.posts,
                       memory.version(granule_of(record.address))));
      end
      return record;
    endfunction

    // A core reset may drop every open request.
    function void core_reset_asserted();
      foreach (pending[k]) pending[k].droppable = 1'b1;
    endfunction

    function void core_reset_released();
      int keys[$];
      foreach (pending[k]) begin
        if (pending[k].droppable) keys.push_back(k);
      end
      foreach (keys[i]) pending.delete(keys[i]);
      dropped += keys.size();
    endfunction

    function longint unsigned oldest(longint unsigned now);
      longint unsigned age;
      age = 0;
      foreach (pending[k]) begin
        if (now - pending[k].cycle > age) age = now - pending[k].cycle;
      end
      return age;
    endfunction
  endclass

  // one L2 read
  class l2_read;
    logic [15:0] id;
    logic [31:0] address;
    logic [255:0] data;
    longint unsigned due;
  endclass

  // L2 with random latency and reordering
  class l2_model;
    memory_model memory;
    random_source random;
    l2_read outstanding[$];
    bit held[logic [31:0]];
    bit hold_all;
    int unsigned latency_min;
    int unsigned latency_max;
    int unsigned reads;
    int unsigned reads_of[logic [31:0]];

    function new(memory_model memory_handle, random_source random_handle);
      memory = memory_handle;
      random = random_handle;
      latency_min = 12;
      latency_max = 60;
      reads = 0;
      hold_all = 1'b0;
    endfunction

    // Check the interface rules and take the read.
    function void request(logic [15:0] id, logic [31:0] address, longint unsigned cycle);
      l2_read read;
      if (id[15:6] != 0) fail($sformatf("L2 read id %h has bits above 5 set", id));
      if (int'(id[5:4]) != bank_of(address)) fail($sformatf("L2 read id %h names bank %0d for sector %h", id, id[5:4], address));
      if (int'(id[3:0]) >= MISS_ENTRIES) fail($sformatf("L2 read id %h names entry %0d past the table", id, id[3:0]));
      foreach (outstanding[i]) begin
        if (outstanding[i].id == id) fail($sformatf("L2 read id %h issued while its earlier read is outstanding", id));
      end
      read = new();
      read.id = id;
      read.address = address;
      read.data = memory.current_data(address);
      read.due = cycle + random.range(latency_min, latency_max);
      outstanding.push_back(read);
      reads++;
      if (reads_of.exists(address)) reads_of[address]++;
      else reads_of[address] = 1;
    endfunction

    function int unsigned reads_to(logic [31:0] address);
      if (reads_of.exists(address)) return reads_of[address];
      return 0;
    endfunction

    // Pick any read that is due, in any order.
    function l2_read pick(longint unsigned cycle);
      int ready[$];
      int choice;
      l2_read read;
      if (hold_all) return null;
      foreach (outstanding[i]) begin
        if (outstanding[i].due <= cycle && !held.exists(outstanding[i].address)) ready.push_back(i);
      end
      if (ready.size() == 0) return null;
      choice = ready[random.below(ready.size())];
      read = outstanding[choice];
      outstanding.delete(choice);
      return read;
    endfunction

    // Reads are dropped by a core reset.
    function void drop_all();
      outstanding.delete();
    endfunction
  endclass

  // Request stream of one L1 port
  class request_source;
    logic [31:0] queue[$];
    logic [31:0] pool[$];
    logic [31:0] fresh[$];
    bit streaming;
    int unsigned valid_percent;
    int unsigned ready_percent;
    int unsigned fresh_per_mille;
    logic [15:0] next_id;

    function new(int port);
      streaming = 1'b0;
      valid_percent = 100;
      ready_percent = 100;
      fresh_per_mille = 0;
      next_id = 16'(port * 4096);
    endfunction

    // Take the queue first, then the pool with an occasional fresh sector.
    function bit next(random_source random, output logic [31:0] address);
      address = '0;
      if (queue.size() > 0) begin
        address = queue.pop_front();
        return 1'b1;
      end
      if (!streaming || pool.size() == 0) return 1'b0;
      if (!random.chance(valid_percent)) return 1'b0;
      if (fresh.size() > 0 && random.below(1000) < fresh_per_mille) begin
        address = fresh.pop_front();
        return 1'b1;
      end
      address = pool[random.below(pool.size())];
      return 1'b1;
    endfunction

    function void stop();
      streaming = 1'b0;
    endfunction

    function void shuffle_fresh(random_source random);
      for (int i = fresh.size() - 1; i > 0; i--) begin
        int j;
        logic [31:0] swap;
        j = random.below(i + 1);
        swap = fresh[i];
        fresh[i] = fresh[j];
        fresh[j] = swap;
      end
    endfunction
  endclass

  // One AHB-Lite transfer
  class ahb_op;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    bit select;
    bit idle;
    logic [31:0] rdata;
    bit error;
    bit done;
    bit aborted;
    int unsigned waits;

    function new(bit write_access, logic [11:0] word_address, logic [31:0] write_data, logic [2:0] access_size);
      write = write_access;
      address = word_address;
      wdata = write_data;
      size = access_size;
      select = 1'b1;
      idle = 1'b0;
      rdata = '0;
      error = 1'b0;
      done = 1'b0;
      aborted = 1'b0;
      waits = 0;
    endfunction
  endclass

  // Registers as the L1 side sees them
  class register_model;
    logic [10:0] threshold;
    logic [31:0] seed0;
    logic [31:0] seed1;
    logic [31:0] active_seed0;
    logic [31:0] active_seed1;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      threshold = THRESHOLD_RESET;
      seed0 = SEED0_RESET;
      seed1 = SEED1_RESET;
      active_seed0 = SEED0_RESET;
      active_seed1 = SEED1_RESET;
    endfunction

    // Seeds take effect when a sweep command ends.
    function void sweep_command_done();
      active_seed0 = seed0;
      active_seed1 = seed1;
    endfunction

    function bit is_storage(logic [11:0] address);
      return address == REG_THRESHOLD || address == REG_SEED0 || address == REG_SEED1;
    endfunction

    function logic [31:0] storage_value(logic [11:0] address);
      case (address)
        REG_THRESHOLD: return {21'b0, threshold};
        REG_SEED0: return seed0;
        REG_SEED1: return seed1;
        default: return 32'b0;
      endcase
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_THRESHOLD: threshold = data[10:0];
        REG_SEED0: seed0 = data;
        REG_SEED1: seed1 = data;
        default: ;
      endcase
    endfunction
  endclass

endpackage
