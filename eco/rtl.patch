diff --git a/rtl/rrb.sv b/rtl/rrb.sv
--- a/rtl/rrb.sv
+++ b/rtl/rrb.sv
@@ -77,6 +77,7 @@
   logic       cfg_ready;
   logic       cfg_enable;
   logic [7:0] cfg_threshold;
+  logic [7:0] cfg_floor;
   logic [3:0] cfg_credits;
   logic       cfg_load_credits;
 
@@ -143,6 +144,7 @@
     .cfg_ready         (cfg_ready),
     .cfg_enable        (cfg_enable),
     .cfg_threshold     (cfg_threshold),
+    .cfg_floor         (cfg_floor),
     .dq_almost_full    (dq_almost_full),
     .skid_busy         (skid_busy),
     .st_slot_req       (st_slot_req),
@@ -277,6 +279,7 @@
     .cfg_ready        (cfg_ready),
     .cfg_enable       (cfg_enable),
     .cfg_threshold    (cfg_threshold),
+    .cfg_floor        (cfg_floor),
     .cfg_credits      (cfg_credits),
     .cfg_load_credits (cfg_load_credits),
     .st_slot_req      (st_slot_req),
diff --git a/rtl/rrb_alloc.sv b/rtl/rrb_alloc.sv
--- a/rtl/rrb_alloc.sv
+++ b/rtl/rrb_alloc.sv
@@ -4,10 +4,12 @@
   input  logic       scan_en,
 
   input  logic [7:0] cfg_threshold,
+  input  logic [7:0] cfg_floor,
 
   input  logic       pop,
   output logic [7:0] head_seg,
   output logic       admit_ok,
+  output logic       floor_ok,
   output logic       below_threshold,
   output logic       init_done,
 
@@ -21,6 +23,7 @@
   logic [7:0] thr_clamped;
   logic [7:0] thr_admit;
   logic [7:0] thr_q;
