diff --git a/tb/plain/src/rrb_context.sv b/tb/plain/src/rrb_context.sv
--- a/tb/plain/src/rrb_context.sv
+++ b/tb/plain/src/rrb_context.sv
@@ -18,6 +18,7 @@
   input  logic [1:0]   c1_tag_equal,
 
   input  logic         admit_ok,
+  input  logic         continue_ok,
   input  logic [7:0]   head_seg,
   output logic         admit,
 
@@ -341,6 +342,7 @@
   logic found;
   logic both_valid;
   logic want;
+  logic limit_ok;
   logic alloc;
   logic way;
   logic complete_new;
@@ -350,7 +352,8 @@
   assign found        = good & has_cand & cand_live;
   assign both_valid   = valid_now[0] & valid_now[1];
   assign want         = good & (found ? (~bad_len & ~dup) : ~both_valid);
-  assign admit        = want & admit_ok;
+  assign limit_ok     = found ? continue_ok : admit_ok;
+  assign admit        = want & limit_ok;
   assign alloc        = admit & ~found;
   assign way          = (found | c2_reclaim) ? cand_way : valid_now[0];
   assign complete_new = found ? completes : c2_single;
@@ -382,7 +385,7 @@
       c3_malformed    <= c2_packet & (c2_bad_own | (found & bad_len));
       c3_duplicate    <= found & ~bad_len & dup;
       c3_refused_set  <= good & ~found & both_valid;
-      c3_refused_seg  <= want & ~admit_ok;
+      c3_refused_seg  <= want & ~limit_ok;
     end
     c3_way        <= way;
     c3_set        <= c2_set;
diff --git a/tb/plain/src/rrb_loop.sv b/tb/plain/src/rrb_loop.sv
--- a/tb/plain/src/rrb_loop.sv
+++ b/tb/plain/src/rrb_loop.sv
@@ -10,6 +10,7 @@
   input  logic         cfg_ready,
   input  logic         cfg_enable,
   input  logic [7:0]   cfg_threshold,
+  input  logic [7:0]   cfg_floor,
   input  logic         dq_almost_full,
   input  logic         skid_busy,
 
@@ -118,6 +119,7 @@
   logic [1:0]  c1_tag_equal;
   logic        admit;
   logic        admit_ok;
+  logic        continue_ok;
   logic [7:0]  head_seg;
   logic        below_threshold;
   logic        walk_free_valid;
@@ -178,6 +180,7 @@
     .c1_key            (c1_key),
     .c1_tag_equal      (c1_tag_equal),
     .admit_ok          (admit_ok),
+    .continue_ok       (continue_ok),
     .head_seg          (head_seg),
     .admit             (admit),
     .c3_packet         (c3_packet),
@@ -213,9 +216,11 @@
     .rst             (rst),
     .scan_en         (scan_en),
     .cfg_threshold   (cfg_threshold),
+    .cfg_floor       (cfg_floor),
     .pop             (admit),
     .head_seg        (head_seg),
     .admit_ok        (admit_ok),
+    .floor_ok        (),
     .below_threshold (below_threshold),
     .init_done       (free_init_done),
     .free_a_valid    (ro_free_seg_valid),
@@ -224,6 +229,25 @@
     .free_b_seg      (walk_free_seg)
   );
 
