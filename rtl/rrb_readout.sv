module rrb_readout (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         dma_req_valid,
  output logic         dma_req_ready,
  input  logic [7:0]   dma_req_ctx,
  input  logic [1:0]   dma_req_gen,
  input  logic [7:0]   dma_req_tail,
  input  logic [11:0]  dma_req_len,

  output logic         dma_rd_valid,
  input  logic         dma_rd_ready,
  output logic [255:0] dma_rd_data,
  output logic         dma_rd_last,
  output logic [11:0]  dma_rd_offset,
  output logic [5:0]   dma_rd_bytes,
  output logic         dma_rd_error,

  input  logic [255:0] ctx_valid,
  input  logic [255:0] ctx_complete,
  input  logic [511:0] ctx_gen,

  output logic         link_req,
  output logic [7:0]   link_seg,
  input  logic         link_gnt,
  input  logic         link_rvalid,
  input  logic [7:0]   link_prev,
  input  logic [3:0]   link_idx,

  input  logic [255:0] landed,
  input  logic         landed_set,
  input  logic [7:0]   landed_set_seg,
  input  logic         stage_full,
  input  logic [2:0]   stage_head_pair,
  input  logic [3:0]   stage_valid,
  input  logic [31:0]  stage_seg,

  output logic         rd_want,
  output logic         rd_valid,
  output logic [2:0]   rd_pair,
  output logic [7:0]   rd_row,
  input  logic [255:0] rd_data,

  output logic         ro_free_ctx_valid,
  output logic [7:0]   ro_free_ctx,
  output logic         ro_free_seg_valid,
  output logic [7:0]   ro_free_seg,
  output logic         ev_read_error
);

  logic accept;

  assign accept = dma_rd_valid & dma_rd_ready;

  // request register
  logic        rq_valid;
  logic        rq_take;
  logic [7:0]  rq_ctx;
  logic [1:0]  rq_gen;
  logic [7:0]  rq_tail;
  logic [11:0] rq_len;

  assign rq_take = dma_req_valid & dma_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= 1'b0;
      rq_ctx   <= '0;
      rq_gen   <= '0;
      rq_tail  <= '0;
      rq_len   <= '0;
    end else begin
      rq_valid <= rq_take;
      if (rq_take) begin
        rq_ctx  <= dma_req_ctx;
        rq_gen  <= dma_req_gen;
        rq_tail <= dma_req_tail;
        rq_len  <= dma_req_len;
      end
    end
  end

  // handle check, always in the cycle after the handshake. The state
  // vectors make it a 256-way mux, so its result is registered in the check
  // queue and used a cycle later.
  logic in_flight;
  logic handle_ok;

  assign handle_ok = ctx_valid[rq_ctx] & ctx_complete[rq_ctx] & (ctx_gen[{rq_ctx, 1'b0} +: 2] == rq_gen) & ~in_flight;

  // check queue, slot 0 oldest
  logic [2:0]  ck_valid;
  logic [2:0]  ck_ok;
  logic [7:0]  ck_ctx [3];
  logic [7:0]  ck_tail [3];
  logic [11:0] ck_len [3];
  logic [2:0]  ck_valid_next;
  logic [2:0]  ck_ok_next;
  logic [7:0]  ck_ctx_next [3];
  logic [7:0]  ck_tail_next [3];
  logic [11:0] ck_len_next [3];
  logic [1:0]  ck_slot;
  logic        ck_pop;

  always_comb begin
    ck_valid_next = ck_valid;
    ck_ok_next    = ck_ok;
    ck_ctx_next   = ck_ctx;
    ck_tail_next  = ck_tail;
    ck_len_next   = ck_len;
    if (ck_pop) begin
      ck_valid_next = {1'b0, ck_valid[2:1]};
      ck_ok_next    = {1'b0, ck_ok[2:1]};
      for (int i = 0; i < 2; i++) begin
        ck_ctx_next[i]  = ck_ctx[i+1];
        ck_tail_next[i] = ck_tail[i+1];
        ck_len_next[i]  = ck_len[i+1];
      end
    end
    ck_slot = ck_valid_next[1] ? 2'd2 : {1'b0, ck_valid_next[0]};
    if (rq_valid) begin
      ck_valid_next[ck_slot] = 1'b1;
      ck_ok_next[ck_slot]    = handle_ok;
      ck_ctx_next[ck_slot]   = rq_ctx;
      ck_tail_next[ck_slot]  = rq_tail;
      ck_len_next[ck_slot]   = rq_len;
    end
  end

  // ready is registered, so it keeps a check queue slot for the request
  // that may arrive meanwhile
  always_ff @(posedge clk) begin
    if (rst) begin
      ck_valid      <= '0;
      ck_ok         <= '0;
      ck_ctx        <= '{default: '0};
      ck_tail       <= '{default: '0};
      ck_len        <= '{default: '0};
      dma_req_ready <= 1'b0;
    end else begin
      ck_valid      <= ck_valid_next;
      ck_ok         <= ck_ok_next;
      ck_ctx        <= ck_ctx_next;
      ck_tail       <= ck_tail_next;
      ck_len        <= ck_len_next;
      dma_req_ready <= core_ready & ~ck_valid_next[2] & ~(rq_take & ck_valid_next[1]);
    end
  end

  // segment queue, filled by the chain walk, slot 0 is read
  logic [2:0] sq_valid;
  logic [2:0] sq_error;
  logic [2:0] sq_last;
  logic [2:0] sq_short;
  logic [2:0] sq_landed;
  logic [2:0] sq_ready;
  logic [7:0] sq_seg [3];
  logic [3:0] sq_idx [3];
  logic [7:0] sq_len [3];
  logic [7:0] sq_ctx [3];
  logic       sq_room;
  logic       sq_pop;

  // walk slot in flight, pushed into the queue with the link it returns
  logic        ret_valid;
  logic        ret_error;
  logic        ret_last;
  logic [7:0]  ret_seg;
  logic [11:0] ret_len;
  logic [7:0]  ret_ctx;

  // chain walk, one link read a cycle. A message's tail is read when it
  // leaves the check queue, and each following link when the previous one
  // returns. An error takes a slot of the walk without a read.
  logic        wk_active;
  logic [7:0]  wk_seg;
  logic [4:0]  wk_left;
  logic [11:0] wk_len;
  logic [7:0]  wk_ctx;
  logic        take_req;
  logic        take;
  logic        walk_issue;
  logic        error_take;

  assign sq_room    = ~sq_valid[2] & ~(sq_valid[1] & ret_valid);
  assign take_req   = ~wk_active & ck_valid[0] & sq_room;
  assign link_req   = (wk_active & sq_room) | (take_req & ck_ok[0]);
  assign link_seg   = wk_active ? (link_rvalid ? link_prev : wk_seg) : ck_tail[0];
  assign walk_issue = wk_active & link_gnt;
  assign take       = take_req & ck_ok[0];
  assign error_take = take_req & ~ck_ok[0];
  assign ck_pop     = take_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      wk_active <= 1'b0;
      wk_seg    <= '0;
      wk_left   <= '0;
      wk_len    <= '0;
      wk_ctx    <= '0;
    end else begin
      if (link_rvalid) begin
        wk_seg <= link_prev;
      end
      if (take) begin
        wk_len <= ck_len[0];
        wk_ctx <= ck_ctx[0];
      end

      // a message leaves the check queue whether or not its tail read is
      // granted, so the pop waits on no link clash. A refused tail read is
      // repeated by the walk.
      if (take & link_gnt) begin
        wk_active <= ck_len[0][11:8] != 4'd0;
        wk_left   <= {1'b0, ck_len[0][11:8]};
      end else if (take) begin
        wk_active <= 1'b1;
        wk_left   <= {1'b0, ck_len[0][11:8]} + 5'd1;
        wk_seg    <= ck_tail[0];
      end else if (walk_issue) begin
        wk_active <= wk_left != 5'd1;
        wk_left   <= wk_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      ret_error <= 1'b0;
      ret_last  <= 1'b0;
      ret_seg   <= '0;
      ret_len   <= '0;
      ret_ctx   <= '0;
    end else begin
      ret_valid <= link_gnt | error_take;
      ret_error <= error_take;
      ret_last  <= wk_active ? (wk_left == 5'd1) : (ck_len[0][11:8] == 4'd0);
      ret_seg   <= link_seg;
      ret_len   <= wk_active ? wk_len : ck_len[0];
      ret_ctx   <= wk_active ? wk_ctx : ck_ctx[0];
    end
  end

  // the landed flag of a segment is looked up once, at the push, and set
  // events are followed after that, so no lookup sits on the queue
  logic [2:0] q_set;
  logic [2:0] q_staged;
  logic       new_staged;
  logic       new_landed;
  logic       new_ready;

  always_comb begin
    new_staged = 1'b0;
    for (int k = 0; k < 4; k++) begin
      new_staged = new_staged | (stage_valid[k] & (stage_seg[8*k +: 8] == ret_seg));
    end
    for (int i = 0; i < 3; i++) begin
      q_set[i]    = landed_set & (landed_set_seg == sq_seg[i]);
      q_staged[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        q_staged[i] = q_staged[i] | (stage_valid[k] & (stage_seg[8*k +: 8] == sq_seg[i]));
      end
    end
  end

  assign new_landed = landed[ret_seg] | (landed_set & (landed_set_seg == ret_seg));
  assign new_ready  = landed[ret_seg] & ~new_staged;

  // beat issue, one beat or error beat a cycle
  logic [2:0] beat;
  logic [2:0] beat_next;
  logic [2:0] outstanding;
  logic       out_room;
  logic       error_issue;
  logic [2:0] head_last_beat;
  logic       seg_end;
  logic       msg_end;
  logic [5:0] beat_bytes;
  logic [2:0] read_pair;

  assign out_room       = outstanding != 3'd4;
  assign error_issue    = sq_valid[0] & sq_error[0] & out_room;
  assign head_last_beat = sq_short[0] ? sq_len[0][7:5] : 3'd7;
  assign seg_end        = beat == head_last_beat;
  assign msg_end        = seg_end & sq_last[0];
  assign beat_bytes     = (sq_short[0] & seg_end) ? {1'b0, sq_len[0][4:0]} + 6'd1 : 6'd32;

  // the staging queue takes the pair when it is full. The pair of the next
  // beat is registered to keep the adder off the bank select.
  assign rd_pair  = read_pair;
  assign rd_row   = sq_seg[0];
  assign rd_want  = sq_valid[0] & ~sq_error[0] & sq_ready[0] & out_room;
  assign rd_valid = rd_want & ~(stage_full & (stage_head_pair == rd_pair));
  assign sq_pop   = (rd_valid & seg_end) | error_issue;

  always_comb begin
    if (rd_valid) begin
      beat_next = seg_end ? 3'd0 : beat + 3'd1;
    end else begin
      beat_next = beat;
    end
  end

  // queue update, worked out from flops with and without a pop and picked
  // by the pop at the end, because the pop comes late from the pair check
  logic [2:0] cand_valid [2];
  logic [2:0] cand_error [2];
  logic [2:0] cand_last [2];
  logic [2:0] cand_short [2];
  logic [2:0] cand_landed [2];
  logic [2:0] cand_ready [2];
  logic [7:0] cand_seg [2][3];
  logic [3:0] cand_idx [2][3];
  logic [7:0] cand_len [2][3];
  logic [7:0] cand_ctx [2][3];
  logic [1:0] push_slot [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 3; i++) begin
        if (i + p < 3) begin
          cand_valid[p][i]  = sq_valid[i+p];
          cand_error[p][i]  = sq_error[i+p];
          cand_last[p][i]   = sq_last[i+p];
          cand_short[p][i]  = sq_short[i+p];
          cand_landed[p][i] = sq_landed[i+p] | q_set[i+p];
          cand_ready[p][i]  = sq_ready[i+p] | (sq_landed[i+p] & ~q_staged[i+p]);
          cand_seg[p][i]    = sq_seg[i+p];
          cand_idx[p][i]    = sq_idx[i+p];
          cand_len[p][i]    = sq_len[i+p];
          cand_ctx[p][i]    = sq_ctx[i+p];
        end else begin
          cand_valid[p][i]  = 1'b0;
          cand_error[p][i]  = 1'b0;
          cand_last[p][i]   = 1'b0;
          cand_short[p][i]  = 1'b0;
          cand_landed[p][i] = 1'b0;
          cand_ready[p][i]  = 1'b0;
          cand_seg[p][i]    = sq_seg[2];
          cand_idx[p][i]    = sq_idx[2];
          cand_len[p][i]    = sq_len[2];
          cand_ctx[p][i]    = sq_ctx[2];
        end
      end
      push_slot[p] = cand_valid[p][1] ? 2'd2 : {1'b0, cand_valid[p][0]};
      if (ret_valid) begin
        cand_valid[p][push_slot[p]]  = 1'b1;
        cand_error[p][push_slot[p]]  = ret_error;
        cand_last[p][push_slot[p]]   = ret_last | ret_error;
        cand_short[p][push_slot[p]]  = link_idx == ret_len[11:8];
        cand_landed[p][push_slot[p]] = ret_error | new_landed;
        cand_ready[p][push_slot[p]]  = ret_error | new_ready;
        cand_seg[p][push_slot[p]]    = ret_seg;
        cand_idx[p][push_slot[p]]    = link_idx;
        cand_len[p][push_slot[p]]    = ret_len[7:0];
        cand_ctx[p][push_slot[p]]    = ret_ctx;
      end
    end
  end

  // pair of the next beat, one candidate for each case
  logic [2:0] pair_stay;
  logic [2:0] pair_step;
  logic [2:0] pair_next_seg;

  assign pair_stay     = (sq_valid[0] ? sq_seg[0][2:0] : ret_seg[2:0]) + beat;
  assign pair_step     = sq_seg[0][2:0] + beat + 3'd1;
  assign pair_next_seg = sq_valid[1] ? sq_seg[1][2:0] : ret_seg[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_valid  <= '0;
      sq_error  <= '0;
      sq_last   <= '0;
      sq_short  <= '0;
      sq_landed <= '0;
      sq_ready  <= '0;
      sq_seg    <= '{default: '0};
      sq_idx    <= '{default: '0};
      sq_len    <= '{default: '0};
      sq_ctx    <= '{default: '0};
      beat      <= '0;
      read_pair <= '0;
    end else begin
      sq_valid  <= cand_valid[sq_pop];
      sq_error  <= cand_error[sq_pop];
      sq_last   <= cand_last[sq_pop];
      sq_short  <= cand_short[sq_pop];
      sq_landed <= cand_landed[sq_pop];
      sq_ready  <= cand_ready[sq_pop];
      sq_seg    <= cand_seg[sq_pop];
      sq_idx    <= cand_idx[sq_pop];
      sq_len    <= cand_len[sq_pop];
      sq_ctx    <= cand_ctx[sq_pop];
      beat      <= beat_next;
      if (rd_valid) begin
        read_pair <= seg_end ? pair_next_seg : pair_step;
      end else begin
        read_pair <= error_issue ? pair_next_seg : pair_stay;
      end
    end
  end

  // beat fields, one stage for the bank port register (g) and one for the
  // bank read (d), where they meet the gathered data
  logic       g_valid;
  logic       g_last;
  logic       g_error;
  logic [6:0] g_offset;
  logic [5:0] g_bytes;
  logic [7:0] g_ctx;
  logic       d_valid;
  logic       d_last;
  logic       d_error;
  logic [6:0] d_offset;
  logic [5:0] d_bytes;
  logic [7:0] d_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid     <= 1'b0;
      g_last      <= 1'b0;
      g_error     <= 1'b0;
      g_offset    <= '0;
      g_bytes     <= '0;
      g_ctx       <= '0;
      d_valid     <= 1'b0;
      d_last      <= 1'b0;
      d_error     <= 1'b0;
      d_offset    <= '0;
      d_bytes     <= '0;
      d_ctx       <= '0;
      outstanding <= '0;
    end else begin
      g_valid     <= rd_valid | error_issue;
      g_last      <= error_issue | (rd_valid & msg_end);
      g_error     <= error_issue;
      g_offset    <= error_issue ? 7'd0 : {sq_idx[0], beat};
      g_bytes     <= error_issue ? 6'd0 : beat_bytes;
      g_ctx       <= sq_ctx[0];
      d_valid     <= g_valid;
      d_last      <= g_last;
      d_error     <= g_error;
      d_offset    <= g_offset;
      d_bytes     <= g_bytes;
      d_ctx       <= g_ctx;
      outstanding <= outstanding + 3'(rd_valid | error_issue) - 3'(accept);
    end
  end

  // skid slots behind the port register, enough for the beats in flight
  logic [2:0]   sk_valid;
  logic [1:0]   sk_wptr;
  logic [1:0]   sk_rptr;
  logic [2:0]   sk_gclk;
  logic [255:0] sk_data [3];
  logic [2:0]   sk_last;
  logic [2:0]   sk_error;
  logic [6:0]   sk_offset [3];
  logic [5:0]   sk_bytes [3];
  logic [7:0]   sk_ctx [3];
  logic         sk_any;
  logic         sk_push;
  logic         sk_pop;
  logic         out_free;
  logic         out_load;

  assign out_free = ~dma_rd_valid | dma_rd_ready;
  assign sk_any   = |sk_valid;
  assign out_load = out_free & (sk_any | d_valid);
  assign sk_pop   = out_free & sk_any;
  assign sk_push  = d_valid & (~out_free | sk_any);

  for (genvar k = 0; k < 3; k++) begin : g_skid
    rrb_icg u_icg (
      .clk     (clk),
      .enable  (sk_push & (sk_wptr == 2'(k))),
      .scan_en (scan_en),
      .gclk    (sk_gclk[k])
    );

    logic [255:0] data_q;
    logic         last_q;
    logic         error_q;
    logic [6:0]   offset_q;
    logic [5:0]   bytes_q;
    logic [7:0]   ctx_q;

    always_ff @(posedge sk_gclk[k]) begin
      data_q   <= rd_data;
      last_q   <= d_last;
      error_q  <= d_error;
      offset_q <= d_offset;
      bytes_q  <= d_bytes;
      ctx_q    <= d_ctx;
    end

    assign sk_data[k]   = data_q;
    assign sk_last[k]   = last_q;
    assign sk_error[k]  = error_q;
    assign sk_offset[k] = offset_q;
    assign sk_bytes[k]  = bytes_q;
    assign sk_ctx[k]    = ctx_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sk_valid <= '0;
      sk_wptr  <= '0;
      sk_rptr  <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (sk_push & (sk_wptr == 2'(k))) begin
          sk_valid[k] <= 1'b1;
        end else if (sk_pop & (sk_rptr == 2'(k))) begin
          sk_valid[k] <= 1'b0;
        end
      end
      if (sk_push) begin
        sk_wptr <= (sk_wptr == 2'd2) ? 2'd0 : sk_wptr + 2'd1;
      end
      if (sk_pop) begin
        sk_rptr <= (sk_rptr == 2'd2) ? 2'd0 : sk_rptr + 2'd1;
      end
    end
  end

  // Both pointers wrap at 2. Only a scan load can set 3, which no slot has.
  // Checked from the edge after each attempt starts, as in the allocator.
  sk_wptr_bound: assert property (@(posedge clk) disable iff (rst || scan_en) ##1 sk_wptr != 2'd3);
  sk_rptr_bound: assert property (@(posedge clk) disable iff (rst || scan_en) ##1 sk_rptr != 2'd3);

  // port registers, with the offset kept in beats
  logic       out_gclk;
  logic [6:0] out_offset;
  logic [7:0] out_ctx;

  rrb_icg u_out_icg (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    dma_rd_data <= sk_any ? sk_data[sk_rptr] : rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_rd_valid <= 1'b0;
      dma_rd_last  <= 1'b0;
      dma_rd_error <= 1'b0;
      out_offset   <= '0;
      dma_rd_bytes <= '0;
      out_ctx      <= '0;
    end else begin
      dma_rd_valid <= ~out_free | sk_any | d_valid;
      if (out_load) begin
        dma_rd_last  <= sk_any ? sk_last[sk_rptr] : d_last;
        dma_rd_error <= sk_any ? sk_error[sk_rptr] : d_error;
        out_offset   <= sk_any ? sk_offset[sk_rptr] : d_offset;
        dma_rd_bytes <= sk_any ? sk_bytes[sk_rptr] : d_bytes;
        out_ctx      <= sk_any ? sk_ctx[sk_rptr] : d_ctx;
      end
    end
  end

  assign dma_rd_offset = {out_offset, 5'd0};

  // frees and events
  logic ctx_done;

  assign ctx_done = accept & dma_rd_last & ~dma_rd_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      ro_free_seg_valid <= 1'b0;
      ro_free_seg       <= '0;
      ro_free_ctx_valid <= 1'b0;
      ro_free_ctx       <= '0;
      ev_read_error     <= 1'b0;
    end else begin
      ro_free_seg_valid <= rd_valid & seg_end;
      ro_free_seg       <= sq_seg[0];
      ro_free_ctx_valid <= ctx_done;
      if (ctx_done) begin
        ro_free_ctx <= out_ctx;
      end
      ev_read_error <= error_issue;
    end
  end

  // a context is busy from its check until its free has reached the
  // context flops, so a second request for it gets an error beat
  always_comb begin
    in_flight = ro_free_ctx_valid & (ro_free_ctx == rq_ctx);
    in_flight = in_flight | (wk_active & (wk_ctx == rq_ctx));
    in_flight = in_flight | (ret_valid & ~ret_error & (ret_ctx == rq_ctx));
    in_flight = in_flight | (g_valid & ~g_error & (g_ctx == rq_ctx));
    in_flight = in_flight | (d_valid & ~d_error & (d_ctx == rq_ctx));
    in_flight = in_flight | (dma_rd_valid & ~dma_rd_error & (out_ctx == rq_ctx));
    for (int k = 0; k < 3; k++) begin
      in_flight = in_flight | (sk_valid[k] & ~sk_error[k] & (sk_ctx[k] == rq_ctx));
    end
    for (int i = 0; i < 3; i++) begin
      in_flight = in_flight | (ck_valid[i] & ck_ok[i] & (ck_ctx[i] == rq_ctx));
      in_flight = in_flight | (sq_valid[i] & ~sq_error[i] & (sq_ctx[i] == rq_ctx));
    end
  end

endmodule
