module rrb_loop (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ing_meta_valid,
  output logic         ing_meta_ready,
  input  logic [127:0] ing_meta_data,

  input  logic         cfg_ready,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_threshold,
  input  logic         dq_almost_full,
  input  logic         skid_busy,

  input  logic         st_slot_req,
  output logic         st_slot_c3,

  output logic         dec_valid,
  output logic         dec_keep,
  output logic [7:0]   dec_seg,
  output logic [3:0]   dec_beats,

  output logic         lnk_we,
  output logic [7:0]   lnk_seg,
  output logic [7:0]   lnk_prev,
  output logic [3:0]   lnk_idx,

  output logic         cmp_valid,
  output logic [23:0]  cmp_conn,
  output logic [29:0]  cmp_handle,

  output logic [255:0] ctx_valid,
  output logic [255:0] ctx_complete,
  output logic [511:0] ctx_gen,
  input  logic         ro_free_ctx_valid,
  input  logic [7:0]   ro_free_ctx,
  input  logic         ro_free_seg_valid,
  input  logic [7:0]   ro_free_seg,
  input  logic [255:0] landed,

  output logic         rc_link_req,
  output logic [7:0]   rc_link_seg,
  input  logic         rc_link_gnt,
  input  logic         rc_link_rvalid,
  input  logic [7:0]   rc_link_prev,

  output logic         free_init_done,

  output logic         ev_refused_set,
  output logic         ev_refused_seg,
  output logic         ev_duplicate,
  output logic         ev_malformed,
  output logic         ev_reclaim
);

  // slot insertion and metadata ready
  logic slot_req;
  logic slot_steer;
  logic slot_reclaim;
  logic slot_steer_q;
  logic slot_reclaim_q;
  logic ready_q;

  assign slot_steer   = st_slot_req;
  assign slot_reclaim = slot_req & ~st_slot_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_steer_q   <= 1'b0;
      slot_reclaim_q <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      slot_steer_q   <= slot_steer;
      slot_reclaim_q <= slot_reclaim;
      ready_q        <= free_init_done & cfg_ready & cfg_enable & ~dq_almost_full & ~skid_busy &
                        ~slot_steer & ~slot_reclaim;
    end
  end

  assign ing_meta_ready = ready_q;

  // metadata register (C0)
  logic        c0_packet;
  logic        c0_reclaim;
  logic        c0_steer;
  logic [55:0] c0_key;
  logic [3:0]  c0_index;
  logic [8:0]  c0_pay_len_m1;
  logic [11:0] c0_msg_len_m1;
  logic [7:0]  c0_victim;
  logic [1:0]  c0_victim_gen;
  logic [7:0]  victim_ctx;
  logic [1:0]  victim_gen;

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_packet  <= 1'b0;
      c0_reclaim <= 1'b0;
      c0_steer   <= 1'b0;
    end else begin
      c0_packet  <= ing_meta_valid & ready_q;
      c0_reclaim <= slot_reclaim_q;
      c0_steer   <= slot_steer_q;
    end
    c0_key        <= ing_meta_data[55:0];
    c0_index      <= ing_meta_data[59:56];
    c0_pay_len_m1 <= {1'b0, ing_meta_data[67:60]};
    c0_msg_len_m1 <= ing_meta_data[80:69];
    c0_victim     <= victim_ctx;
    c0_victim_gen <= victim_gen;
  end

  // units
  logic [6:0]  c0_hash;
  logic [6:0]  c0_set;
  logic [55:0] c1_key;
  logic [1:0]  c1_tag_equal;
  logic        admit;
  logic        admit_ok;
  logic [7:0]  head_seg;
  logic        below_threshold;
  logic        walk_free_valid;
  logic [7:0]  walk_free_seg;

  logic        c3_packet;
  logic        c3_reclaim;
  logic        c3_steer;
  logic        c3_keep;
  logic        c3_alloc;
  logic        c3_complete;
  logic        c3_reclaim_done;
  logic        c3_way;
  logic [6:0]  c3_set;
  logic [55:0] c3_key;
  logic [3:0]  c3_index;
  logic [3:0]  c3_beats;
  logic [11:0] c3_msg_len_m1;
  logic [15:0] c3_bitmap;
  logic [7:0]  c3_seg;
  logic [7:0]  c3_prev;
  logic [1:0]  c3_gen;
  logic        c3_malformed;
  logic        c3_duplicate;
  logic        c3_refused_set;
  logic        c3_refused_seg;

  assign c0_set = c0_reclaim ? c0_victim[6:0] : c0_hash;

  rrb_lookup u_lookup (
    .clk          (clk),
    .scan_en      (scan_en),
    .c0_read      (c0_packet),
    .c0_key       (c0_key),
    .c0_hash      (c0_hash),
    .c1_key       (c1_key),
    .c1_tag_equal (c1_tag_equal),
    .tag_we       (c3_alloc),
    .tag_way      (c3_way),
    .tag_set      (c3_set),
    .tag_key      (c3_key)
  );

  rrb_context u_context (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .c0_packet         (c0_packet),
    .c0_reclaim        (c0_reclaim),
    .c0_steer          (c0_steer),
    .c0_key            (c0_key),
    .c0_index          (c0_index),
    .c0_pay_len_m1     (c0_pay_len_m1),
    .c0_msg_len_m1     (c0_msg_len_m1),
    .c0_set            (c0_set),
    .c0_way            (c0_victim[7]),
    .c0_gen            (c0_victim_gen),
    .c1_key            (c1_key),
    .c1_tag_equal      (c1_tag_equal),
    .admit_ok          (admit_ok),
    .head_seg          (head_seg),
    .admit             (admit),
    .c3_packet         (c3_packet),
    .c3_reclaim        (c3_reclaim),
    .c3_steer          (c3_steer),
    .c3_keep           (c3_keep),
    .c3_alloc          (c3_alloc),
    .c3_complete       (c3_complete),
    .c3_reclaim_done   (c3_reclaim_done),
    .c3_way            (c3_way),
    .c3_set            (c3_set),
    .c3_key            (c3_key),
    .c3_index          (c3_index),
    .c3_beats          (c3_beats),
    .c3_msg_len_m1     (c3_msg_len_m1),
    .c3_bitmap         (c3_bitmap),
    .c3_seg            (c3_seg),
    .c3_prev           (c3_prev),
    .c3_gen            (c3_gen),
    .c3_malformed      (c3_malformed),
    .c3_duplicate      (c3_duplicate),
    .c3_refused_set    (c3_refused_set),
    .c3_refused_seg    (c3_refused_seg),
    .ctx_valid         (ctx_valid),
    .ctx_complete      (ctx_complete),
    .ctx_gen           (ctx_gen),
    .ro_free_ctx_valid (ro_free_ctx_valid),
    .ro_free_ctx       (ro_free_ctx)
  );

  rrb_alloc u_alloc (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_threshold   (cfg_threshold),
    .pop             (admit),
    .head_seg        (head_seg),
    .admit_ok        (admit_ok),
    .below_threshold (below_threshold),
    .init_done       (free_init_done),
    .free_a_valid    (ro_free_seg_valid),
    .free_a_seg      (ro_free_seg),
    .free_b_valid    (walk_free_valid),
    .free_b_seg      (walk_free_seg)
  );

  rrb_reclaim u_reclaim (
    .clk             (clk),
    .rst             (rst),
    .ctx_valid       (ctx_valid),
    .ctx_complete    (ctx_complete),
    .ctx_gen         (ctx_gen),
    .c3_alloc        (c3_alloc),
    .c3_keep         (c3_keep),
    .c3_complete     (c3_complete),
    .c3_reclaim      (c3_reclaim),
    .c3_reclaim_done (c3_reclaim_done),
    .c3_refused_seg  (c3_refused_seg),
    .c3_refused_set  (c3_refused_set),
    .c3_ctx          ({c3_way, c3_set}),
    .c3_prev         (c3_prev),
    .c3_bitmap       (c3_bitmap),
    .below_threshold (below_threshold),
    .slot_req        (slot_req),
    .slot_taken      (slot_reclaim),
    .victim_ctx      (victim_ctx),
    .victim_gen      (victim_gen),
    .rc_link_req     (rc_link_req),
    .rc_link_seg     (rc_link_seg),
    .rc_link_gnt     (rc_link_gnt),
    .rc_link_rvalid  (rc_link_rvalid),
    .rc_link_prev    (rc_link_prev),
    .landed          (landed),
    .free_valid      (walk_free_valid),
    .free_seg        (walk_free_seg)
  );

  // C3 results
  assign dec_valid  = c3_packet;
  assign dec_keep   = c3_keep;
  assign dec_seg    = c3_seg;
  assign dec_beats  = c3_beats;

  assign lnk_we     = c3_keep;
  assign lnk_seg    = c3_seg;
  assign lnk_prev   = c3_prev;
  assign lnk_idx    = c3_index;

  assign cmp_valid  = c3_keep & c3_complete;
  assign cmp_conn   = c3_key[23:0];
  assign cmp_handle = {c3_msg_len_m1, c3_seg, c3_gen, c3_way, c3_set};

  assign st_slot_c3 = c3_steer;

  assign ev_refused_set = c3_refused_set;
  assign ev_refused_seg = c3_refused_seg;
  assign ev_duplicate   = c3_duplicate;
  assign ev_malformed   = c3_malformed;
  assign ev_reclaim     = c3_reclaim_done;

endmodule