+  // continuing limit, max(min(floor, T), 1) with floor 0 off
+  // The free count is read from the allocator's flop by name, so that the
+  // rule is written here without a port or compare of the allocator.
+  logic [7:0] limit_threshold_q;
+  logic [7:0] limit_floor_q;
+  logic [7:0] limit_bounded;
+  logic [7:0] limit_lower;
+  logic [7:0] continue_limit;
+
+  always_ff @(posedge clk) begin
+    limit_threshold_q <= cfg_threshold;
+    limit_floor_q     <= cfg_floor;
+  end
+
+  assign limit_bounded  = (limit_threshold_q > 8'd232) ? 8'd232 : limit_threshold_q;
+  assign limit_lower    = (limit_floor_q != 8'd0 && limit_floor_q < limit_bounded) ? limit_floor_q : limit_bounded;
+  assign continue_limit = (limit_lower == 8'd0) ? 8'd1 : limit_lower;
+  assign continue_ok    = u_alloc.free_count_q >= {1'b0, continue_limit};
+
   rrb_reclaim u_reclaim (
     .clk             (clk),
     .rst             (rst),
diff --git a/tb/rrb_tb_sequencer.sv b/tb/rrb_tb_sequencer.sv
--- a/tb/rrb_tb_sequencer.sv
+++ b/tb/rrb_tb_sequencer.sv
@@ -20,6 +20,28 @@
   int    pending_race_left = 0;
   string mark_text = "";
 
+  // Hand-outs taken through the floor at a count of 8 in a cycle with a
+  // free, counted on the second model, whose ports equal the block's in
+  // every cycle, so that the count also holds for a netlist run.
+  localparam int REPORT_FLOOR_FREE = 2;
+
+  int floor_free_all = 0;
+  int floor_free_read = 0;
+  int floor_free_walk = 0;
+  int floor_free_runs [3] = '{0, 0, 0};
+
+  always @(negedge clk) begin
+    if (rrb_tb.plain.u_loop.admit === 1'b1 && rrb_tb.plain.u_loop.admit_ok === 1'b0 &&
+        rrb_tb.plain.u_loop.u_alloc.free_count_q === 9'd8) begin
+      if (rrb_tb.plain.u_loop.u_alloc.free_a_valid === 1'b1 ||
+          rrb_tb.plain.u_loop.u_alloc.free_b_valid === 1'b1) begin
+        floor_free_all++;
+      end
+      if (rrb_tb.plain.u_loop.u_alloc.free_a_valid === 1'b1) floor_free_read++;
+      if (rrb_tb.plain.u_loop.u_alloc.free_b_valid === 1'b1) floor_free_walk++;
+    end
+  end
+
   // waits
 
   task automatic wait_clk(int cycles);
@@ -321,6 +343,11 @@
             finish_run();
           end
         end
+        // a case can rule a slot position out, where its model cannot
+        // follow the block
+        if (race_alt[a1] == a2 && (flags & 1) != 0) begin
+          fail($sformatf("race %0d: reclaim slot after %0d window packets, before the window ends", a1, a2));
+        end
         if (race_alt[a1] != a2) pc += a3;
       end
 
@@ -385,10 +412,27 @@
       OP_REPORT: begin
         real rate;
         real formula;
-        rate = real'(a5) / real'(a4);
-        formula = real'(data[31:0]) / 1.0e6;
-        note($sformatf("random keys: L = %.2f, %0d of %0d first packets refused (%.1f %%), formula 1 - exp(-L)(1 + L) gives %.1f %%",
-                       real'(a1) / 100.0, a5, a4, 100.0 * rate, 100.0 * formula));
+        if (flags == REPORT_FLOOR_FREE && a1 == 0) begin
+          floor_free_all = 0;
+          floor_free_read = 0;
+          floor_free_walk = 0;
+        end else if (flags == REPORT_FLOOR_FREE) begin
+          floor_free_runs[0] += floor_free_all;
+          floor_free_runs[1] += floor_free_read;
+          floor_free_runs[2] += floor_free_walk;
+          note($sformatf("op %0d: floor hand-outs at 8 with a free: %0d (readout %0d, walker %0d), %0d (%0d, %0d) in the run",
+                         pc, floor_free_all, floor_free_read, floor_free_walk,
+                         floor_free_runs[0], floor_free_runs[1], floor_free_runs[2]));
+          if (floor_free_all != a2 || floor_free_read != a3 || floor_free_walk != a4) begin
+            fail($sformatf("op %0d: floor hand-outs at 8 with a free %0d (readout %0d, walker %0d), want %0d (%0d, %0d)",
+                           pc, floor_free_all, floor_free_read, floor_free_walk, a2, a3, a4));
+          end
+        end else begin
+          rate = real'(a5) / real'(a4);
+          formula = real'(data[31:0]) / 1.0e6;
+          note($sformatf("random keys: L = %.2f, %0d of %0d first packets refused (%.1f %%), formula 1 - exp(-L)(1 + L) gives %.1f %%",
+                         real'(a1) / 100.0, a5, a4, 100.0 * rate, 100.0 * formula));
+        end
       end
 
       OP_DMA_SYNC: begin
@@ -484,6 +528,7 @@
   initial begin
     string ops_file;
     string records_file;
+    string cases;
     op_t   header;
     real   reset_ns;
     int    pc;
@@ -493,8 +538,9 @@
     for (int race = 0; race < 256; race++) race_alt[race] = -1;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.25;
-    ops_file = {"tests/cases/", test, ".ops.hex"};
-    records_file = {"tests/cases/", test, ".rec.hex"};
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+    ops_file = {cases, "/", test, ".ops.hex"};
+    records_file = {cases, "/", test, ".rec.hex"};
     ops[0] = '0;
     $readmemh(ops_file, ops);
     header = ops[0];
