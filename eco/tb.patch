--- a/tb/tex_l15_ref_pkg.sv
+++ b/tb/tex_l15_ref_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_THRESHOLD = 12'h008;
   localparam logic [11:0] REG_SEED0 = 12'h00C;
   localparam logic [11:0] REG_SEED1 = 12'h010;
+  localparam logic [11:0] REG_MODE = 12'h014;
   localparam logic [11:0] REG_HITS = 12'h020;
   localparam logic [11:0] REG_MISSES = 12'h024;
   localparam logic [11:0] REG_STALE_DROPS = 12'h028;
@@ -435,6 +436,8 @@
     bit done;
     bit aborted;
     int unsigned waits;
+    realtime address_at;
+    realtime done_at;
 
     function new(bit write_access, logic [11:0] word_address, logic [31:0] write_data, logic [2:0] access_size);
       write = write_access;
@@ -448,6 +451,8 @@
       done = 1'b0;
       aborted = 1'b0;
       waits = 0;
+      address_at = 0.0;
+      done_at = 0.0;
     endfunction
   endclass
 
@@ -458,6 +463,7 @@
     logic [31:0] seed1;
     logic [31:0] active_seed0;
     logic [31:0] active_seed1;
+    logic mode;
 
     function new();
       core_reset();
@@ -469,6 +475,7 @@
       seed1 = SEED1_RESET;
       active_seed0 = SEED0_RESET;
       active_seed1 = SEED1_RESET;
+      mode = 1'b0;
     endfunction
 
     // Seeds take effect when a sweep command ends.
@@ -478,7 +485,16 @@
     endfunction
 
     function bit is_storage(logic [11:0] address);
