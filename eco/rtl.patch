--- a/rtl/tex_l15_regs.sv
+++ b/rtl/tex_l15_regs.sv
@@ -18,6 +18,7 @@
   output logic [GRANULE_W-1:0]      staging_seed0,
   output logic [GRANULE_W-1:0]      staging_seed1,
   output logic                      sweep_command,
+  output logic                      mode_force,
 
   // status
   input  logic                      command_busy,
@@ -43,6 +44,7 @@
   localparam logic [9:0] WORD_THRESHOLD = 10'h002;
   localparam logic [9:0] WORD_SEED0 = 10'h003;
   localparam logic [9:0] WORD_SEED1 = 10'h004;
+  localparam logic [9:0] WORD_MODE = 10'h005;
   localparam logic [9:0] WORD_COUNTERS = 10'h008;
 
   logic [31:0]              seed0_reg;
@@ -77,6 +79,7 @@
       seed0_reg <= SEED0_RESET;
       seed1_reg <= SEED1_RESET;
       sweep_command <= 1'b0;
+      mode_force <= 1'b0;
     end else begin
       sweep_command <= access & write & (word == WORD_CONTROL) & wdata[0] & !command_busy;
       if (access && write && word == WORD_THRESHOLD) begin
@@ -88,6 +91,9 @@
       if (access && write && word == WORD_SEED1) begin
         seed1_reg <= wdata;
       end
+      if (access && write && word == WORD_MODE) begin
+        mode_force <= wdata[0];
+      end
     end
   end
 
@@ -163,6 +169,9 @@
       WORD_SEED1: begin
         rdata = seed1_reg;
       end
+      WORD_MODE: begin
+        rdata[0] = mode_force;
+      end
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
           if (word == WORD_COUNTERS + 10'(i)) begin
--- a/rtl/tex_l15.sv
+++ b/rtl/tex_l15.sv
@@ -164,6 +164,7 @@
   logic [31:0]                           seed1;
   logic                                  command_busy;
   logic                                  sweep_command;
+  logic                                  mode_force;
 
   // registers
   logic [THRESHOLD_W-1:0]                threshold;
@@ -316,6 +317,7 @@
       .sweep_all          (sweep_all),
       .sweep_busy         (sweep_busy[b]),
       .threshold          (threshold),
+      .mode_force         (mode_force),
       .seed0              (seed0),
       .seed1              (seed1),
       .init_busy          (init_busy[b]),
@@ -423,6 +425,7 @@
     .staging_seed0      (staging_seed0),
     .staging_seed1      (staging_seed1),
     .sweep_command      (sweep_command),
+    .mode_force         (mode_force),
     .command_busy       (command_busy),
     .init_busy          (init_busy),
     .walk_active        (walk_active),
--- a/rtl/tex_l15_bank.sv
+++ b/rtl/tex_l15_bank.sv
@@ -61,6 +61,7 @@
   input  logic                    sweep_all,
   output logic                    sweep_busy,
   input  logic [THRESHOLD_W-1:0]  threshold,
+  input  logic                    mode_force,
   input  logic [31:0]             seed0,
   input  logic [31:0]             seed1,
 
@@ -179,6 +180,7 @@
   logic                      compare_in_range;
   logic [FILTER_BITS-1:0]    compare_mask;
   logic                      compare_forward;
+  logic                      compare_force;
   logic                      compare_tags;
   logic                      compare_fill;
   logic [WAYS*WORD_W-1:0]    tag_read_word;
@@ -539,6 +541,12 @@
     compare_forward <= channel_forward;
   end
 
+  // Register the force bit in the bank
+  // The bit comes across the core from the register block, so its net is given a whole cycle.
+  always_ff @(posedge clk) begin
+    compare_force <= mode_force;
+  end
+
   assign compare_tags = compare_valid & ((compare_kind == SLOT_LOOKUP) | (compare_kind == SLOT_FILL));
   assign compare_fill = compare_kind == SLOT_FILL;
 
@@ -565,7 +573,7 @@
       line_present[w] = tag_match[w] & (|way_valid[w]);
       way_empty[w] = ~(|way_valid[w]);
       line_stale[w] = (compare_in_range & (way_epoch[w] < bank_epoch))
-                    | (filter_positive & (way_epoch[w] < filter_epoch));
+                    | ((filter_positive | compare_force) & (way_epoch[w] < filter_epoch));
     end
   end
 
@@ -803,7 +811,7 @@
 
   // Drop a stale way, and set the epoch of every way to 0
   assign test_positive = ((filter_bits & test_mask) == test_mask);
-  assign test_stale = test_live & test_positive & (test_epoch < filter_epoch);
+  assign test_stale = test_live & (test_positive | compare_force) & (test_epoch < filter_epoch);
 
   // Decode the way with constant part selects
   // A part select at a variable offset reads back as a shift with signed offsets, which the
@@ -846,9 +854,10 @@
   // Open the tag write clocks on a superset of the writes
   // The write stays at the end of the compare cycle, so the gate cannot wait for
   // the tag match. It opens for a fill, and for a lookup that a post can drop,
-  // which is one in the active range or with a positive filter test.
+  // which is one in the active range or with a positive or forced filter test.
   assign tag_write_open = compare_valid
-                        & (compare_fill | ((compare_kind == SLOT_LOOKUP) & (compare_in_range | filter_positive)));
+                        & (compare_fill
+                           | ((compare_kind == SLOT_LOOKUP) & (compare_in_range | filter_positive | compare_force)));
   assign tag_write_enable[0] = init_busy | tag_write_open | (test_valid & ~test_way[1]);
   assign tag_write_enable[1] = init_busy | tag_write_open | (test_valid & test_way[1]);
 
