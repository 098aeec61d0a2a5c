module rrb_context (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         c0_packet,
  input  logic         c0_reclaim,
  input  logic         c0_steer,
  input  logic [55:0]  c0_key,
  input  logic [3:0]   c0_index,
  input  logic [8:0]   c0_pay_len_m1,
  input  logic [11:0]  c0_msg_len_m1,
  input  logic [6:0]   c0_set,
  input  logic         c0_way,
  input  logic [1:0]   c0_gen,

  output logic [55:0]  c1_key,
  input  logic [1:0]   c1_tag_equal,

  input  logic         admit_ok,
  input  logic [7:0]   head_seg,
  output logic         admit,

  output logic         c3_packet,
  output logic         c3_reclaim,
  output logic         c3_steer,
  output logic         c3_keep,
  output logic         c3_alloc,
  output logic         c3_complete,
  output logic         c3_reclaim_done,
  output logic         c3_way,
  output logic [6:0]   c3_set,
  output logic [55:0]  c3_key,
  output logic [3:0]   c3_index,
  output logic [3:0]   c3_beats,
  output logic [11:0]  c3_msg_len_m1,
  output logic [15:0]  c3_bitmap,
  output logic [7:0]   c3_seg,
  output logic [7:0]   c3_prev,
  output logic [1:0]   c3_gen,
  output logic         c3_malformed,
  output logic         c3_duplicate,
  output logic         c3_refused_set,
  output logic         c3_refused_seg,

  output logic [255:0] ctx_valid,
  output logic [255:0] ctx_complete,
  output logic [511:0] ctx_gen,
  input  logic         ro_free_ctx_valid,
  input  logic [7:0]   ro_free_ctx
);

  // context state flops
  logic [255:0] valid_q;
  logic [255:0] complete_q;
  logic [1:0]   gen_q [256];

  // C1 stage
  logic        c1_packet;
  logic        c1_reclaim;
  logic        c1_steer;
  logic [3:0]  c1_index;
  logic [8:0]  c1_pay_len_m1;
  logic [11:0] c1_msg_len_m1;
  logic [6:0]  c1_set;
  logic        c1_way;
  logic [1:0]  c1_gen;

  // C2 stage
  logic        c2_packet;
  logic        c2_reclaim;
  logic        c2_steer;
  logic        c2_bad_own;
  logic        c2_key_equal_1;
  logic        c2_match_2;
  logic        c2_match_2_way;
  logic        c2_set_equal_1;
  logic        c2_msg_len_equal_1;
  logic [55:0] c2_key;
  logic [3:0]  c2_index;
  logic [8:0]  c2_pay_len;
  logic [3:0]  c2_beats;
  logic [11:0] c2_msg_len_m1;
  logic [6:0]  c2_set;
  logic        c2_way;
  logic [15:0] c2_onehot;
  logic [15:0] c2_full_mask;
  logic        c2_single;
  logic [1:0]  c2_valid;
  logic [1:0]  c2_complete;
  logic [1:0]  c2_gen_ok;
  logic [1:0]  c2_hit;
  logic [1:0]  c2_dup;
  logic [1:0]  c2_bad_len;
  logic [1:0]  c2_completes;
  logic [1:0]  c2_gen_now [2];
  logic [15:0] c2_bitmap_next [2];
  logic [12:0] c2_bytes_next [2];
  logic [7:0]  c2_tail [2];

  // C3 stage
  logic        c3_has_ctx;
  logic [12:0] c3_bytes;

  // C1: memory data arrives; a read in the cycle of a C3 write to the same
  // set gets the written word from the wrapper's bypass (distance 3)
  logic [63:0] ctx_rdata [2];

  for (genvar w = 0; w < 2; w++) begin : g_mem
    rrb_sram_rf #(
      .WORDS (128)
    ) u_ctx (
      .clk      (clk),
      .scan_en  (scan_en),
      .ren      (c0_packet | c0_reclaim),
      .raddr    (c0_set),
      .rdata    (ctx_rdata[w]),
      .rcollide (),
      .wen      (c3_keep & (c3_way == 1'(w))),
      .waddr    (c3_set),
      .wdata    ({15'd0, c3_seg, c3_msg_len_m1, c3_bytes, c3_bitmap}),
      .wmask    ({64{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_packet  <= 1'b0;
      c1_reclaim <= 1'b0;
      c1_steer   <= 1'b0;
    end else begin
      c1_packet  <= c0_packet;
      c1_reclaim <= c0_reclaim;
      c1_steer   <= c0_steer;
    end
    c1_key        <= c0_key;
    c1_index      <= c0_index;
    c1_pay_len_m1 <= c0_pay_len_m1;
    c1_msg_len_m1 <= c0_msg_len_m1;
    c1_set        <= c0_set;
    c1_way        <= c0_way;
    c1_gen        <= c0_gen;
  end

  // C1: checks of the packet's own fields
  logic [3:0]  last_index;
  logic        bad_own;
  logic [15:0] onehot;
  logic [15:0] full_mask;
  logic [8:0]  pay_len;

  assign last_index = c1_msg_len_m1[11:8];
  assign pay_len    = c1_pay_len_m1 + 9'd1;
  assign onehot     = c1_packet ? (16'd1 << c1_index) : 16'd0;
  assign full_mask  = 16'hFFFF >> (4'd15 - last_index);

  always_comb begin
    if (c1_index > last_index) begin
      bad_own = 1'b1;
    end else if (c1_index == last_index) begin
      bad_own = (c1_pay_len_m1 != {1'b0, c1_msg_len_m1[7:0]});
    end else begin
      bad_own = (c1_pay_len_m1 != 9'd255);
    end
  end

  // C1: key compares with the packets one and two slots ahead
  logic key_equal_1;
  logic match_2;

  assign key_equal_1 = c1_packet & c2_packet & ~c2_bad_own & (c1_key == c2_key);
  assign match_2     = c1_packet & c3_packet & c3_has_ctx & (c1_key == c3_key);

  // C1: both ways of the set, with the slot in C3 (distance 2) and a
  // readout free applied as the flops will hold them next cycle
  logic [1:0]  way_valid;
  logic [1:0]  way_complete;
  logic [1:0]  way_gen [2];
  logic [1:0]  way_hit;
  logic [1:0]  way_dup;
  logic [1:0]  way_bad_len;
  logic [1:0]  way_completes;
  logic [15:0] way_bitmap_next [2];
  logic [12:0] way_bytes_next [2];
  logic [7:0]  way_tail [2];

  // flags of the C3 word (distance 2), built beside those of the memory words
  logic [15:0] c3_word_bitmap_next;
  logic [12:0] c3_word_bytes_next;
  logic        c3_word_dup;
  logic        c3_word_bad_len;
  logic        c3_word_completes;

  assign c3_word_bitmap_next = c3_bitmap | onehot;
  assign c3_word_bytes_next  = c3_bytes + {4'd0, pay_len};
  assign c3_word_dup         = |(c3_bitmap & onehot);
  assign c3_word_bad_len     = (c3_msg_len_m1 != c1_msg_len_m1);
  assign c3_word_completes   = (c3_word_bitmap_next == full_mask);

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [7:0]  ctx;
    logic        ahead;
    logic        freed;
    logic        use_c3;
    logic [15:0] mem_bitmap;
    logic [15:0] mem_bitmap_next;

    assign ctx   = {1'(w), c1_set};
    assign ahead = (c3_set == c1_set) & (c3_way == 1'(w));
    assign freed = ro_free_ctx_valid & (ro_free_ctx == ctx);

    assign way_valid[w]    = (c3_alloc & ahead) | (valid_q[ctx] & ~(c3_reclaim_done & ahead) & ~freed);
    assign way_complete[w] = (c3_keep & ahead) ? c3_complete : complete_q[ctx];
    assign way_gen[w]      = gen_q[ctx] + {1'b0, (c3_reclaim_done & ahead) | freed};

    // the tag of a context allocated two slots ahead is not written yet; one
    // allocated one slot ahead is still invalid here, so its stale tag cannot hit
    assign way_hit[w] = c1_packet & c1_tag_equal[w] & way_valid[w] & ~(c3_alloc & ahead);

    assign use_c3          = c3_keep & ahead;
    assign mem_bitmap      = ctx_rdata[w][15:0];
    assign mem_bitmap_next = mem_bitmap | onehot;

    assign way_bitmap_next[w] = use_c3 ? c3_word_bitmap_next : mem_bitmap_next;
    assign way_bytes_next[w]  = use_c3 ? c3_word_bytes_next : (ctx_rdata[w][28:16] + {4'd0, pay_len});
    assign way_tail[w]        = use_c3 ? c3_seg : ctx_rdata[w][48:41];
    assign way_dup[w]         = use_c3 ? c3_word_dup : |(mem_bitmap & onehot);
    assign way_bad_len[w]     = use_c3 ? c3_word_bad_len : (ctx_rdata[w][40:29] != c1_msg_len_m1);
    assign way_completes[w]   = use_c3 ? c3_word_completes : (mem_bitmap_next == full_mask);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_packet  <= 1'b0;
      c2_reclaim <= 1'b0;
      c2_steer   <= 1'b0;
    end else begin
      c2_packet  <= c1_packet;
      c2_reclaim <= c1_reclaim;
      c2_steer   <= c1_steer;
    end
    c2_bad_own         <= bad_own;
    c2_key_equal_1     <= key_equal_1;
    c2_match_2         <= match_2;
    c2_match_2_way     <= c3_way;
    c2_set_equal_1     <= (c2_packet | c2_reclaim) & (c1_set == c2_set);
    c2_msg_len_equal_1 <= (c1_msg_len_m1 == c2_msg_len_m1);
    c2_key             <= c1_key;
    c2_index           <= c1_index;
    c2_pay_len         <= pay_len;
    c2_beats           <= c1_pay_len_m1[8:5] + 4'd1;
    c2_msg_len_m1      <= c1_msg_len_m1;
    c2_set             <= c1_set;
    c2_way             <= c1_way;
    c2_onehot          <= onehot;
    c2_full_mask       <= full_mask;
    c2_single          <= (last_index == 4'd0);
    c2_valid           <= way_valid;
    c2_complete        <= way_complete;
    c2_hit             <= way_hit;
    for (int w = 0; w < 2; w++) begin
      c2_gen_ok[w]         <= (way_gen[w] == c1_gen);
      c2_gen_now[w]        <= way_gen[w];
      c2_dup[w]            <= way_dup[w];
      c2_bad_len[w]        <= way_bad_len[w];
      c2_completes[w]      <= way_completes[w];
      c2_bitmap_next[w]    <= way_bitmap_next[w];
      c2_bytes_next[w]     <= way_bytes_next[w];
      c2_tail[w]           <= way_tail[w];
    end
  end

  // C2: effects of the slot one ahead, now in C3
  logic [1:0] ahead_alloc;
  logic [1:0] ahead_write;
  logic [1:0] ahead_reclaim;
  logic [1:0] live;
  logic [1:0] valid_now;
  logic [1:0] complete_now;

  for (genvar w = 0; w < 2; w++) begin : g_now
    logic ahead;

    assign ahead            = c2_set_equal_1 & (c3_way == 1'(w));
    assign ahead_alloc[w]   = c3_alloc & ahead;
    assign ahead_write[w]   = c3_keep & ahead;
    assign ahead_reclaim[w] = c3_reclaim_done & ahead;
    assign live[w]          = c2_valid[w] & ~ahead_alloc[w] & ~ahead_reclaim[w];
    assign valid_now[w]     = (c2_valid[w] | ahead_alloc[w]) & ~ahead_reclaim[w];
    assign complete_now[w]  = ahead_write[w] ? c3_complete : c2_complete[w];
  end

  // C2: which context the packet belongs to; a context that the slot one
  // ahead allocated or reclaimed is no longer the one seen in C1
  logic match_1;
  logic has_cand;
  logic cand_way;
  logic cand_live;

  assign match_1 = c2_key_equal_1 & c3_has_ctx;

  always_comb begin
    has_cand  = 1'b1;
    cand_way  = 1'b0;
    cand_live = 1'b0;
    if (c2_reclaim) begin
      cand_way  = c2_way;
      cand_live = live[c2_way];
    end else if (match_1) begin
      cand_way  = c3_way;
      cand_live = c3_alloc | c2_valid[c3_way];
    end else if (c2_match_2) begin
      cand_way  = c2_match_2_way;
      cand_live = live[c2_match_2_way];
    end else if (c2_hit[0] & live[0]) begin
      cand_way  = 1'b0;
      cand_live = 1'b1;
    end else if (c2_hit[1] & live[1]) begin
      cand_way  = 1'b1;
      cand_live = 1'b1;
    end else begin
      has_cand  = 1'b0;
    end
  end

  // C2: context word, from the slot one ahead when it wrote this context
  logic        use_ahead;
  logic        bad_len;
  logic        dup;
  logic        completes;
  logic [15:0] ahead_bitmap_next;

  assign use_ahead         = ahead_write[cand_way];
  assign ahead_bitmap_next = c3_bitmap | c2_onehot;
  assign bad_len           = use_ahead ? ~c2_msg_len_equal_1 : c2_bad_len[cand_way];
  assign dup               = use_ahead ? |(c3_bitmap & c2_onehot) : c2_dup[cand_way];
  assign completes         = use_ahead ? (ahead_bitmap_next == c2_full_mask) : c2_completes[cand_way];

  // C2: decision
  logic good;
  logic found;
  logic both_valid;
  logic want;
  logic alloc;
  logic way;
  logic complete_new;
  logic reclaim_do;

  assign good         = c2_packet & ~c2_bad_own;
  assign found        = good & has_cand & cand_live;
  assign both_valid   = valid_now[0] & valid_now[1];
  assign want         = good & (found ? (~bad_len & ~dup) : ~both_valid);
  assign admit        = want & admit_ok;
  assign alloc        = admit & ~found;
  assign way          = (found | c2_reclaim) ? cand_way : valid_now[0];
  assign complete_new = found ? completes : c2_single;
  assign reclaim_do   = c2_reclaim & cand_live & ~complete_now[cand_way] & c2_gen_ok[cand_way];

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_packet       <= 1'b0;
      c3_reclaim      <= 1'b0;
      c3_steer        <= 1'b0;
      c3_keep         <= 1'b0;
      c3_alloc        <= 1'b0;
      c3_has_ctx      <= 1'b0;
      c3_complete     <= 1'b0;
      c3_reclaim_done <= 1'b0;
      c3_malformed    <= 1'b0;
      c3_duplicate    <= 1'b0;
      c3_refused_set  <= 1'b0;
      c3_refused_seg  <= 1'b0;
    end else begin
      c3_packet       <= c2_packet;
      c3_reclaim      <= c2_reclaim;
      c3_steer        <= c2_steer;
      c3_keep         <= admit;
      c3_alloc        <= alloc;
      c3_has_ctx      <= found | alloc;
      c3_complete     <= admit & complete_new;
      c3_reclaim_done <= reclaim_do;
      c3_malformed    <= c2_packet & (c2_bad_own | (found & bad_len));
      c3_duplicate    <= found & ~bad_len & dup;
      c3_refused_set  <= good & ~found & both_valid;
      c3_refused_seg  <= want & ~admit_ok;
    end
    c3_way        <= way;
    c3_set        <= c2_set;
    c3_key        <= c2_key;
    c3_index      <= c2_index;
    c3_beats      <= c2_beats;
    c3_msg_len_m1 <= c2_msg_len_m1;
    c3_seg        <= head_seg;
    c3_gen        <= c2_gen_now[way] + {1'b0, ahead_reclaim[way]};
    if (found | c2_reclaim) begin
      c3_bitmap <= use_ahead ? ahead_bitmap_next : c2_bitmap_next[cand_way];
      c3_bytes  <= use_ahead ? (c3_bytes + {4'd0, c2_pay_len}) : c2_bytes_next[cand_way];
      c3_prev   <= use_ahead ? c3_seg : c2_tail[cand_way];
    end else begin
      c3_bitmap <= c2_onehot;
      c3_bytes  <= {4'd0, c2_pay_len};
      c3_prev   <= head_seg;
    end
  end

  // context state, written from C3
  always_ff @(posedge clk) begin
    for (int c = 0; c < 256; c++) begin
      if (rst) begin
        valid_q[c]    <= 1'b0;
        complete_q[c] <= 1'b0;
        gen_q[c]      <= 2'd0;
      end else begin
        if (c3_alloc && {c3_way, c3_set} == 8'(c)) begin
          valid_q[c] <= 1'b1;
        end
        if (c3_keep && {c3_way, c3_set} == 8'(c)) begin
          complete_q[c] <= c3_complete;
        end
        if ((c3_reclaim_done && {c3_way, c3_set} == 8'(c)) || (ro_free_ctx_valid && ro_free_ctx == 8'(c))) begin
          valid_q[c] <= 1'b0;
          gen_q[c]   <= gen_q[c] + 2'd1;
        end
      end
    end
  end

  assign ctx_valid    = valid_q;
  assign ctx_complete = complete_q;

  always_comb begin
    for (int c = 0; c < 256; c++) begin
      ctx_gen[2*c +: 2] = gen_q[c];
    end
  end

endmodule