-      return address == REG_THRESHOLD || address == REG_SEED0 || address == REG_SEED1;
+      return address == REG_THRESHOLD || address == REG_SEED0 || address == REG_SEED1 || address == REG_MODE;
+    endfunction
+
+    // value that a write leaves in a storage register
+    function logic [31:0] stored_form(logic [11:0] address, logic [31:0] data);
+      case (address)
+        REG_THRESHOLD: return {21'b0, data[10:0]};
+        REG_MODE: return {31'b0, data[0]};
+        default: return data;
+      endcase
     endfunction
 
     function logic [31:0] storage_value(logic [11:0] address);
@@ -486,6 +502,7 @@
         REG_THRESHOLD: return {21'b0, threshold};
         REG_SEED0: return seed0;
         REG_SEED1: return seed1;
+        REG_MODE: return {31'b0, mode};
         default: return 32'b0;
       endcase
     endfunction
@@ -495,9 +512,219 @@
         REG_THRESHOLD: threshold = data[10:0];
         REG_SEED0: seed0 = data;
         REG_SEED1: seed1 = data;
+        REG_MODE: mode = data[0];
         default: ;
       endcase
     endfunction
   endclass
 
+  // Filter copies and epochs of the four banks, with the walk of each post
+  class filter_model;
+    register_model registers;
+    logic [6:0] epoch [BANKS];
+    int unsigned count [BANKS];
+    logic [20:0] bits [BANKS][64];
+    logic [6:0] block_epoch [BANKS][64];
+
+    function new(register_model register_handle);
+      registers = register_handle;
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      for (int b = 0; b < BANKS; b++) clear_bank(b);
+    endfunction
+
+    function void clear_bank(int bank);
+      epoch[bank] = '0;
+      count[bank] = 0;
+      for (int k = 0; k < 64; k++) begin
+        bits[bank][k] = '0;
+        block_epoch[bank][k] = '0;
+      end
+    endfunction
+
+    // Walk a post and return the banks that sweep when it ends.
+    function logic [BANKS-1:0] post(logic [24:0] first, logic [15:0] granules);
+      logic [BANKS-1:0] sweeping;
+      for (int b = 0; b < BANKS; b++) epoch[b] = epoch[b] + 7'd1;
+      for (int g = 0; g < int'(granules); g++) begin
+        logic [5:0] block;
+        logic [20:0] mask;
+        block = filter_block(first + 25'(g), registers.active_seed0);
+        mask = filter_mask(first + 25'(g), registers.active_seed1);
+        for (int b = 0; b < BANKS; b++) begin
+          count[b] += $countones(mask & ~bits[b][block]);
+          bits[b][block] = bits[b][block] | mask;
+          block_epoch[b][block] = epoch[b];
+        end
+      end
+      for (int b = 0; b < BANKS; b++) sweeping[b] = count[b] > int'(registers.threshold) || epoch[b] == 7'd127;
+      return sweeping;
+    endfunction
+
+    function bit bits_set(int bank, logic [24:0] granule);
+      logic [20:0] mask;
+      mask = filter_mask(granule, registers.active_seed1);
+      return (bits[bank][filter_block(granule, registers.active_seed0)] & mask) == mask;
+    endfunction
+
+    function logic [6:0] epoch_of_block(int bank, logic [24:0] granule);
+      return block_epoch[bank][filter_block(granule, registers.active_seed0)];
+    endfunction
+
+    // Filter rule of the stale test. A forced test takes the filter bits as set.
+    function bit stale(int bank, logic [24:0] granule, logic [6:0] fill_epoch, bit force_positive);
+      bit positive;
+      positive = force_positive || bits_set(bank, granule);
+      return positive && fill_epoch < epoch_of_block(bank, granule);
+    endfunction
+  endclass
+
+  typedef enum int {LOOKUP_HIT, LOOKUP_MISS, LOOKUP_STALE} lookup_result_t;
+
+  function automatic string result_name(lookup_result_t result);
+    case (result)
+      LOOKUP_HIT: return "hit";
+      LOOKUP_MISS: return "miss";
+      default: return "stale drop";
+    endcase
+  endfunction
+
+  // Cache lines that a directed test follows, with their sector valids and fill epochs.
+  // The test keeps these lines in sets of their own, so none is evicted.
+  class line_model;
+    filter_model filter;
+    logic [1:0] valid [logic [31:0]];
+    logic [6:0] fill_epoch [logic [31:0]];
+    logic [6:0] entry_epoch [logic [31:0]];
+
+    function new(filter_model filter_handle);
+      filter = filter_handle;
+    endfunction
+
+    function void core_reset();
+      valid.delete();
+      fill_epoch.delete();
+      entry_epoch.delete();
+    endfunction
+
+    // Stop following a line whose state a test cannot tell.
+    function void forget(logic [31:0] line);
+      valid.delete(line);
+      fill_epoch.delete(line);
+      entry_epoch.delete(line);
+      entry_epoch.delete({line[31:1], 1'b1});
+    endfunction
+
+    function logic [31:0] line_of(logic [31:0] sector);
+      return {sector[31:1], 1'b0};
+    endfunction
+
+    function bit present(logic [31:0] line);
+      return valid.exists(line) && valid[line] != 2'b00;
+    endfunction
+
+    function bit stale(logic [31:0] line, bit force_positive);
+      if (!present(line)) return 1'b0;
+      return filter.stale(bank_of(line), granule_of(line), fill_epoch[line], force_positive);
+    endfunction
+
+    // Outcome of a lookup, without changing the model.
+    function lookup_result_t predict(logic [31:0] sector, bit force_positive);
+      logic [31:0] line;
+      line = line_of(sector);
+      if (!present(line) || !valid[line][sector[0]]) return LOOKUP_MISS;
+      if (stale(line, force_positive)) return LOOKUP_STALE;
+      return LOOKUP_HIT;
+    endfunction
+
+    // Apply a lookup. A stale match drops both sectors, and a miss allocates an entry at the bank epoch.
+    function void lookup(logic [31:0] sector, lookup_result_t result);
+      logic [31:0] line;
+      line = line_of(sector);
+      if (result == LOOKUP_STALE) valid[line] = 2'b00;
+      if (result != LOOKUP_HIT && !entry_epoch.exists(sector)) entry_epoch[sector] = filter.epoch[bank_of(sector)];
+    endfunction
+
+    // Apply a fill. A present line that tests stale in the fill's slot loses its other sector first.
+    function void fill(logic [31:0] sector, bit force_positive);
+      logic [31:0] line;
+      line = line_of(sector);
+      if (!entry_epoch.exists(sector)) return;
+      if (stale(line, force_positive) || !valid.exists(line)) valid[line] = 2'b00;
+      valid[line][sector[0]] = 1'b1;
+      fill_epoch[line] = entry_epoch[sector];
+      entry_epoch.delete(sector);
+    endfunction
+
+    // Sweep one bank: drop each stale line, set the others' epochs and the entries' epochs to 0.
+    function int sweep(int bank, bit force_positive);
+      int dropped;
+      dropped = 0;
+      foreach (valid[line]) begin
+        if (bank_of(line) == bank && present(line)) begin
+          if (stale(line, force_positive)) begin
+            valid[line] = 2'b00;
+            dropped++;
+          end else begin
+            fill_epoch[line] = '0;
+          end
+        end
+      end
+      foreach (entry_epoch[sector]) begin
+        if (bank_of(sector) == bank) entry_epoch[sector] = '0;
+      end
+      filter.clear_bank(bank);
+      return dropped;
+    endfunction
+  endclass
+
+  // Window of a MODE write. A test in it may take either value.
+  class mode_window;
+    logic old_value;
+    logic new_value;
+    realtime opened;
+    realtime closed;
+
+    function new();
+      set(1'b0);
+    endfunction
+
+    function void set(logic value);
+      old_value = value;
+      new_value = value;
+      opened = 0.0;
+      closed = 0.0;
+    endfunction
+
+    // Open at the write's address phase and close at the hclk edge that ends its OKAY response.
+    function void write(logic value, realtime address_phase, realtime okay_edge);
+      old_value = new_value;
+      new_value = value;
+      opened = address_phase;
+      closed = okay_edge;
+    endfunction
+
+    // Values that a lookup may test with, from its request handshake edge: bit v set allows value v.
+    // A lookup handshaken at or after the first clk_core edge after the OKAY takes the new value.
+    // One that tests before the address phase takes the old value: with its grant in the next
+    // cycle it tests 4 cycles after its handshake, and a cycle is allowed for the test's own edge.
+    function logic [1:0] lookup_values(realtime handshake, realtime period);
+      logic [1:0] values;
+      if (handshake > closed + 0.002) begin
+        values = '0;
+        values[new_value] = 1'b1;
+      end else if (handshake + 5.0 * period < opened) begin
+        values = '0;
+        values[old_value] = 1'b1;
+      end else begin
+        values = '0;
+        values[old_value] = 1'b1;
+        values[new_value] = 1'b1;
+      end
+      return values;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/tex_l15_tb.sv
+++ b/tb/tex_l15_tb.sv
@@ -182,12 +182,16 @@
 
   // run state
   string test_name = "workload";
+  string test_list [$];
   int unsigned seed = 1;
   random_source random = new(64'd1);
   memory_model memory = new();
   scoreboard board = new(memory);
   l2_model l2 = new(memory, random);
   register_model registers = new();
+  filter_model filter;
+  line_model lines;
+  mode_window window;
   request_source source [PORTS];
   longint unsigned cycle = 0;
 
@@ -263,6 +267,20 @@
   realtime address_time = 0.0;
   int l2_read_banks [$];
 
+  // lookups and L2 reads of each line while the MODE run follows them
+  bit mode_tracking = 1'b0;
+  realtime line_lookups [logic [31:0]][$];
+  realtime line_reads [logic [31:0]][$];
+
+  // requests aimed at the edges around a MODE write's OKAY
+  realtime hclk_edge_time = 0.0;
+  ahb_op probe_write = null;
+  bit probe_data_phase = 1'b0;
+  realtime probe_okay = 0.0;
+  int probe_port [$];
+  logic [31:0] probe_address [$];
+  int probe_offset [$];
+
   // Clock generation. The core clock keeps its exact average period at 1 ps resolution.
   initial begin
     realtime next_edge;
@@ -301,6 +319,9 @@
         board.core_reset_asserted();
         l2.drop_all();
         registers.core_reset();
+        filter.core_reset();
+        lines.core_reset();
+        window.set(1'b0);
         core_resets++;
       end
       core_low_edges++;
@@ -360,6 +381,15 @@
     if (core_high_edges <= INIT_CYCLES) fail($sformatf("ports opened %0d cycles after reset, before initialization could end", core_high_edges));
   endtask
 
+  // Walk a post in the model, with the sweeps that it starts.
+  task automatic follow_walk(logic [24:0] first, logic [15:0] count);
+    logic [BANKS-1:0] sweeping;
+    sweeping = filter.post(first, count);
+    for (int b = 0; b < BANKS; b++) begin
+      if (sweeping[b]) void'(lines.sweep(b, registers.mode));
+    end
+  endtask
+
   task automatic watch_posts();
     if (post_waiting && inv_ready === 1'b1) begin
       last_post_busy = cycle - post_handshake_cycle;
@@ -369,6 +399,7 @@
     if (inv_valid === 1'b1 && inv_ready === 1'b1) begin
       if (core_port_closed()) fail("post accepted while the core is in reset or initialization");
       void'(memory.add_post(inv_granule, inv_count));
+      follow_walk(inv_granule, inv_count);
       posts_accepted++;
       post_handshake_cycle = cycle;
       post_waiting = 1'b1;
@@ -389,6 +420,7 @@
         if (!board.has_open(l2_req_addr)) fail($sformatf("L2 read of sector %h that no open request needs", l2_req_addr));
         l2.request(l2_req_id, l2_req_addr, cycle);
         l2_read_banks.push_back(int'(l2_req_id[5:4]));
+        if (mode_tracking) line_reads[lines.line_of(l2_req_addr)].push_back($realtime);
       end
     end
     l2_held = l2_req_valid === 1'b1 && l2_req_ready !== 1'b1 && rst_core_n === 1'b1;
@@ -437,6 +469,7 @@
         if (core_port_closed()) fail($sformatf("port %0d accepted a request while the core is in reset or initialization", p));
         record = board.request(p, req_id[p], req_addr[p], cycle, rst_core_n !== 1'b1);
         handshakes[p]++;
+        if (mode_tracking) line_lookups[lines.line_of(req_addr[p])].push_back($realtime);
         bank = bank_of(req_addr[p]);
         conflict = 1'b0;
         for (int q = 0; q < PORTS; q++) begin
@@ -495,8 +528,29 @@
     end
   endtask
 
+  // Offer each aimed request so that its handshake falls its offset of edges after the first
+  // clk_core edge after the OKAY. The OKAY edge is known once ahb_hreadyout rises in the last
+  // data-phase cycle, which is at least 2 ns ahead.
+  task automatic aim_probes();
+    realtime next_edge;
+    if (probe_port.size() == 0) return;
+    if (probe_okay == 0.0 && probe_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) probe_okay = hclk_edge_time + ahb_period + 0.000707107;
+    if (probe_okay == 0.0 && probe_write != null && probe_write.done) probe_okay = probe_write.done_at;
+    if (probe_okay == 0.0) return;
+    next_edge = $realtime + core_period;
+    for (int i = probe_port.size() - 1; i >= 0; i--) begin
+      if (probe_okay + real'(probe_offset[i]) * core_period < next_edge) begin
+        source[probe_port[i]].queue.push_front(probe_address[i]);
+        probe_port.delete(i);
+        probe_address.delete(i);
+        probe_offset.delete(i);
+      end
+    end
+  endtask
+
   task automatic drive_requests();
     logic [31:0] address;
+    aim_probes();
     for (int p = 0; p < PORTS; p++) begin
       if (req_valid[p] !== 1'b1 || req_ready[p] === 1'b1) begin
         if (source[p].next(random, address)) begin
@@ -622,6 +676,7 @@
     if (ahb_queue.size() > 0 && !random.chance(ahb_gap_percent)) address_op = ahb_queue.pop_front();
     if (address_op != null) begin
       address_time = $realtime;
+      address_op.address_at = $realtime;
       ahb_hsel <= address_op.select;
       ahb_haddr <= address_op.address;
       ahb_htrans <= address_op.idle ? HTRANS_IDLE : HTRANS_NONSEQ;
@@ -666,6 +721,7 @@
         data_op.rdata = ahb_hrdata;
         data_op.error = data_to_dut && ahb_hresp === 1'b1;
         data_op.done = 1'b1;
+        data_op.done_at = $realtime;
         if (data_to_dut && (ahb_hresp === 1'bx || (!data_op.write && !data_op.error && $isunknown(ahb_hrdata)))) fail("AHB response or read data unknown");
         if (data_op.idle && (data_op.error || data_op.waits != 0)) fail("IDLE transfer did not get a zero-wait OKAY");
       end
@@ -694,6 +750,7 @@
   endtask
 
   always @(posedge hclk) begin
+    hclk_edge_time = $realtime;
     if (hresetn !== 1'b1) begin
       ahb_low_edges++;
       ahb_abort();
@@ -712,6 +769,7 @@
       hresetn <= 1'b1;
       ahb_drive_address();
     end
+    probe_data_phase = probe_write != null && data_op == probe_write;
   end
 
   // test steps
@@ -734,7 +792,7 @@
       if (registers.is_storage(address)) begin
         logic [31:0] value;
         logic [31:0] written;
-        written = address == REG_THRESHOLD ? {21'b0, data[10:0]} : data;
+        written = registers.stored_form(address, data);
         reg_read(address, value);
         if (value !== registers.storage_value(address) && value !== written) fail($sformatf("register %h reads %h after an aborted write", address, value));
         registers.write(address, value);
@@ -1019,6 +1077,7 @@
     longint unsigned posts_base;
     longint unsigned unexpected_base;
     real rate;
+    int unsigned mode_value;
 
     // build a working set of 32 lines in each bank and fresh lines for misses
     $display("workload: warming up 32 lines in each bank");
@@ -1034,6 +1093,13 @@
     posts_base = posts_accepted;
     unexpected_base = unexpected_sent;
 
+    // Set MODE only when asked, so that power can be taken with the bit set too.
+    if ($value$plusargs("mode=%d", mode_value)) begin
+      $display("workload: MODE written with %0d", mode_value);
+      reg_write(REG_MODE, mode_value);
+      reg_expect(REG_MODE, {31'b0, registers.mode});
+    end
+
     // stream hits with a miss in about a thousand requests
     $display("workload: four ports streaming with rsp_ready high");
     for (int p = 0; p < PORTS; p++) source[p].fresh_per_mille = 1;
@@ -2154,6 +2220,7 @@
     $display("ahb: values after reset");
     reg_expect(REG_CONTROL, 32'h0);
     reg_expect(REG_STATUS, 32'h0);
+    reg_expect(REG_MODE, 32'h0);
     check_storage_registers();
     for (logic [11:0] address = REG_HITS; address <= REG_UNEXPECTED_FILLS; address += 4) reg_expect(address, 32'h0);
 
@@ -2167,8 +2234,16 @@
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_expect(REG_STATUS, 32'h0);
 
+    // Word 0x014 is MODE in this revision, so it keeps bit 0 of a write and is then cleared.
+    $display("ahb: MODE keeps bit 0 alone");
+    value = random.next();
+    reg_write(REG_MODE, value);
+    reg_expect(REG_MODE, {31'b0, value[0]});
+    reg_write(REG_MODE, 32'h0);
+    reg_expect(REG_MODE, 32'h0);
+
     $display("ahb: unmapped words");
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h400, 12'h7FC, 12'hFFC};
+    unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h400, 12'h7FC, 12'hFFC};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], random.next());
       reg_expect(unmapped[i], 32'h0);
@@ -2434,6 +2509,599 @@
     murphi_sweep_in_walk();
   endtask
 
+  // force filter positive
+
+  function automatic logic [31:0] mode_sector(logic [24:0] granule, int set_low, int bank, int sector);
+    return {granule, 4'(set_low), 2'(bank), 1'(sector)};
+  endfunction
+
+  // Find a granule from start on that maps to the target's block but leaves some of its bits clear.
+  function automatic logic [24:0] stamping_granule(logic [24:0] target, logic [24:0] start);
+    logic [5:0] block;
+    logic [20:0] mask;
+    block = filter_block(target, registers.active_seed0);
+    mask = filter_mask(target, registers.active_seed1);
+    for (int k = 0; k < 65536; k++) begin
+      logic [24:0] granule;
+      bit covers;
+      granule = start + 25'(k);
+      if (granule == target || filter_block(granule, registers.active_seed0) != block) continue;
+      covers = 1'b0;
+      for (int b = 0; b < BANKS; b++) begin
+        if (((filter.bits[b][block] | filter_mask(granule, registers.active_seed1)) & mask) == mask) covers = 1'b1;
+      end
+      if (!covers) return granule;
+    end
+    fail($sformatf("no granule stamps the block of %h without its bits", target));
+    return start;
+  endfunction
+
+  // Find a granule from start on whose block differs from each of the given granules' blocks.
+  function automatic logic [24:0] other_block_granule(logic [24:0] start, logic [24:0] avoid [$]);
+    for (int k = 0; k < 4096; k++) begin
+      bit clash;
+      clash = 1'b0;
+      foreach (avoid[i]) begin
+        if (filter_block(start + 25'(k), registers.active_seed0) == filter_block(avoid[i], registers.active_seed0)) clash = 1'b1;
+      end
+      if (!clash) return start + 25'(k);
+    end
+    fail("no granule outside the given blocks");
+    return start;
+  endfunction
+
+  // Values that a lookup handshaken at this time may test with: 0 old only, 1 either, 2 new only.
+  function automatic int lookup_class(realtime handshake);
+    logic [1:0] values;
+    values = window.lookup_values(handshake, core_period);
+    if (values[0] && values[1]) return 1;
+    if (window.old_value == window.new_value) return 2;
+    return values[window.new_value] ? 2 : 0;
+  endfunction
+
+  function automatic realtime last_lookup(logic [31:0] sector);
+    logic [31:0] line;
+    line = lines.line_of(sector);
+    if (!line_lookups.exists(line) || line_lookups[line].size() == 0) return 0.0;
+    return line_lookups[line][line_lookups[line].size() - 1];
+  endfunction
+
+  // Check an observed lookup against the model for the values its handshake allows, then apply it.
+  task automatic mode_judge(logic [31:0] sector, lookup_result_t seen, string label);
+    logic [1:0] values;
+    string allowed;
+    bit matched;
+    values = window.lookup_values(last_lookup(sector), core_period);
+    matched = 1'b0;
+    allowed = "";
+    for (int v = 0; v < 2; v++) begin
+      if (values[v]) begin
+        lookup_result_t expected;
+        expected = lines.predict(sector, v[0]);
+        if (expected == seen) matched = 1'b1;
+        allowed = {allowed, allowed == "" ? "" : " or ", result_name(expected), $sformatf(" (bit %0d)", v)};
+      end
+    end
+    if (!matched) fail($sformatf("%s: sector %h gave a %s, the model expects a %s", label, sector, result_name(seen), allowed));
+    lines.lookup(sector, seen);
+  endtask
+
+  // Read one sector's L2 reads and STALE_DROPS before and after a lookup, and name the outcome.
+  task automatic mode_observe(logic [31:0] sector, int unsigned reads_before, logic [31:0] stale_before, string label, output lookup_result_t seen);
+    logic [31:0] stale_after;
+    int unsigned reads;
+    reg_read(REG_STALE_DROPS, stale_after);
+    reads = l2.reads_to(sector) - reads_before;
+    if (reads > 1 || stale_after - stale_before > 1) fail($sformatf("%s: sector %h read %0d times with %0d stale drops", label, sector, reads, stale_after - stale_before));
+    if (reads == 0 && stale_after != stale_before) fail($sformatf("%s: STALE_DROPS counted a lookup of %h that hit", label, sector));
+    if (reads == 0) seen = LOOKUP_HIT;
+    else if (stale_after != stale_before) seen = LOOKUP_STALE;
+    else seen = LOOKUP_MISS;
+  endtask
+
+  // Look up one sector alone, from the port of its bank, and check the outcome that the test means.
+  task automatic mode_lookup(logic [31:0] sector, lookup_result_t intent, string label);
+    int unsigned reads;
+    logic [31:0] stale_before;
+    lookup_result_t seen;
+    if (lines.predict(sector, registers.mode) != intent) fail($sformatf("%s: set-up gives the model a %s for %h", label, result_name(lines.predict(sector, registers.mode)), sector));
+    reads = l2.reads_to(sector);
+    reg_read(REG_STALE_DROPS, stale_before);
+    source[bank_of(sector)].queue.push_back(sector);
+    drain(label);
+    mode_observe(sector, reads, stale_before, label, seen);
+    $display("%s: sector %h, %s", label, sector, result_name(seen));
+    mode_judge(sector, seen, label);
+    if (seen != LOOKUP_HIT) lines.fill(sector, registers.mode);
+  endtask
+
+  // Bring absent sectors in together and check that each missed.
+  task automatic mode_warm(logic [31:0] sectors [$], string label);
+    int unsigned reads [$];
+    foreach (sectors[i]) begin
+      if (lines.predict(sectors[i], registers.mode) != LOOKUP_MISS) fail($sformatf("%s: sector %h is already present", label, sectors[i]));
+      reads.push_back(l2.reads_to(sectors[i]));
+      source[bank_of(sectors[i])].queue.push_back(sectors[i]);
+    end
+    drain(label);
+    foreach (sectors[i]) begin
+      if (l2.reads_to(sectors[i]) != reads[i] + 1) fail($sformatf("%s: sector %h read %0d times", label, sectors[i], l2.reads_to(sectors[i]) - reads[i]));
+      lines.lookup(sectors[i], LOOKUP_MISS);
+      lines.fill(sectors[i], registers.mode);
+    end
+  endtask
+
+  // Miss on a sector whose fill the L2 holds, and return once its read is out.
+  task automatic mode_hold_miss(logic [31:0] sector, string label);
+    int unsigned reads;
+    logic [31:0] stale_before;
+    lookup_result_t seen;
+    int polls;
+    if (lines.predict(sector, registers.mode) != LOOKUP_MISS) fail($sformatf("%s: set-up leaves %h present", label, sector));
+    reads = l2.reads_to(sector);
+    reg_read(REG_STALE_DROPS, stale_before);
+    l2.held[sector] = 1'b1;
+    source[bank_of(sector)].queue.push_back(sector);
+    polls = 0;
+    while (l2.reads_to(sector) == reads && polls < 2000) begin
+      @(posedge clk_core);
+      polls++;
+    end
+    cycles(8);
+    mode_observe(sector, reads, stale_before, label, seen);
+    mode_judge(sector, seen, label);
+  endtask
+
+  task automatic mode_release(logic [31:0] sector, string label);
+    l2.held.delete(sector);
+    drain(label);
+    lines.fill(sector, registers.mode);
+  endtask
+
+  // Write MODE and give the model the window of the write.
+  task automatic mode_write(logic [31:0] value);
+    ahb_op op;
+    op = new(1'b1, REG_MODE, value, HSIZE_WORD);
+    probe_okay = 0.0;
+    probe_write = op;
+    ahb_queue.push_back(op);
+    while (!op.done) @(posedge hclk);
+    if (op.error || op.aborted) fail("MODE write did not complete with OKAY");
+    window.write(value[0], op.address_at, op.done_at);
+    registers.write(REG_MODE, value);
+  endtask
+
+  // Post one granule that stamps the target's block without setting all of its bits.
+  task automatic mode_stamp(logic [24:0] target, logic [24:0] start, int limit, string label);
+    logic [24:0] stamp;
+    stamp = stamping_granule(target, start);
+    $display("%s: post of granule %h stamps the block of granule %h", label, stamp, target);
+    post(stamp, 16'd1);
+    wait_post_done(limit);
+  endtask
+
+  task automatic mode_sweeps_since(logic [31:0] base, int expected, string label);
+    logic [31:0] sweeps;
+    cycles(20);
+    reg_read(REG_SWEEPS, sweeps);
+    if (sweeps - base != expected) fail($sformatf("%s: %0d sweeps, expected %0d", label, sweeps - base, expected));
+  endtask
+
+  // Start the sweep command and follow it in the model.
+  task automatic mode_sweep_command(logic [31:0] control, string label);
+    logic [31:0] sweeps;
+    int dropped;
+    reg_read(REG_SWEEPS, sweeps);
+    reg_write(REG_CONTROL, control);
+    sweep_command_wait();
+    dropped = 0;
+    for (int b = 0; b < BANKS; b++) dropped += lines.sweep(b, registers.mode);
+    $display("%s: sweep command with the bit %0d drops %0d followed lines in the model", label, registers.mode, dropped);
+    mode_sweeps_since(sweeps, BANKS, label);
+  endtask
+
+  task automatic mode_register();
+    logic [31:0] sweeps;
+    $display("mode: MODE after reset, and its bit 0 alone");
+    reg_expect(REG_MODE, 32'h0);
+    reg_read(REG_SWEEPS, sweeps);
+    mode_write(32'hFFFF_FFFE);
+    reg_expect(REG_MODE, 32'h0);
+    mode_write(32'hFFFF_FFFF);
+    reg_expect(REG_MODE, 32'h1);
+    reg_expect(REG_CONTROL, 32'h0);
+    reg_expect(REG_STATUS, 32'h0);
+    mode_sweeps_since(sweeps, 0, "mode write");
+    mode_write(32'h0);
+    reg_expect(REG_MODE, 32'h0);
+  endtask
+
+  // R5 lookup: a post stamps the line's block but not its bits.
+  task automatic mode_r5_lookup();
+    logic [24:0] home;
+    logic [24:0] plain;
+    logic [24:0] avoid [$];
+    logic [31:0] line [2];
+    logic [31:0] other;
+    $display("mode: R5 lookup of a line whose block a post stamped");
+    home = 25'h0C0_0101;
+    avoid.push_back(home);
+    plain = other_block_granule(home + 25'd64, avoid);
+    line[0] = mode_sector(home, 1, 0, 0);
+    line[1] = mode_sector(home, 1, 0, 1);
+    other = mode_sector(plain, 1, 1, 0);
+    mode_warm('{line[0], line[1], other}, "mode R5 lookup warm-up");
+    mode_stamp(home, 25'h0C1_0000, 2000, "mode R5 lookup");
+    mode_lookup(line[0], LOOKUP_HIT, "mode R5 lookup, bit clear");
+    mode_write(32'h1);
+    mode_lookup(other, LOOKUP_HIT, "mode R5 lookup, bit set, block not stamped");
+    mode_lookup(line[0], LOOKUP_STALE, "mode R5 lookup, bit set");
+    mode_lookup(line[1], LOOKUP_MISS, "mode R5 lookup, other sector after the drop");
+    mode_lookup(line[0], LOOKUP_HIT, "mode R5 lookup, refilled");
+    mode_lookup(line[1], LOOKUP_HIT, "mode R5 lookup, refilled");
+  endtask
+
+  // R5 fill: the fill of the other sector tests the present line, with the bit clear and set.
+  task automatic mode_r5_fill();
+    logic [24:0] home;
+    logic [31:0] kept [2];
+    logic [31:0] dropped [2];
+    $display("mode: R5 fill of the other sector of a line whose block a post stamped");
+    mode_write(32'h0);
+    home = 25'h0C0_0202;
+    for (int s = 0; s < 2; s++) begin
+      kept[s] = mode_sector(home, 2, 2, s);
+      dropped[s] = mode_sector(home, 2, 3, s);
+    end
+    mode_warm('{kept[0], dropped[0]}, "mode R5 fill warm-up");
+    mode_stamp(home, 25'h0C2_0000, 2000, "mode R5 fill");
+
+    // fill sector 1 with the bit clear, which keeps sector 0
+    mode_hold_miss(kept[1], "mode R5 fill, bit clear");
+    mode_release(kept[1], "mode R5 fill, bit clear");
+    mode_lookup(kept[0], LOOKUP_HIT, "mode R5 fill, first sector kept with the bit clear");
+
+    // look up sector 1 with the bit clear, set the bit, then let its fill land
+    mode_hold_miss(dropped[1], "mode R5 fill, lookup before the bit");
+    mode_write(32'h1);
+    cycles(4);
+    mode_release(dropped[1], "mode R5 fill, fill after the bit");
+    mode_lookup(dropped[0], LOOKUP_MISS, "mode R5 fill, first sector after the forced fill");
+    mode_lookup(dropped[1], LOOKUP_HIT, "mode R5 fill, filled sector");
+  endtask
+
+  // R5 sweeps: the sweep command and a threshold sweep drop a line whose block a post stamped.
+  task automatic mode_r5_sweeps();
+    logic [24:0] home;
+    logic [31:0] old_line;
+    logic [31:0] new_line;
+    logic [31:0] sweeps;
+    $display("mode: R5 sweep command with the bit set");
+    home = 25'h0C0_0303;
+    old_line = mode_sector(home, 3, 1, 0);
+    new_line = mode_sector(home, 3, 2, 0);
+    mode_warm('{old_line}, "mode R5 sweep warm-up");
+    mode_stamp(home, 25'h0C3_0000, 2000, "mode R5 sweep");
+    mode_warm('{new_line}, "mode R5 sweep, line filled after the post");
+    mode_sweep_command(32'h1, "mode R5 sweep");
+    mode_lookup(old_line, LOOKUP_MISS, "mode R5 sweep, stamped line");
+    mode_lookup(new_line, LOOKUP_HIT, "mode R5 sweep, line newer than its block");
+
+    $display("mode: R5 threshold sweep with the bit set");
+    home = 25'h0C0_0404;
+    old_line = mode_sector(home, 4, 3, 1);
+    new_line = mode_sector(home, 4, 0, 1);
+    mode_warm('{old_line}, "mode R5 threshold warm-up");
+    reg_write(REG_THRESHOLD, 32'd2);
+    reg_read(REG_SWEEPS, sweeps);
+    mode_stamp(home, 25'h0C4_0000, 4000, "mode R5 threshold");
+    mode_sweeps_since(sweeps, BANKS, "mode R5 threshold");
+    reg_write(REG_THRESHOLD, {21'b0, THRESHOLD_RESET});
+    mode_lookup(old_line, LOOKUP_MISS, "mode R5 threshold, stamped line");
+    mode_warm('{new_line}, "mode R5 threshold, line after the sweep");
+    mode_lookup(new_line, LOOKUP_HIT, "mode R5 threshold, line after the sweep");
+  endtask
+
+  // Clearing the bit returns to the filter bits, which walks set while it was set, with no sweep.
+  task automatic mode_clear();
+    logic [24:0] stamped;
+    logic [24:0] posted;
+    logic [24:0] avoid [$];
+    logic [31:0] stamped_line;
+    logic [31:0] posted_line;
+    logic [31:0] sweeps;
+    logic [31:0] status;
+    $display("mode: clearing the bit returns to ordinary filtering");
+    stamped = 25'h0C0_0505;
+    avoid.push_back(stamped);
+    posted = other_block_granule(stamped + 25'd64, avoid);
+    stamped_line = mode_sector(stamped, 5, 1, 1);
+    posted_line = mode_sector(posted, 5, 2, 0);
+    mode_warm('{stamped_line, posted_line}, "mode clear warm-up");
+    reg_read(REG_SWEEPS, sweeps);
+    $display("mode clear: post of granule %h with the bit set", posted);
+    post(posted, 16'd1);
+    wait_post_done(2000);
+    mode_stamp(stamped, 25'h0C5_0000, 2000, "mode clear");
+    mode_write(32'h0);
+    reg_read(REG_STATUS, status);
+    if (status[5:2] != 0) fail($sformatf("mode clear: STATUS %h shows a sweep after the bit cleared", status));
+    mode_sweeps_since(sweeps, 0, "mode clear");
+    mode_lookup(stamped_line, LOOKUP_HIT, "mode clear, stamped line");
+    mode_lookup(posted_line, LOOKUP_STALE, "mode clear, line posted while the bit was set");
+  endtask
+
+  // Write MODE with lookups aimed at the edges around its OKAY, and judge each lookup.
+  task automatic mode_aimed_write(logic [31:0] value, logic [31:0] sectors [$], int offsets [$], string label);
+    int unsigned reads [$];
+    logic [31:0] stale_before;
+    logic [31:0] stale_after;
+    int stale_seen;
+    foreach (sectors[i]) reads.push_back(l2.reads_to(sectors[i]));
+    reg_read(REG_STALE_DROPS, stale_before);
+    foreach (sectors[i]) begin
+      probe_port.push_back(bank_of(sectors[i]));
+      probe_address.push_back(sectors[i]);
+      probe_offset.push_back(offsets[i]);
+    end
+    mode_write(value);
+    while (probe_port.size() > 0) @(posedge clk_core);
+    drain(label);
+    reg_read(REG_STALE_DROPS, stale_after);
+    stale_seen = 0;
+    foreach (sectors[i]) begin
+      lookup_result_t seen;
+      realtime handshake;
+      string allowed;
+      handshake = last_lookup(sectors[i]);
+      allowed = lookup_class(handshake) == 1 ? "either value" : "the new value only";
+      if (l2.reads_to(sectors[i]) == reads[i]) seen = LOOKUP_HIT;
+      else if (lines.predict(sectors[i], 1'b0) == LOOKUP_MISS) seen = LOOKUP_MISS;
+      else seen = LOOKUP_STALE;
+      if (seen == LOOKUP_STALE) stale_seen++;
+      $display("%s: sector %h, handshake %0.3f ns after the OKAY edge (edge %0d of the first after it), %s, %s allowed",
+               label, sectors[i], handshake - window.closed, int'($ceil((handshake - window.closed) / core_period)) - 1,
+               result_name(seen), allowed);
+      mode_judge(sectors[i], seen, label);
+      if (seen != LOOKUP_HIT) lines.fill(sectors[i], registers.mode);
+    end
+    if (stale_after - stale_before != stale_seen) fail($sformatf("%s: STALE_DROPS rose by %0d for %0d stale lookups", label, stale_after - stale_before, stale_seen));
+  endtask
+
+  // The bit written in mid-traffic: every line judged from when its lookups came.
+  task automatic mode_mid_traffic(logic [31:0] stamped [$], logic [31:0] plain [$], logic [31:0] aimed [$]);
+    logic [31:0] pool [$];
+    bit droppable [logic [31:0]];
+    int counts [3];
+    int low;
+    int faults [4];
+    logic [31:0] first_fault [4];
+    int high;
+    logic [31:0] stale;
+    longint unsigned accepted_base;
+    longint unsigned posts_base;
+    longint unsigned unexpected_base;
+    int offsets [$];
+
+    // stream over both groups of lines from every port
+    $display("mode: bit set in mid-traffic over %0d stamped and %0d plain sectors", stamped.size(), plain.size());
+    foreach (stamped[i]) pool.push_back(stamped[i]);
+    foreach (plain[i]) pool.push_back(plain[i]);
+    foreach (pool[i]) droppable[lines.line_of(pool[i])] = lines.stale(lines.line_of(pool[i]), 1'b1);
+    foreach (aimed[i]) droppable[lines.line_of(aimed[i])] = lines.stale(lines.line_of(aimed[i]), 1'b1);
+    clear_pools();
+    for (int p = 0; p < PORTS; p++) source[p].pool = pool;
+    clear_counters();
+    accepted_base = board.accepted;
+    posts_base = posts_accepted;
+    unexpected_base = unexpected_sent;
+    line_lookups.delete();
+    line_reads.delete();
+    set_streaming(90, 100);
+    cycles(300);
+
+    // write the bit with three lookups aimed just after its OKAY
+    foreach (aimed[i]) begin
+      probe_port.push_back(bank_of(aimed[i]));
+      probe_address.push_back(aimed[i]);
+      probe_offset.push_back(i);
+    end
+    mode_write(32'h1);
+    while (probe_port.size() > 0) @(posedge clk_core);
+    cycles(300);
+    drain("mode mid-traffic");
+
+    // judge each line by the classes of its lookups and its L2 reads
+    counts = '{0, 0, 0};
+    low = 0;
+    high = 0;
+    faults = '{0, 0, 0, 0};
+    foreach (droppable[line]) begin
+      int classes [3];
+      int reads;
+      classes = '{0, 0, 0};
+      if (line_lookups.exists(line)) begin
+        foreach (line_lookups[line][k]) classes[lookup_class(line_lookups[line][k])]++;
+      end
+      for (int c = 0; c < 3; c++) counts[c] += classes[c];
+      reads = line_reads.exists(line) ? line_reads[line].size() : 0;
+      for (int k = 0; k < 4; k++) begin
+        bit fault;
+        case (k)
+          0: fault = !droppable[line] && reads != 0;
+          1: fault = droppable[line] && reads != 0 && line_reads[line][0] < window.opened;
+          2: fault = droppable[line] && classes[2] != 0 && reads == 0;
+          default: fault = droppable[line] && classes[1] == 0 && classes[2] == 0 && reads != 0;
+        endcase
+        if (fault && faults[k] == 0) first_fault[k] = line;
+        if (fault) faults[k]++;
+      end
+      if (droppable[line] && classes[2] != 0) low++;
+      if (droppable[line] && (classes[1] != 0 || classes[2] != 0)) high++;
+      lines.forget(line);
+    end
+    if (faults[0] != 0) fail($sformatf("mode mid-traffic: %0d lines not older than their block missed, first %h", faults[0], first_fault[0]));
+    if (faults[1] != 0) fail($sformatf("mode mid-traffic: %0d stamped lines read before the write's address phase, first %h", faults[1], first_fault[1]));
+    if (faults[2] != 0) fail($sformatf("mode mid-traffic: %0d stamped lines hit in every lookup after the window, first %h", faults[2], first_fault[2]));
+    if (faults[3] != 0) fail($sformatf("mode mid-traffic: %0d stamped lines read with every lookup before the window, first %h", faults[3], first_fault[3]));
+    reg_read(REG_STALE_DROPS, stale);
+    $display("mode mid-traffic: %0d lookups before the window, %0d in it, %0d after; %0d stale drops, %0d to %0d allowed",
+             counts[0], counts[1], counts[2], stale, low, high);
+    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0) fail("mode mid-traffic: lookups missing before, in or after the window");
+    if (int'(stale) < low || int'(stale) > high) fail($sformatf("mode mid-traffic: STALE_DROPS reads %0d, allowed %0d to %0d", stale, low, high));
+    check_counters(accepted_base, posts_base, unexpected_base);
+  endtask
+
+  task automatic mode_windows();
+    logic [24:0] stamped;
+    logic [24:0] plain;
+    logic [24:0] avoid [$];
+    logic [31:0] rising [$];
+    logic [31:0] falling [$];
+    logic [31:0] aimed [$];
+    logic [31:0] stamped_pool [$];
+    logic [31:0] plain_pool [$];
+    logic [31:0] warm [$];
+
+    // lines of a stamped block and of another block, each in sets of their own
+    $display("mode: lookups around the window of a MODE write");
+    mode_write(32'h0);
+    stamped = 25'h0C0_0606;
+    avoid.push_back(stamped);
+    plain = other_block_granule(stamped + 25'd64, avoid);
+    for (int p = 0; p < 3; p++) begin
+      rising.push_back(mode_sector(stamped, 6, p, 0));
+      falling.push_back(mode_sector(stamped, 7, p, 0));
+      aimed.push_back(mode_sector(stamped, 14, p + 1, 0));
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      for (int set_low = 8; set_low < 14; set_low++) begin
+        for (int s = 0; s < 2; s++) begin
+          stamped_pool.push_back(mode_sector(stamped, set_low, p, s));
+          plain_pool.push_back(mode_sector(plain, set_low, p, s));
+        end
+      end
+    end
+    foreach (rising[i]) warm.push_back(rising[i]);
+    foreach (falling[i]) warm.push_back(falling[i]);
+    foreach (aimed[i]) warm.push_back(aimed[i]);
+    foreach (stamped_pool[i]) warm.push_back(stamped_pool[i]);
+    foreach (plain_pool[i]) warm.push_back(plain_pool[i]);
+    mode_warm(warm, "mode window warm-up");
+    mode_stamp(stamped, 25'h0C6_0000, 2000, "mode window");
+    foreach (plain_pool[i]) begin
+      if (lines.predict(plain_pool[i], 1'b1) != LOOKUP_HIT) fail($sformatf("mode window: set-up makes plain sector %h stale", plain_pool[i]));
+    end
+
+    // set the bit with lookups one edge before, at and after the first edge after the OKAY
+    $display("mode: bit set with lookups aimed at the OKAY");
+    mode_aimed_write(32'h1, rising, '{-1, 0, 1}, "mode window, bit set");
+
+    // clear it the same way
+    $display("mode: bit cleared with lookups aimed at the OKAY");
+    mode_aimed_write(32'h0, falling, '{-1, 0, 1}, "mode window, bit cleared");
+
+    mode_mid_traffic(stamped_pool, plain_pool, aimed);
+  endtask
+
+  // R9: writes of CONTROL, with and without the sweep command, leave MODE as it is.
+  task automatic mode_control();
+    logic [24:0] home;
+    logic [31:0] line;
+    logic [31:0] value;
+    logic [31:0] sweeps;
+    $display("mode: CONTROL writes with the bit set");
+    home = 25'h0C0_0700;
+    line = mode_sector(home, 0, 2, 1);
+    mode_write(32'h1);
+    mode_warm('{line}, "mode control warm-up");
+    mode_stamp(home, 25'h0C7_0000, 2000, "mode control");
+    reg_read(REG_SWEEPS, sweeps);
+    reg_write(REG_CONTROL, 32'h0);
+    reg_expect(REG_MODE, 32'h1);
+    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
+    reg_expect(REG_MODE, 32'h1);
+    reg_expect(REG_CONTROL, 32'h0);
+    reg_read(REG_CONTROL, value);
+    reg_write(REG_CONTROL, value);
+    reg_expect(REG_MODE, 32'h1);
+    mode_sweeps_since(sweeps, 0, "mode control, no command");
+    mode_lookup(line, LOOKUP_STALE, "mode control, bit still set in the banks");
+
+    // start the command, then write CONTROL back as it reads while the command runs
+    $display("mode: read-modify-write of CONTROL during a sweep command");
+    reg_read(REG_SWEEPS, sweeps);
+    reg_write(REG_CONTROL, 32'h1);
+    reg_read(REG_CONTROL, value);
+    if (value !== 32'h1) fail($sformatf("mode control: CONTROL reads %h while the command runs", value));
+    reg_write(REG_CONTROL, value);
+    reg_expect(REG_MODE, 32'h1);
+    sweep_command_wait();
+    for (int b = 0; b < BANKS; b++) void'(lines.sweep(b, registers.mode));
+    mode_sweeps_since(sweeps, BANKS, "mode control, read-modify-write during the command");
+    reg_expect(REG_MODE, 32'h1);
+
+    // start the command with every bit of CONTROL set and the bit clear
+    $display("mode: sweep command from CONTROL all ones with the bit clear");
+    mode_write(32'h0);
+    mode_sweep_command(32'hFFFF_FFFF, "mode control");
+    reg_expect(REG_MODE, 32'h0);
+  endtask
+
+  // Each reset alone: hresetn keeps the bit, and the core reset clears it.
+  task automatic mode_resets();
+    logic [24:0] home;
+    logic [31:0] line;
+    $display("mode: hresetn alone with the bit set");
+    home = 25'h0C0_0800;
+    line = mode_sector(home, 0, 3, 0);
+    mode_write(32'h1);
+    mode_warm('{line}, "mode hresetn warm-up");
+    mode_stamp(home, 25'h0C8_0000, 2000, "mode hresetn");
+    ahb_reset(AHB_RESET_CYCLES);
+    reg_expect(REG_MODE, 32'h1);
+    mode_lookup(line, LOOKUP_STALE, "mode hresetn, bit kept");
+
+    $display("mode: core reset alone with the bit set");
+    core_reset(core_reset_length());
+    wait_ports_open();
+    reg_expect(REG_MODE, 32'h0);
+    home = 25'h0C0_0900;
+    line = mode_sector(home, 0, 0, 0);
+    mode_warm('{line}, "mode core reset warm-up");
+    mode_stamp(home, 25'h0C9_0000, 2000, "mode core reset");
+    mode_lookup(line, LOOKUP_HIT, "mode core reset, bit cleared");
+  endtask
+
+  task automatic run_mode();
+    l2.latency_min = 4;
+    l2.latency_max = 12;
+    mode_tracking = 1'b1;
+    mode_register();
+    mode_r5_lookup();
+    mode_r5_fill();
+    mode_r5_sweeps();
+    mode_clear();
+    mode_windows();
+    mode_control();
+    mode_resets();
+    mode_tracking = 1'b0;
+    l2.latency_min = 12;
+    l2.latency_max = 60;
+  endtask
+
+  // Split a list of test names at its commas.
+  function automatic void split_tests(string names, ref string list [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
   // Run watchdog
   initial begin
     int unsigned limit_us;
@@ -2461,6 +3129,9 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random = new(64'(seed) * 64'd7919 + 64'd17);
     l2.random = random;
+    filter = new(registers);
+    lines = new(filter);
+    window = new();
     for (int p = 0; p < PORTS; p++) source[p] = new(p);
     $display("run %s, seed %0d, core clock %0.4f ns", test_name, seed, core_period);
 
@@ -2469,17 +3140,27 @@
     rst_core_n = 1'b1;
     wait_ports_open();
 
-    case (test_name)
-      "workload": run_workload();
-      "random": run_random();
-      "review": run_review();
-      "cases": run_cases();
-      "resets": run_resets();
-      "reset_cycles": run_reset_cycles();
-      "ahb": run_ahb();
-      "murphi": run_murphi();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run the tests that +test names with commas between them in order, each later one from a core reset.
+    split_tests(test_name, test_list);
+    foreach (test_list[i]) begin
+      if (i > 0) begin
+        drain($sformatf("end of %s", test_list[i - 1]));
+        core_reset(core_reset_length());
+        wait_ports_open();
+      end
+      case (test_list[i])
+        "workload": run_workload();
+        "random": run_random();
+        "review": run_review();
+        "cases": run_cases();
+        "resets": run_resets();
+        "reset_cycles": run_reset_cycles();
+        "ahb": run_ahb();
+        "murphi": run_murphi();
+        "mode": run_mode();
+        default: fail($sformatf("unknown test %s", test_list[i]));
+      endcase
+    end
 
     drain("end of run");
     $display("run %s: %0d requests, %0d answered, %0d dropped by resets, %0d L2 reads, %0d posts, %0d core cycles",
