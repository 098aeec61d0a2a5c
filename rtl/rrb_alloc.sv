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
  logic       partial_move;
  logic       full_word;
  logic       word_direct;
  logic       ring_we;
  logic       refill;
  logic       fill_we;

  assign wb_total = {1'b0, wb_count_q} + {2'b0, new_count};

  // a part-filled buffer is handed out only when the ring and the refill are
  // empty, which free_count < 8 guarantees
  assign partial_move = init_done_q & (free_count_q < 9'd8) & (wb_count_q != 3'd0);
  assign full_word    = ~partial_move & (wb_total >= 4'd8);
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
    end else if (partial_move) begin
      push_count = {1'b0, wb_count_q};
      for (int i = 0; i < 7; i++) begin
        push_seg[i] = wb_entry_q[i];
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
    if (partial_move) begin
      wb_entry_q[0] <= new_seg[0];
      wb_entry_q[1] <= new_seg[1];
    end else if (full_word) begin
      wb_entry_q[0] <= joined[8];
    end else begin
      for (int i = 0; i < 7; i++) begin
        wb_entry_q[i] <= joined[i];
      end
    end
  end

  // counts
  logic [8:0] count_base;
  logic [8:0] count_add;

  always_comb begin
    if (fill_we || full_word) begin
      count_add = 9'd8;
    end else if (partial_move) begin
      count_add = {6'd0, wb_count_q};
    end else begin
      count_add = 9'd0;
    end
  end

  assign count_base = free_count_q + count_add;

  // both outcomes of the decision are ready before it arrives
  logic [4:0] pf_count_keep;
  logic [4:0] pf_count_pop;
  logic [3:0] pf_rd_pop;
  logic [8:0] count_pop;

  assign pf_count_keep = pf_count_q + {1'b0, push_count};
  assign pf_count_pop  = pf_count_keep - 5'd1;
  assign pf_rd_pop     = pf_rd_q + 4'd1;
  assign count_pop     = count_base - 9'd1;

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

      if (partial_move) begin
        wb_count_q <= {1'b0, new_count};
      end else if (full_word) begin
        wb_count_q <= 3'(wb_total - 4'd8);
      end else begin
        wb_count_q <= 3'(wb_total);
      end

      // the flag is built for the next cycle so the decision reads a flop
      free_count_q <= pop ? count_pop : count_base;
      if (pop) begin
        admit_ok_q <= (count_base > {1'b0, thr_admit});
      end else begin
        admit_ok_q <= (count_base >= {1'b0, thr_admit});
      end

      if (fill_we && ring_tail_q == 5'd31) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign admit_ok        = admit_ok_q;
  assign below_threshold = free_count_q < {1'b0, thr_q};
  assign init_done       = init_done_q;

endmodule
