module rrb_alloc (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic [7:0] cfg_threshold,

  input  logic       pop,
  output logic [7:0] head_seg,
  output logic       admit_ok,
  output logic       below_threshold,
  output logic       init_done,

  input  logic       free_a_valid,
  input  logic [7:0] free_a_seg,
  input  logic       free_b_valid,
  input  logic [7:0] free_b_seg
);

  // threshold
  logic [7:0] thr_clamped;
  logic [7:0] thr_admit;
  logic [7:0] thr_q;

  assign thr_clamped = (cfg_threshold > 8'd232) ? 8'd232 : cfg_threshold;
  assign thr_admit   = (thr_clamped == 8'd0) ? 8'd1 : thr_clamped;

  // state
  logic [7:0] pf_entry_q [16];
  logic [3:0] pf_rd_q;
  logic [4:0] pf_count_q;
  logic [7:0] wb_entry_q [7];
  logic [2:0] wb_count_q;
  logic [4:0] ring_head_q;
  logic [4:0] ring_tail_q;
  logic [5:0] ring_words_q;
  logic       refill_pending_q;
  logic [8:0] free_count_q;
  logic       counted_q;
  logic       admit_ok_q;
  logic       init_done_q;

  // freed segments this cycle, packed to the front
  logic [1:0] new_count;
  logic [7:0] new_seg [2];

  assign new_count  = {1'b0, free_a_valid} + {1'b0, free_b_valid};
  assign new_seg[0] = free_a_valid ? free_a_seg : free_b_seg;
  assign new_seg[1] = free_b_seg;

  // word buffer followed by this cycle's frees
  logic [7:0] joined [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      if (i < 7 && 3'(i) < wb_count_q) begin
        joined[i] = wb_entry_q[i];
      end else if (4'(i) == {1'b0, wb_count_q}) begin
        joined[i] = new_seg[0];
      end else begin
        joined[i] = new_seg[1];
      end
    end
  end

  // what happens to the word buffer
  logic [3:0] wb_total;
  logic       flush;
  logic       full_word;
  logic       low;
  logic       low_keep;
  logic [3:0] low_count;
  logic [2:0] wb_left;
  logic       hand_on;
  logic       word_direct;
  logic       ring_we;
  logic       refill;
  logic       fill_we;

  assign wb_total = {1'b0, wb_count_q} + {2'b0, new_count};

  // Entries that a hand-out counted in the cycle before go to the prefetch
  // now. Below a count of 8 the ring and the refill are empty and freed
  // segments go straight to the prefetch, except the walker's when the
  // readout's free brings the count from 7 to 8.
  assign flush     = counted_q;
  assign full_word = ~counted_q & (wb_total >= 4'd8);
  assign low       = init_done_q & ~counted_q & ~full_word & (free_count_q < 9'd8);
  assign low_keep  = (free_count_q == 9'd7) & (new_count == 2'd2);
  assign low_count = wb_total - {3'd0, low_keep};

  always_comb begin
    if (flush) begin
      wb_left = {1'b0, new_count};
    end else if (full_word) begin
      wb_left = 3'(wb_total - 4'd8);
    end else if (low) begin
      wb_left = {2'd0, low_keep};
    end else begin
      wb_left = 3'(wb_total);
    end
  end

  assign word_direct  = full_word & (ring_words_q == 6'd0) & ~refill_pending_q & (pf_count_q <= 5'd8);
  assign fill_we      = ~init_done_q & ~rst;
  assign ring_we      = fill_we | (full_word & ~word_direct);
  assign refill       = init_done_q & (ring_words_q != 6'd0) & ~refill_pending_q & (pf_count_q <= 5'd8);

  // ring memory
  logic [63:0] ring_wdata;
  logic [63:0] ring_rdata;
  logic [63:0] full_data;
  logic [63:0] fill_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      full_data[8*i +: 8] = joined[i];
      fill_data[8*i +: 8] = {ring_tail_q, 3'(i)};
    end
  end

  assign ring_wdata = fill_we ? fill_data : full_data;

  rrb_sram_rf #(
    .WORDS (64)
  ) u_ring (
    .clk      (clk),
    .scan_en  (scan_en),
    .ren      (refill),
    .raddr    ({1'b0, ring_head_q}),
    .rdata    (ring_rdata),
    .rcollide (),
    .wen      (ring_we),
    .waddr    ({1'b0, ring_tail_q}),
    .wdata    (ring_wdata),
    .wmask    ({64{1'b1}})
  );

  // prefetch push
  logic [3:0] push_count;
  logic [7:0] push_seg [8];
  logic [3:0] push_base;

  always_comb begin
    push_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      push_seg[i] = ring_rdata[8*i +: 8];
    end
    if (refill_pending_q) begin
      push_count = 4'd8;
    end else if (word_direct) begin
      push_count = 4'd8;
      for (int i = 0; i < 8; i++) begin
        push_seg[i] = joined[i];
      end
    end else if (flush) begin
      push_count = {1'b0, wb_count_q};
      for (int i = 0; i < 7; i++) begin
        push_seg[i] = wb_entry_q[i];
      end
    end else if (low) begin
      push_count = low_count;
      for (int i = 0; i < 8; i++) begin
        push_seg[i] = joined[i];
      end
    end
  end

  assign push_base = pf_rd_q + pf_count_q[3:0];
  assign head_seg  = pf_entry_q[pf_rd_q];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] offset;
      offset = 4'(i) - push_base;
      if (offset < push_count) begin
        pf_entry_q[i] <= push_seg[offset[2:0]];
      end
    end
  end

  // word buffer
  always_ff @(posedge clk) begin
    if (flush) begin
      wb_entry_q[0] <= new_seg[0];
      wb_entry_q[1] <= new_seg[1];
    end else if (full_word) begin
      wb_entry_q[0] <= joined[8];
    end else if (low) begin
      wb_entry_q[0] <= new_seg[1];
    end else begin
      for (int i = 0; i < 7; i++) begin
        wb_entry_q[i] <= joined[i];
      end
    end
  end

  // Counts and admission flags for every case are worked out from flops, and
  // the frees and the decision only select, because the walker's free comes
  // late. Below 8 the frees add 0, 1 or 2 (low_step), and a hand-on gives
  // hand_base plus the frees of the cycle.
  logic [8:0] thr_wide;
  logic       count_eight;
  logic       count_seven;
  logic [8:0] count_word;
  logic [3:0] low_base;
  logic [3:0] hand_base;
  logic [1:0] low_step;
  logic [3:0] low_sum [3];
  logic [3:0] hand_sum [3];
  logic [2:0] low_ge;
  logic [2:0] low_gt;
  logic [2:0] hand_ge;
  logic       word_ge;
  logic       word_gt;
  logic       same_ge;
  logic       same_gt;

  assign thr_wide    = {1'b0, thr_admit};
  assign count_eight = free_count_q == 9'd8;
  assign count_seven = free_count_q == 9'd7;
  assign count_word  = free_count_q + 9'd8;
  assign low_base    = free_count_q[3:0] + {1'b0, wb_count_q};
  assign hand_base   = counted_q ? 4'd7 : (count_eight ? 4'd7 + {1'b0, wb_count_q} : 4'd6);
  assign low_step    = new_count - {1'b0, low_keep};
  assign word_ge     = count_word >= thr_wide;
  assign word_gt     = count_word > thr_wide;
  assign same_ge     = free_count_q >= thr_wide;
  assign same_gt     = free_count_q > thr_wide;

  // The frees of a cycle add at most two, and low_keep takes one back only
  // when there are two, so low_step never reaches the missing fourth entry.
  // Checked from the edge after each attempt starts, so that a drawn start
  // state is not judged before the first edge has loaded the reset.
  low_step_bound: assert property (@(posedge clk) disable iff (rst || scan_en) ##1 low_step != 2'd3);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      low_sum[j]  = low_base + 4'(j);
      hand_sum[j] = hand_base + 4'(j);
      low_ge[j]   = {5'd0, low_sum[j]} >= thr_wide;
      low_gt[j]   = {5'd0, low_sum[j]} > thr_wide;
      hand_ge[j]  = {5'd0, hand_sum[j]} >= thr_wide;
    end
  end

  // A hand-out that takes the count from 8 to 7 also counts the part-filled
  // word, which moves to the prefetch in the next cycle. The ring is empty
  // then, so the order of the free list is kept.
  assign hand_on = init_done_q & (ring_words_q == 6'd0) & ~refill_pending_q &
                   ((counted_q & count_eight & (new_count != 2'd0)) |
                    (~counted_q & count_eight & ~full_word & (wb_total != 4'd0)) |
                    (low & low_keep & count_seven));

  logic [8:0] count_base;
  logic [8:0] count_pop;
  logic       admit_keep;
  logic       admit_pop;

  always_comb begin
    if (fill_we || full_word) begin
      count_base = count_word;
      count_pop  = count_word - 9'd1;
      admit_keep = word_ge;
      admit_pop  = word_gt;
    end else if (low) begin
      count_base = {5'd0, low_sum[low_step]};
      count_pop  = {5'd0, low_sum[low_step] - 4'd1};
      admit_keep = low_ge[low_step];
      admit_pop  = low_gt[low_step];
    end else begin
      count_base = free_count_q;
      count_pop  = free_count_q - 9'd1;
      admit_keep = same_ge;
      admit_pop  = same_gt;
    end
    if (hand_on) begin
      count_pop = {5'd0, hand_sum[new_count]};
      admit_pop = hand_ge[new_count];
    end
  end

  // both outcomes of the decision are ready before it arrives
  logic [4:0] pf_count_keep;
  logic [4:0] pf_count_pop;
  logic [3:0] pf_rd_pop;

  assign pf_count_keep = pf_count_q + {1'b0, push_count};
  assign pf_count_pop  = pf_count_keep - 5'd1;
  assign pf_rd_pop     = pf_rd_q + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_rd_q          <= 4'd0;
      pf_count_q       <= 5'd0;
      wb_count_q       <= 3'd0;
      ring_head_q      <= 5'd0;
      ring_tail_q      <= 5'd0;
      ring_words_q     <= 6'd0;
      refill_pending_q <= 1'b0;
      free_count_q     <= 9'd0;
      counted_q        <= 1'b0;
      admit_ok_q       <= 1'b0;
      init_done_q      <= 1'b0;
      thr_q            <= 8'd0;
    end else begin
      pf_rd_q          <= pop ? pf_rd_pop : pf_rd_q;
      pf_count_q       <= pop ? pf_count_pop : pf_count_keep;
      ring_head_q      <= ring_head_q + {4'd0, refill};
      ring_tail_q      <= ring_tail_q + {4'd0, ring_we};
      ring_words_q     <= ring_words_q + {5'd0, ring_we} - {5'd0, refill};
      refill_pending_q <= refill;
      thr_q            <= thr_clamped;

      wb_count_q       <= wb_left;

      // the flag is built for the next cycle so the decision reads a flop
      free_count_q <= pop ? count_pop : count_base;
      counted_q    <= pop & hand_on;
      admit_ok_q   <= pop ? admit_pop : admit_keep;

      if (fill_we && ring_tail_q == 5'd31) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign admit_ok        = admit_ok_q;
  assign below_threshold = free_count_q < {1'b0, thr_q};
  assign init_done       = init_done_q;

endmodule
