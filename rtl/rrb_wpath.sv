module rrb_wpath (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pay_enable,

  input  logic         ing_pay_valid,
  input  logic [255:0] ing_pay_data,
  input  logic         ing_pay_last,
  output logic         ing_pay_ready,

  input  logic         dec_valid,
  input  logic         dec_keep,
  input  logic [7:0]   dec_seg,
  input  logic [3:0]   dec_beats,
  output logic         dq_almost_full,

  output logic [255:0] landed,
  output logic         landed_set,
  output logic [7:0]   landed_set_seg,

  input  logic         rd_want,
  input  logic [2:0]   rd_pair,
  output logic         stage_full,
  output logic [2:0]   stage_head_pair,
  output logic [3:0]   stage_valid,
  output logic [31:0]  stage_seg,

  output logic         wr_valid,
  output logic [2:0]   wr_pair,
  output logic [7:0]   wr_row,
  output logic [255:0] wr_data,

  output logic         ev_len_mismatch
);

  // ingress capture, two beats
  logic         in_wptr;
  logic         in_rptr;
  logic [1:0]   in_valid;
  logic [1:0]   in_valid_next;
  logic [1:0]   in_gclk;
  logic [255:0] in_data [2];
  logic [1:0]   in_last;
  logic         in_push;
  logic         in_pop;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;

  assign in_push = ing_pay_valid & ing_pay_ready;

  for (genvar k = 0; k < 2; k++) begin : g_in
    rrb_icg u_icg (
      .clk     (clk),
      .enable  (in_push & (in_wptr == 1'(k))),
      .scan_en (scan_en),
      .gclk    (in_gclk[k])
    );

    logic [255:0] data_q;
    logic         last_q;

    always_ff @(posedge in_gclk[k]) begin
      data_q <= ing_pay_data;
      last_q <= ing_pay_last;
    end

    assign in_data[k] = data_q;
    assign in_last[k] = last_q;

    assign in_valid_next[k] = (in_valid[k] & ~(in_pop & (in_rptr == 1'(k)))) | (in_push & (in_wptr == 1'(k)));
  end

  assign beat_ready = in_valid[in_rptr];
  assign beat_data  = in_data[in_rptr];
  assign beat_last  = in_last[in_rptr];

  // ready is registered, so one slot is kept for the beat that may arrive meanwhile
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid      <= 2'b00;
      in_wptr       <= 1'b0;
      in_rptr       <= 1'b0;
      ing_pay_ready <= 1'b0;
    end else begin
      in_valid      <= in_valid_next;
      in_wptr       <= in_wptr ^ in_push;
      in_rptr       <= in_rptr ^ in_pop;
      ing_pay_ready <= pay_enable & ~(&in_valid_next);
    end
  end

  // decision queue
  logic [11:0] dq_entry [16];
  logic [3:0]  dq_wptr;
  logic [3:0]  dq_rptr;
  logic [4:0]  dq_count;
  logic [4:0]  dq_count_next;
  logic        dq_push;
  logic        dq_pop;
  logic        head_keep;
  logic [7:0]  head_seg;
  logic [2:0]  head_last_beat;

  assign dq_push = dec_valid;
  assign {head_keep, head_seg, head_last_beat} = dq_entry[dq_rptr];
  assign dq_count_next = dq_count + 5'(dq_push) - 5'(dq_pop);

  always_ff @(posedge clk) begin
    if (dq_push) begin
      dq_entry[dq_wptr] <= {dec_keep, dec_seg, 3'(dec_beats - 4'd1)};
    end
  end

  // eleven entries leave room for the five decisions that can still arrive
  // after the flag rises
  always_ff @(posedge clk) begin
    if (rst) begin
      dq_wptr        <= '0;
      dq_rptr        <= '0;
      dq_count       <= '0;
      dq_almost_full <= 1'b0;
    end else begin
      dq_wptr        <= dq_wptr + 4'(dq_push);
      dq_rptr        <= dq_rptr + 4'(dq_pop);
      dq_count       <= dq_count_next;
      dq_almost_full <= dq_count_next >= 5'd11;
    end
  end

  // pairing of beats with decisions
  logic       take;
  logic [2:0] beat_count;
  logic       beat_is_last;
  logic       mismatch_now;
  logic       mismatch_seen;
  logic       stage_enq;

  assign take         = beat_ready & (dq_count != 5'd0);
  assign beat_is_last = beat_count == head_last_beat;
  assign mismatch_now = beat_last ^ beat_is_last;
  assign in_pop       = take;
  assign dq_pop       = take & beat_is_last;
  assign stage_enq    = take & head_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count      <= '0;
      mismatch_seen   <= 1'b0;
      ev_len_mismatch <= 1'b0;
    end else begin
      ev_len_mismatch <= take & beat_is_last & (mismatch_seen | mismatch_now);
      if (take) begin
        beat_count    <= beat_is_last ? 3'd0 : beat_count + 3'd1;
        mismatch_seen <= ~beat_is_last & (mismatch_seen | mismatch_now);
      end
    end
  end

  // landed flags
  assign landed_set     = stage_enq & beat_is_last;
  assign landed_set_seg = head_seg;

  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (dec_valid & dec_keep & (dec_seg == 8'(s))) begin
          landed[s] <= 1'b0;
        end else if (landed_set & (head_seg == 8'(s))) begin
          landed[s] <= 1'b1;
        end
      end
    end
  end

  // staging queue with one age bit per slot pair, set when the lower slot is older
  logic [3:0]   st_valid;
  logic [3:0]   st_gclk;
  logic [2:0]   st_pair [4];
  logic [7:0]   st_row [4];
  logic [255:0] st_data [4];
  logic [5:0]   st_age;
  logic [3:0]   older [4];
  logic [3:0]   eligible;
  logic [3:0]   pick;
  logic [3:0]   oldest;
  logic [3:0]   first_free;
  logic [3:0]   enq_slot;

  function automatic int age_bit(input int lo, input int hi);
    return (lo == 0) ? hi - 1 : lo + hi;
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          older[i][j] = st_age[age_bit(i, j)];
        end else if (i > j) begin
          older[i][j] = ~st_age[age_bit(j, i)];
        end else begin
          older[i][j] = 1'b1;
        end
      end
    end
  end

  assign stage_full = &st_valid;

  // the read keeps its pair unless the queue is full
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = st_valid[i] & (stage_full | ~rd_want | (st_pair[i] != rd_pair));
    end
    for (int i = 0; i < 4; i++) begin
      pick[i]   = eligible[i];
      oldest[i] = st_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          pick[i]   = pick[i] & (~eligible[j] | older[i][j]);
          oldest[i] = oldest[i] & (~st_valid[j] | older[i][j]);
        end
      end
    end
  end

  assign first_free[0] = ~st_valid[0];
  assign first_free[1] = ~st_valid[1] & st_valid[0];
  assign first_free[2] = ~st_valid[2] & (&st_valid[1:0]);
  assign first_free[3] = ~st_valid[3] & (&st_valid[2:0]);
  assign enq_slot      = {4{stage_enq}} & (stage_full ? oldest : first_free);

  always_comb begin
    wr_valid        = |eligible;
    wr_pair         = '0;
    wr_row          = '0;
    wr_data         = '0;
    stage_head_pair = '0;
    for (int i = 0; i < 4; i++) begin
      wr_pair         = wr_pair | ({3{pick[i]}} & st_pair[i]);
      wr_row          = wr_row | ({8{pick[i]}} & st_row[i]);
      wr_data         = wr_data | ({256{pick[i]}} & st_data[i]);
      stage_head_pair = stage_head_pair | ({3{oldest[i]}} & st_pair[i]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stage
    rrb_icg u_icg (
      .clk     (clk),
      .enable  (enq_slot[k]),
      .scan_en (scan_en),
      .gclk    (st_gclk[k])
    );

    logic [255:0] data_q;
    logic [2:0]   pair_q;
    logic [7:0]   row_q;

    always_ff @(posedge st_gclk[k]) begin
      data_q <= beat_data;
      pair_q <= head_seg[2:0] + beat_count;
      row_q  <= head_seg;
    end

    assign st_data[k]          = data_q;
    assign st_pair[k]          = pair_q;
    assign st_row[k]           = row_q;
    assign stage_valid[k]      = st_valid[k];
    assign stage_seg[8*k +: 8] = row_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= '0;
      st_age   <= '0;
    end else begin
      st_valid <= (st_valid & ~pick) | enq_slot;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (enq_slot[i]) begin
            st_age[age_bit(i, j)] <= 1'b0;
          end else if (enq_slot[j]) begin
            st_age[age_bit(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
