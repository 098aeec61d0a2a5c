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

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] CHECK  = 2'd1;
  localparam logic [1:0] STREAM = 2'd2;
  localparam logic [1:0] DRAIN  = 2'd3;

  logic [1:0] state;
  logic [1:0] state_next;
  logic       accept;

  assign accept = dma_rd_valid & dma_rd_ready;

  // request capture
  logic [7:0]  req_ctx;
  logic [1:0]  req_gen;
  logic [7:0]  req_tail;
  logic [11:0] req_len;
  logic [4:0]  msg_segments;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ctx  <= '0;
      req_gen  <= '0;
      req_tail <= '0;
      req_len  <= '0;
    end else if (dma_req_ready) begin
      req_ctx  <= dma_req_ctx;
      req_gen  <= dma_req_gen;
      req_tail <= dma_req_tail;
      req_len  <= dma_req_len;
    end
  end

  assign msg_segments = {1'b0, req_len[11:8]} + 5'd1;

  // handle check
  logic handle_ok;
  logic error_beat;

  assign handle_ok  = ctx_valid[req_ctx] & ctx_complete[req_ctx] & (ctx_gen[{req_ctx, 1'b0} +: 2] == req_gen);
  assign error_beat = (state == CHECK) & ~handle_ok;

  // segment queue, filled by the chain walk
  logic [2:0] q_valid;
  logic [2:0] q_landed;
  logic [2:0] q_ready;
  logic [7:0] q_seg [3];
  logic [3:0] q_idx [3];
  logic       q_pop;

  // chain walk, one link read per cycle at most. The tail is read during the
  // handle check, and its result is dropped if the check fails.
  logic [7:0] walk_seg;
  logic [4:0] walk_left;
  logic [7:0] walk_read_seg;
  logic       q_room;
  logic       walk_result;

  assign q_room      = ~q_valid[2] & ~(q_valid[1] & link_rvalid);
  assign link_req    = (state == CHECK) | ((state == STREAM) & (walk_left != 5'd0) & q_room);
  assign link_seg    = (state == CHECK) ? req_tail : (link_rvalid ? link_prev : walk_seg);
  assign walk_result = link_rvalid & (state == STREAM);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_seg      <= '0;
      walk_left     <= '0;
      walk_read_seg <= '0;
    end else if (state == CHECK) begin
      walk_seg      <= req_tail;
      walk_left     <= msg_segments - 5'(link_gnt);
      walk_read_seg <= req_tail;
    end else begin
      if (link_rvalid) begin
        walk_seg <= link_prev;
      end
      if (link_gnt) begin
        walk_left     <= walk_left - 5'd1;
        walk_read_seg <= link_seg;
      end
    end
  end

  // the landed flag of a segment is looked up once, when its link arrives, and
  // set events are followed after that, so no lookup sits on the queue
  logic [2:0] q_set;
  logic [2:0] q_staged;
  logic       new_staged;
  logic       new_landed;
  logic       new_ready;

  always_comb begin
    new_staged = 1'b0;
    for (int k = 0; k < 4; k++) begin
      new_staged = new_staged | (stage_valid[k] & (stage_seg[8*k +: 8] == walk_read_seg));
    end
    for (int i = 0; i < 3; i++) begin
      q_set[i]    = landed_set & (landed_set_seg == q_seg[i]);
      q_staged[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        q_staged[i] = q_staged[i] | (stage_valid[k] & (stage_seg[8*k +: 8] == q_seg[i]));
      end
    end
  end

  assign new_landed = landed[walk_read_seg] | (landed_set & (landed_set_seg == walk_read_seg));
  assign new_ready  = landed[walk_read_seg] & ~new_staged;

  // beat issue
  logic [2:0]  beat;
  logic [4:0]  seg_left;
  logic [1:0]  outstanding;
  logic        head_short;
  logic [2:0]  head_last_beat;
  logic        seg_end;
  logic        msg_end;
  logic [6:0]  beat_offset;
  logic [5:0]  beat_bytes;

  assign head_short     = q_idx[0] == req_len[11:8];
  assign head_last_beat = head_short ? req_len[7:5] : 3'd7;
  assign seg_end        = beat == head_last_beat;
  assign msg_end        = seg_end & (seg_left == 5'd1);
  assign beat_offset    = {q_idx[0], beat};
  assign beat_bytes     = (head_short & seg_end) ? {1'b0, req_len[4:0]} + 6'd1 : 6'd32;

  // the staging queue takes the pair when it is full. The pair of the next
  // beat is registered to keep the adder off the bank select.
  logic [2:0] beat_next;
  logic [2:0] read_pair;

  assign rd_pair  = read_pair;
  assign rd_row   = q_seg[0];
  assign rd_want  = (state == STREAM) & q_valid[0] & q_ready[0] & (outstanding != 2'd3);
  assign rd_valid = rd_want & ~(stage_full & (stage_head_pair == rd_pair));
  assign q_pop    = rd_valid & seg_end;

  always_comb begin
    if (state == CHECK) begin
      beat_next = 3'd0;
    end else if (rd_valid) begin
      beat_next = seg_end ? 3'd0 : beat + 3'd1;
    end else begin
      beat_next = beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat     <= '0;
      seg_left <= '0;
    end else begin
      beat <= beat_next;
      if (state == CHECK) begin
        seg_left <= msg_segments;
      end else if (rd_valid) begin
        seg_left <= seg_left - 5'(seg_end);
      end
    end
  end

  // queue readiness, pop and push
  logic [1:0] push_slot;
  logic [2:0] q_valid_next;
  logic [2:0] q_landed_next;
  logic [2:0] q_ready_next;
  logic [7:0] q_seg_next [3];
  logic [3:0] q_idx_next [3];

  always_comb begin
    q_valid_next  = q_valid;
    q_landed_next = q_landed | q_set;
    q_ready_next  = q_ready | (q_landed & ~q_staged);
    q_seg_next    = q_seg;
    q_idx_next    = q_idx;
    if (q_pop) begin
      q_valid_next  = {1'b0, q_valid_next[2:1]};
      q_landed_next = {1'b0, q_landed_next[2:1]};
      q_ready_next  = {1'b0, q_ready_next[2:1]};
      q_seg_next[0] = q_seg_next[1];
      q_seg_next[1] = q_seg_next[2];
      q_idx_next[0] = q_idx_next[1];
      q_idx_next[1] = q_idx_next[2];
    end
    push_slot = q_valid_next[1] ? 2'd2 : {1'b0, q_valid_next[0]};
    if (walk_result) begin
      q_valid_next[push_slot]  = 1'b1;
      q_landed_next[push_slot] = new_landed;
      q_ready_next[push_slot]  = new_ready;
      q_seg_next[push_slot]    = walk_read_seg;
      q_idx_next[push_slot]    = link_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pair <= '0;
    end else begin
      read_pair <= q_seg_next[0][2:0] + beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid  <= '0;
      q_landed <= '0;
      q_ready  <= '0;
      q_seg    <= '{default: '0};
      q_idx    <= '{default: '0};
    end else begin
      q_valid  <= q_valid_next;
      q_landed <= q_landed_next;
      q_ready  <= q_ready_next;
      q_seg    <= q_seg_next;
      q_idx    <= q_idx_next;
    end
  end

  // state
  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (dma_req_valid & dma_req_ready) state_next = CHECK;
      CHECK:   state_next = handle_ok ? STREAM : DRAIN;
      STREAM:  if (rd_valid & msg_end) state_next = DRAIN;
      default: if (accept & dma_rd_last) state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      dma_req_ready <= 1'b0;
      outstanding   <= '0;
    end else begin
      state         <= state_next;
      dma_req_ready <= core_ready & (state_next == IDLE);
      outstanding   <= outstanding + 2'(rd_valid | error_beat) - 2'(accept);
    end
  end

  // beat fields, aligned with the gathered data
  logic        g_valid;
  logic        g_last;
  logic        g_error;
  logic [6:0]  g_offset;
  logic [5:0]  g_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid  <= 1'b0;
      g_last   <= 1'b0;
      g_error  <= 1'b0;
      g_offset <= '0;
      g_bytes  <= '0;
    end else begin
      g_valid  <= rd_valid | error_beat;
      g_last   <= error_beat | msg_end;
      g_error  <= error_beat;
      g_offset <= error_beat ? 7'd0 : beat_offset;
      g_bytes  <= error_beat ? 6'd0 : beat_bytes;
    end
  end

  // skid slots behind the port register, enough for the beats in flight
  logic [1:0]   sk_valid;
  logic         sk_wptr;
  logic         sk_rptr;
  logic [1:0]   sk_gclk;
  logic [255:0] sk_data [2];
  logic [1:0]   sk_last;
  logic [1:0]   sk_error;
  logic [6:0]   sk_offset [2];
  logic [5:0]   sk_bytes [2];
  logic         sk_any;
  logic         sk_push;
  logic         sk_pop;
  logic         out_free;
  logic         out_load;

  assign out_free = ~dma_rd_valid | dma_rd_ready;
  assign sk_any   = |sk_valid;
  assign out_load = out_free & (sk_any | g_valid);
  assign sk_pop   = out_free & sk_any;
  assign sk_push  = g_valid & (~out_free | sk_any);

  for (genvar k = 0; k < 2; k++) begin : g_skid
    rrb_icg u_icg (
      .clk     (clk),
      .enable  (sk_push & (sk_wptr == 1'(k))),
      .scan_en (scan_en),
      .gclk    (sk_gclk[k])
    );

    logic [255:0] data_q;
    logic         last_q;
    logic         error_q;
    logic [6:0]   offset_q;
    logic [5:0]   bytes_q;

    always_ff @(posedge sk_gclk[k]) begin
      data_q   <= rd_data;
      last_q   <= g_last;
      error_q  <= g_error;
      offset_q <= g_offset;
      bytes_q  <= g_bytes;
    end

    assign sk_data[k]   = data_q;
    assign sk_last[k]   = last_q;
    assign sk_error[k]  = error_q;
    assign sk_offset[k] = offset_q;
    assign sk_bytes[k]  = bytes_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sk_valid <= '0;
      sk_wptr  <= 1'b0;
      sk_rptr  <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (sk_push & (sk_wptr == 1'(k))) begin
          sk_valid[k] <= 1'b1;
        end else if (sk_pop & (sk_rptr == 1'(k))) begin
          sk_valid[k] <= 1'b0;
        end
      end
      sk_wptr <= sk_wptr ^ sk_push;
      sk_rptr <= sk_rptr ^ sk_pop;
    end
  end

  // port registers, with the offset kept in beats
  logic       out_gclk;
  logic [6:0] out_offset;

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
    end else begin
      dma_rd_valid <= ~out_free | sk_any | g_valid;
      if (out_load) begin
        dma_rd_last  <= sk_any ? sk_last[sk_rptr] : g_last;
        dma_rd_error <= sk_any ? sk_error[sk_rptr] : g_error;
        out_offset   <= sk_any ? sk_offset[sk_rptr] : g_offset;
        dma_rd_bytes <= sk_any ? sk_bytes[sk_rptr] : g_bytes;
      end
    end
  end

  assign dma_rd_offset = {out_offset, 5'd0};

  // frees and events
  always_ff @(posedge clk) begin
    if (rst) begin
      ro_free_seg_valid <= 1'b0;
      ro_free_seg       <= '0;
      ro_free_ctx_valid <= 1'b0;
      ro_free_ctx       <= '0;
      ev_read_error     <= 1'b0;
    end else begin
      ro_free_seg_valid <= q_pop;
      ro_free_seg       <= q_seg[0];
      ro_free_ctx_valid <= accept & dma_rd_last & ~dma_rd_error;
      ro_free_ctx       <= req_ctx;
      ev_read_error     <= error_beat;
    end
  end

endmodule
