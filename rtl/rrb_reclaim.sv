module rrb_reclaim (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] ctx_valid,
  input  logic [255:0] ctx_complete,
  input  logic [511:0] ctx_gen,

  input  logic         c3_alloc,
  input  logic         c3_keep,
  input  logic         c3_complete,
  input  logic         c3_reclaim,
  input  logic         c3_reclaim_done,
  input  logic         c3_refused_seg,
  input  logic         c3_refused_set,
  input  logic [6:0]   c2_set,
  input  logic [7:0]   c3_ctx,
  input  logic [7:0]   c3_prev,
  input  logic [15:0]  c3_bitmap,

  input  logic         below_threshold,

  output logic         slot_req,
  input  logic         slot_taken,
  output logic [7:0]   victim_ctx,
  output logic [1:0]   victim_gen,

  output logic         rc_link_req,
  output logic [7:0]   rc_link_seg,
  input  logic         rc_link_gnt,
  input  logic         rc_link_rvalid,
  input  logic [7:0]   rc_link_prev,
  input  logic [255:0] landed,

  output logic         free_valid,
  output logic [7:0]   free_seg
);

  // epochs
  logic [1:0] epoch_q [256];
  logic [8:0] epoch_count_q [4];
  logic [1:0] current_q;
  logic [5:0] alloc_count_q;
  logic [1:0] ctx_epoch;
  logic       any_incomplete;
  logic [1:0] next_epoch;
  logic [1:0] merge_epoch;
  logic       advance;

  assign next_epoch     = current_q + 2'd1;
  assign merge_epoch    = current_q + 2'd2;
  assign advance        = c3_alloc & (alloc_count_q == 6'd63);
  assign any_incomplete = (epoch_count_q[0] != 9'd0) | (epoch_count_q[1] != 9'd0) |
                          (epoch_count_q[2] != 9'd0) | (epoch_count_q[3] != 9'd0);

  // At an advance the contexts of the next epoch, the oldest, join the epoch
  // after it. The current epoch can then always move on, and a context never
  // takes the age of a new one.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 256; c++) begin
      if (rst) begin
        epoch_q[c] <= 2'd0;
      end else if (c3_alloc && c3_ctx == 8'(c)) begin
        epoch_q[c] <= current_q;
      end else if (advance && epoch_q[c] == next_epoch) begin
        epoch_q[c] <= merge_epoch;
      end
    end
  end

  // The epochs of both ways of the set in C2 are looked up a cycle early and
  // registered, so the count update in C3 starts from a flop. An allocation
  // of the same context in C3, and a merge, are forwarded.
  logic [1:0] c3_way_epoch_q [2];

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (c3_alloc && c3_ctx == {1'(w), c2_set}) begin
        c3_way_epoch_q[w] <= current_q;
      end else if (advance && epoch_q[{1'(w), c2_set}] == next_epoch) begin
        c3_way_epoch_q[w] <= merge_epoch;
      end else begin
        c3_way_epoch_q[w] <= epoch_q[{1'(w), c2_set}];
      end
    end
  end

  assign ctx_epoch = c3_way_epoch_q[c3_ctx[7]];

  // count enables, one step a cycle at most
  logic       retire;
  logic [3:0] count_up;
  logic [3:0] count_down;

  assign retire = ~c3_alloc & ((c3_keep & c3_complete) | c3_reclaim_done);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      count_up[e]   = c3_alloc & ~c3_complete & (current_q == 2'(e));
      count_down[e] = retire & (ctx_epoch == 2'(e));
    end
  end

  // an advance comes with an allocation, so no count steps down in its cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 4; e++) begin
        epoch_count_q[e] <= 9'd0;
      end
      current_q     <= 2'd0;
      alloc_count_q <= 6'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (advance && next_epoch == 2'(e)) begin
          epoch_count_q[e] <= 9'd0;
        end else if (advance && merge_epoch == 2'(e)) begin
          epoch_count_q[e] <= epoch_count_q[e] + epoch_count_q[next_epoch];
        end else if (count_up[e]) begin
          epoch_count_q[e] <= epoch_count_q[e] + 9'd1;
        end else if (count_down[e]) begin
          epoch_count_q[e] <= epoch_count_q[e] - 9'd1;
        end
      end

      if (c3_alloc) begin
        alloc_count_q <= alloc_count_q + 6'd1;
      end
      if (advance) begin
        current_q <= next_epoch;
      end
    end
  end

  // oldest non-empty epoch, going forward from current + 1
  logic [1:0] oldest;

  always_comb begin
    oldest = current_q;
    for (int i = 3; i >= 1; i--) begin
      if (epoch_count_q[2'(current_q + 2'(i))] != 9'd0) begin
        oldest = 2'(current_q + 2'(i));
      end
    end
  end

  // lowest-numbered incomplete context of the chosen epoch
  logic [255:0] candidate;
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [1:0]   group_gen [16];
  logic [3:0]   group_pick;
  logic [1:0]   target_epoch_q;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  always_comb begin
    for (int c = 0; c < 256; c++) begin
      candidate[c] = ctx_valid[c] & ~ctx_complete[c] & (epoch_q[c] == target_epoch_q);
    end
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |candidate[16*g +: 16];
      group_first[g] = first_set(candidate[16*g +: 16]);
      group_gen[g]   = ctx_gen[32*g + 2*int'(group_first[g]) +: 2];
    end
  end

  assign group_pick = first_set(group_any);

  // sets refused as full since their last allocation
  logic [127:0] set_refused_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (rst) begin
        set_refused_q[s] <= 1'b0;
      end else if (c3_alloc && c3_ctx[6:0] == 7'(s)) begin
        set_refused_q[s] <= 1'b0;
      end else if (c3_refused_set && c3_ctx[6:0] == 7'(s)) begin
        set_refused_q[s] <= 1'b1;
      end
    end
  end

  // set-full request: older way by epoch order, ties to way 0; a set refused
  // before gives up its older way whatever the epoch
  logic       set_full_pending_q;
  logic [6:0] set_full_set_q;
  logic       set_full_repeat_q;
  logic [7:0] older_ctx;
  logic       older_eligible;

  always_comb begin
    logic [7:0] ctx0;
    logic [7:0] ctx1;
    logic [1:0] age0;
    logic [1:0] age1;

    ctx0 = {1'b0, set_full_set_q};
    ctx1 = {1'b1, set_full_set_q};
    age0 = epoch_q[ctx0] - next_epoch;
    age1 = epoch_q[ctx1] - next_epoch;
    older_ctx = (age1 < age0) ? ctx1 : ctx0;
    older_eligible = ctx_valid[older_ctx] & ~ctx_complete[older_ctx] &
                     ((epoch_q[older_ctx] != current_q) | set_full_repeat_q);
  end

  // segments on the victim's chain
  logic [4:0] chain_length;

  always_comb begin
    chain_length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      chain_length = chain_length + {4'd0, c3_bitmap[i]};
    end
  end

  // reclaim sequence
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    SLOT,
    FLIGHT,
    WALK
  } state_t;

  state_t     state_q;
  logic       set_full_mode_q;
  logic       refused_q;
  logic [7:0] victim_q;
  logic [1:0] victim_gen_q;
  logic       walk_done;
  logic       start_walk;
  logic       to_idle;

  always_comb begin
    to_idle = 1'b0;
    case (state_q)
      SELECT:  to_idle = set_full_mode_q ? ~older_eligible : ~(|group_any);
      FLIGHT:  to_idle = c3_reclaim & ~start_walk;
      WALK:    to_idle = walk_done;
      default: to_idle = 1'b0;
    endcase
  end

  assign start_walk = (state_q == FLIGHT) & c3_reclaim_done & (chain_length != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q            <= IDLE;
      set_full_mode_q    <= 1'b0;
      set_full_pending_q <= 1'b0;
      set_full_set_q     <= 7'd0;
      set_full_repeat_q  <= 1'b0;
      refused_q          <= 1'b0;
      target_epoch_q     <= 2'd0;
      victim_q           <= 8'd0;
      victim_gen_q       <= 2'd0;
    end else begin
      // a refusal with nothing incomplete has no victim, so it is not kept
      // for a message that arrives later
      if (to_idle || (state_q == IDLE && !any_incomplete)) begin
        refused_q <= 1'b0;
      end
      if (c3_refused_seg) begin
        refused_q <= 1'b1;
      end

      if (c3_refused_set && !set_full_pending_q) begin
        set_full_pending_q <= 1'b1;
        set_full_set_q     <= c3_ctx[6:0];
        set_full_repeat_q  <= set_refused_q[c3_ctx[6:0]];
      end

      case (state_q)
        IDLE: begin
          if (set_full_pending_q) begin
            set_full_mode_q <= 1'b1;
            state_q         <= SELECT;
          end else if ((below_threshold || refused_q) && any_incomplete) begin
            set_full_mode_q <= 1'b0;
            target_epoch_q  <= (advance && oldest == next_epoch) ? merge_epoch : oldest;
            state_q         <= SELECT;
          end
        end
        SELECT: begin
          if (set_full_mode_q) begin
            set_full_pending_q <= 1'b0;
            victim_q           <= older_ctx;
            victim_gen_q       <= ctx_gen[2*older_ctx +: 2];
          end else begin
            victim_q     <= {group_pick, group_first[group_pick]};
            victim_gen_q <= group_gen[group_pick];
          end
          state_q <= to_idle ? IDLE : SLOT;
        end
        SLOT: begin
          if (slot_taken) begin
            state_q <= FLIGHT;
          end
        end
        FLIGHT: begin
          if (c3_reclaim) begin
            state_q <= start_walk ? WALK : IDLE;
          end
        end
        WALK: begin
          if (walk_done) begin
            state_q <= IDLE;
          end
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  assign slot_req   = (state_q == SLOT);
  assign victim_ctx = victim_q;
  assign victim_gen = victim_gen_q;

  // chain walker: read the link of a segment before freeing it, and free it
  // only once its payload has landed
  typedef enum logic [1:0] {
    W_LINK,
    W_DATA,
    W_FREE
  } walk_t;

  walk_t      walk_q;
  logic [7:0] walk_seg_q;
  logic [7:0] walk_next_q;
  logic [4:0] walk_left_q;
  logic       walk_free;

  assign walk_free = (state_q == WALK) & (walk_q == W_FREE) & landed[walk_seg_q];
  assign walk_done = walk_free & (walk_left_q == 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_q      <= W_LINK;
      walk_seg_q  <= 8'd0;
      walk_next_q <= 8'd0;
      walk_left_q <= 5'd0;
    end else if (start_walk) begin
      walk_seg_q  <= c3_prev;
      walk_left_q <= chain_length;
      walk_q      <= (chain_length > 5'd1) ? W_LINK : W_FREE;
    end else if (state_q == WALK) begin
      case (walk_q)
        W_LINK: begin
          if (rc_link_gnt) begin
            walk_q <= W_DATA;
          end
        end
        W_DATA: begin
          if (rc_link_rvalid) begin
            walk_next_q <= rc_link_prev;
            walk_q      <= W_FREE;
          end
        end
        default: begin
          if (walk_free) begin
            walk_left_q <= walk_left_q - 5'd1;
            walk_seg_q  <= walk_next_q;
            walk_q      <= (walk_left_q > 5'd2) ? W_LINK : W_FREE;
          end
        end
      endcase
    end
  end

  assign rc_link_req = (state_q == WALK) & (walk_q == W_LINK);
  assign rc_link_seg = walk_seg_q;
  assign free_valid  = walk_free;
  assign free_seg    = walk_seg_q;

endmodule