+  logic [7:0] floor_q;
 
   assign thr_clamped = (cfg_threshold > 8'd232) ? 8'd232 : cfg_threshold;
   assign thr_admit   = (thr_clamped == 8'd0) ? 8'd1 : thr_clamped;
@@ -297,6 +300,7 @@
       admit_ok_q       <= 1'b0;
       init_done_q      <= 1'b0;
       thr_q            <= 8'd0;
+      floor_q          <= 8'd0;
     end else begin
       pf_rd_q          <= pop ? pf_rd_pop : pf_rd_q;
       pf_count_q       <= pop ? pf_count_pop : pf_count_keep;
@@ -305,6 +309,7 @@
       ring_words_q     <= ring_words_q + {5'd0, ring_we} - {5'd0, refill};
       refill_pending_q <= refill;
       thr_q            <= thr_clamped;
+      floor_q          <= cfg_floor;
 
       wb_count_q       <= wb_left;
 
@@ -320,6 +325,9 @@
   end
 
   assign admit_ok        = admit_ok_q;
+  // A floor of 0 is off and leaves the threshold's rule, so that base
+  // software that clears THRESH[15:8] keeps the base behaviour.
+  assign floor_ok        = (floor_q != 8'd0) & (free_count_q >= {1'b0, floor_q});
   assign below_threshold = free_count_q < {1'b0, thr_q};
   assign init_done       = init_done_q;
 
diff --git a/rtl/rrb_context.sv b/rtl/rrb_context.sv
--- a/rtl/rrb_context.sv
+++ b/rtl/rrb_context.sv
@@ -18,6 +18,7 @@
   input  logic [1:0]   c1_tag_equal,
 
   input  logic         admit_ok,
+  input  logic         floor_ok,
   input  logic [7:0]   head_seg,
   output logic         admit,
 
@@ -363,6 +364,7 @@
   // C2: decision
   logic good;
   logic found;
+  logic admit_rule;
   logic both_valid;
   logic want;
   logic alloc;
@@ -374,7 +376,8 @@
   assign found        = good & has_cand & cand_live;
   assign both_valid   = valid_now[0] & valid_now[1];
   assign want         = good & (found ? (~bad_len & ~dup) : ~both_valid);
-  assign admit        = want & admit_ok;
+  assign admit_rule   = admit_ok | (found & floor_ok);
+  assign admit        = want & admit_rule;
   assign alloc        = admit & ~found;
   assign way          = (found | c2_reclaim) ? cand_way : valid_now[0];
   assign complete_new = found ? completes : c2_single;
@@ -406,7 +409,7 @@
       c3_malformed    <= c2_packet & (c2_bad_own | (found & bad_len));
       c3_duplicate    <= found & ~bad_len & dup;
       c3_refused_set  <= good & ~found & both_valid;
-      c3_refused_seg  <= want & ~admit_ok;
+      c3_refused_seg  <= want & ~admit_rule;
     end
     c3_way        <= way;
     c3_set        <= c2_set;
diff --git a/rtl/rrb_ctrl.sv b/rtl/rrb_ctrl.sv
--- a/rtl/rrb_ctrl.sv
+++ b/rtl/rrb_ctrl.sv
@@ -22,6 +22,7 @@
   output logic        cfg_ready,
   output logic        cfg_enable,
   output logic [7:0]  cfg_threshold,
+  output logic [7:0]  cfg_floor,
   output logic [3:0]  cfg_credits,
   output logic        cfg_load_credits,
 
@@ -52,6 +53,7 @@
   localparam int COUNTER_FIRST = 4;
 
   localparam logic [7:0] THRESHOLD_RESET = 8'h10;
+  localparam logic [7:0] FLOOR_RESET     = 8'hFF;
   localparam logic [3:0] CREDITS_RESET   = 4'd4;
 
   // command: op, write, word address, settings or steering data
@@ -157,6 +159,7 @@
   // fabric registers
   logic       reg_enable;
   logic [7:0] reg_threshold;
+  logic [7:0] reg_floor;
   logic [3:0] reg_credits;
   logic       write_ctrl;
   logic       write_thresh;
@@ -166,6 +169,7 @@
     if (hrst) begin
       reg_enable    <= 1'b0;
       reg_threshold <= THRESHOLD_RESET;
+      reg_floor     <= FLOOR_RESET;
       reg_credits   <= CREDITS_RESET;
     end else begin
       if (write_ctrl) begin
@@ -173,6 +177,7 @@
       end
       if (write_thresh) begin
         reg_threshold <= ahb_hwdata[7:0];
+        reg_floor     <= ahb_hwdata[15:8];
       end
       if (write_credits) begin
         reg_credits <= ahb_hwdata[3:0];
@@ -183,11 +188,13 @@
   // read data, with the write in its data phase forwarded
   logic        enable_next;
   logic [7:0]  threshold_next;
+  logic [7:0]  floor_next;
   logic [3:0]  credits_next;
   logic [31:0] read_value;
 
   assign enable_next    = write_ctrl ? ahb_hwdata[0] : reg_enable;
   assign threshold_next = write_thresh ? ahb_hwdata[7:0] : reg_threshold;
+  assign floor_next     = write_thresh ? ahb_hwdata[15:8] : reg_floor;
   assign credits_next   = write_credits ? ahb_hwdata[3:0] : reg_credits;
 
   always_comb begin
@@ -196,7 +203,7 @@
       read_value[0] = enable_next;
     end
     if (is_thresh) begin
-      read_value[15:0] = {8'hFF, threshold_next};
+      read_value[15:0] = {floor_next, threshold_next};
     end
     if (is_credits) begin
       read_value[3:0] = credits_next;
@@ -311,10 +318,11 @@
   assign send_access   = access_pending & ~access_sent & ~settings_dirty & link_ready;
   assign link_valid    = send_settings | send_access;
 
-  // the master holds hwdata through the wait states of a write
+  // The master holds hwdata through the wait states of a write. The floor
+  // rides in the address field, which a settings transfer leaves unused.
   always_comb begin
     if (settings_dirty) begin
-      link_data = {OP_SETTINGS, 1'b0, 8'd0, reg_enable, reg_threshold, reg_credits};
+      link_data = {OP_SETTINGS, 1'b0, reg_floor, reg_enable, reg_threshold, reg_credits};
     end else begin
       link_data = {access_steer ? OP_STEER : OP_COUNTER, access_write, access_addr, 9'd0, ahb_hwdata[3:0]};
     end
@@ -328,6 +336,7 @@
   logic [3:0] cmd_word;
   logic       cmd_enable;
   logic [7:0] cmd_threshold;
+  logic [7:0] cmd_floor;
   logic [3:0] cmd_credits;
   logic       steer_pending;
   logic       slot_req;
@@ -339,6 +348,7 @@
   assign cmd_word       = cmd_data[16:13];
   assign cmd_enable     = cmd_data[12];
   assign cmd_threshold  = cmd_data[11:4];
+  assign cmd_floor      = cmd_data[20:13];
   assign cmd_credits    = cmd_data[3:0];
 
   always_ff @(posedge clk) begin
@@ -364,6 +374,7 @@
   logic       ready_q;
   logic       enable_q;
   logic [7:0] threshold_q;
+  logic [7:0] floor_q;
   logic [3:0] credits_q;
   logic       credits_loaded;
   logic       load_credits_q;
@@ -373,6 +384,7 @@
       ready_q        <= 1'b0;
       enable_q       <= 1'b0;
       threshold_q    <= THRESHOLD_RESET;
+      floor_q        <= FLOOR_RESET;
       credits_q      <= CREDITS_RESET;
       credits_loaded <= 1'b0;
       load_credits_q <= 1'b0;
@@ -382,6 +394,7 @@
         ready_q     <= 1'b1;
         enable_q    <= cmd_enable;
         threshold_q <= cmd_threshold;
+        floor_q     <= cmd_floor;
         credits_q   <= cmd_credits;
         if (cmd_enable && !credits_loaded) begin
           credits_loaded <= 1'b1;
@@ -394,6 +407,7 @@
   assign cfg_ready        = ready_q;
   assign cfg_enable       = enable_q;
   assign cfg_threshold    = threshold_q;
+  assign cfg_floor        = floor_q;
   assign cfg_credits      = credits_q;
   assign cfg_load_credits = load_credits_q;
 
diff --git a/rtl/rrb_loop.sv b/rtl/rrb_loop.sv
--- a/rtl/rrb_loop.sv
+++ b/rtl/rrb_loop.sv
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
+  logic        floor_ok;
   logic [7:0]  head_seg;
   logic        below_threshold;
   logic        walk_free_valid;
@@ -179,6 +181,7 @@
     .c1_key            (c1_key),
     .c1_tag_equal      (c1_tag_equal),
     .admit_ok          (admit_ok),
+    .floor_ok          (floor_ok),
     .head_seg          (head_seg),
     .admit             (admit),
     .c2_set            (c2_set),
@@ -215,9 +218,11 @@
     .rst             (rst),
     .scan_en         (scan_en),
     .cfg_threshold   (cfg_threshold),
+    .cfg_floor       (cfg_floor),
     .pop             (admit),
     .head_seg        (head_seg),
     .admit_ok        (admit_ok),
+    .floor_ok        (floor_ok),
     .below_threshold (below_threshold),
     .init_done       (free_init_done),
     .free_a_valid    (ro_free_seg_valid),
