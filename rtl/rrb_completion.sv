module rrb_completion #(
  parameter int CQ_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cmp_valid,
  input  logic [23:0] cmp_conn,
  input  logic [29:0] cmp_handle,
  output logic        skid_busy,

  output logic        qm_desc_valid,
  output logic [3:0]  qm_desc_core,
  output logic [63:0] qm_desc_data,
  input  logic [15:0] qm_credit,

  input  logic [3:0]  cfg_credits,
  input  logic        cfg_load_credits,

  input  logic        st_slot_c3,
  input  logic        st_write,
  input  logic [7:0]  st_addr,
  input  logic [3:0]  st_wdata,
  output logic [3:0]  st_rdata,
  output logic        st_done,

  output logic        ev_credit_error,
  output logic        ev_completed
);

  localparam int CORES       = 16;
  localparam int ENTRY_WIDTH = 54;
  localparam int SKID_DEPTH  = 8;
  localparam int PTR_WIDTH   = $clog2(CQ_DEPTH);
  localparam int COUNT_WIDTH = $clog2(CQ_DEPTH + 1);

  localparam logic [PTR_WIDTH-1:0]   LAST_SLOT  = PTR_WIDTH'(CQ_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(CQ_DEPTH);

  // C3: steering table, read for a completion or accessed for the fabric
  logic [7:0]  steer_index;
  logic        steer_ce;
  logic        steer_we;
  logic [7:0]  steer_addr;
  logic [31:0] steer_rdata;

  assign steer_index = cmp_conn[7:0] ^ cmp_conn[15:8] ^ cmp_conn[23:16];
  assign steer_ce    = cmp_valid | st_slot_c3;
  assign steer_we    = st_slot_c3 & st_write;
  assign steer_addr  = st_slot_c3 ? st_addr : steer_index;

  rrb_sram_steer u_steer (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (steer_ce),
    .we      (steer_we),
    .addr    (steer_addr),
    .wdata   ({28'd0, st_wdata}),
    .rdata   (steer_rdata)
  );

  logic                   c4_valid;
  logic                   c4_access;
  logic                   c4_write;
  logic [ENTRY_WIDTH-1:0] c4_entry;
  logic                   c4_entry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      c4_valid  <= 1'b0;
      c4_access <= 1'b0;
      c4_write  <= 1'b0;
    end else begin
      c4_valid  <= cmp_valid;
      c4_access <= st_slot_c3;
      c4_write  <= st_slot_c3 & st_write;
    end
  end

  rrb_icg u_c4_icg (
    .clk     (clk),
    .enable  (cmp_valid),
    .scan_en (scan_en),
    .gclk    (c4_entry_clk)
  );

  always_ff @(posedge c4_entry_clk) begin
    c4_entry <= {cmp_conn, cmp_handle};
  end

  // fabric access result, one cycle after the macro output
  logic [3:0] st_rdata_q;
  logic       st_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_done_q  <= 1'b0;
      st_rdata_q <= 4'd0;
    end else begin
      st_done_q <= c4_access;
      if (c4_access) begin
        st_rdata_q <= c4_write ? 4'd0 : steer_rdata[3:0];
      end
    end
  end

  assign st_rdata = st_rdata_q;
  assign st_done  = st_done_q;

  // C4: push into the core's queue, or into the skid buffer
  // A completion goes straight to its queue only while the skid buffer is
  // empty, so descriptors reach the queues in completion order.
  logic [3:0]             c4_core;
  logic [CORES-1:0]       queue_full;
  logic [CORES-1:0]       direct_hit;
  logic [CORES-1:0]       skid_hit;
  logic [CORES-1:0]       push;
  logic                   skid_empty;
  logic [3:0]             skid_head_core;
  logic [ENTRY_WIDTH-1:0] skid_head_entry;
  logic                   skid_push;
  logic                   skid_pop;
  logic [ENTRY_WIDTH-1:0] push_entry;

  assign c4_core = steer_rdata[3:0];

  // decided per core, to keep the macro output off a wide multiplexer
  for (genvar core = 0; core < CORES; core++) begin : g_push
    assign direct_hit[core] = c4_valid & skid_empty & (c4_core == 4'(core)) & ~queue_full[core];
    assign skid_hit[core]   = ~skid_empty & (skid_head_core == 4'(core)) & ~queue_full[core];
    assign push[core]       = direct_hit[core] | skid_hit[core];
  end

  assign skid_push  = c4_valid & ~(|direct_hit);
  assign skid_pop   = |skid_hit;
  assign push_entry = skid_empty ? c4_entry : skid_head_entry;

  assign ev_completed = c4_valid;

  // skid buffer
  logic [ENTRY_WIDTH-1:0] skid_entry [SKID_DEPTH];
  logic [3:0]             skid_core [SKID_DEPTH];
  logic [2:0]             skid_write_ptr;
  logic [2:0]             skid_read_ptr;
  logic [2:0]             skid_read_next;
  logic [3:0]             skid_count;
  logic [3:0]             skid_count_next;
  logic                   skid_busy_q;
  logic [3:0]             skid_head_core_q;

  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_skid
    logic                   slot_clk;
    logic [ENTRY_WIDTH-1:0] slot_entry;
    logic [3:0]             slot_core;

    rrb_icg u_icg (
      .clk     (clk),
      .enable  (skid_push && skid_write_ptr == 3'(slot)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= c4_entry;
      slot_core  <= c4_core;
    end

    assign skid_entry[slot] = slot_entry;
    assign skid_core[slot]  = slot_core;
  end

  assign skid_head_entry = skid_entry[skid_read_ptr];
  assign skid_head_core  = skid_head_core_q;
  assign skid_read_next  = skid_read_ptr + 3'(skid_pop);
  assign skid_count_next = skid_count + 4'(skid_push) - 4'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_ptr   <= 3'd0;
      skid_read_ptr    <= 3'd0;
      skid_count       <= 4'd0;
      skid_busy_q      <= 1'b0;
      skid_head_core_q <= 4'd0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= skid_write_ptr + 3'd1;
      end
      skid_read_ptr <= skid_read_next;
      skid_count    <= skid_count_next;
      skid_busy_q   <= skid_count_next != 4'd0;
      // core of the next head, which may be the entry written now
      if (skid_push && skid_write_ptr == skid_read_next) begin
        skid_head_core_q <= c4_core;
      end else begin
        skid_head_core_q <= skid_core[skid_read_next];
      end
    end
  end

  assign skid_empty = ~skid_busy_q;
  assign skid_busy  = skid_busy_q;

  // credits
  logic [CORES-1:0] credit_return;
  logic [CORES-1:0] credit_error;
  logic [CORES-1:0] request;
  logic [CORES-1:0] grant;
  logic [3:0]       credit_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
      credit_limit  <= 4'd0;
    end else begin
      credit_return <= qm_credit;
      if (cfg_load_credits) begin
        credit_limit <= cfg_credits;
      end
    end
  end

  // per-core queues
  logic [ENTRY_WIDTH-1:0] queue_head [CORES];

  for (genvar core = 0; core < CORES; core++) begin : g_queue
    logic                   pop;
    logic [PTR_WIDTH-1:0]   write_ptr;
    logic [PTR_WIDTH-1:0]   read_ptr;
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [3:0]             credit;
    logic [3:0]             credit_next;
    logic                   has_entry;
    logic                   has_credit;
    logic                   full;
    logic                   at_limit;
    logic                   gain;
    logic [ENTRY_WIDTH-1:0] entry [CQ_DEPTH];
    logic [ENTRY_WIDTH-1:0] head;

    assign pop = grant[core];

    for (genvar slot = 0; slot < CQ_DEPTH; slot++) begin : g_entry
      logic                   slot_clk;
      logic [ENTRY_WIDTH-1:0] slot_entry;

      rrb_icg u_icg (
        .clk     (clk),
        .enable  (push[core] && write_ptr == PTR_WIDTH'(slot)),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_entry <= push_entry;
      end

      assign entry[slot] = slot_entry;
    end

    always_comb begin
      head = '0;
      for (int slot = 0; slot < CQ_DEPTH; slot++) begin
        if (read_ptr == PTR_WIDTH'(slot)) begin
          head = entry[slot];
        end
      end
    end

    assign count_next = count + COUNT_WIDTH'(push[core]) - COUNT_WIDTH'(pop);

    // a return at the limit is an error and is dropped
    assign at_limit           = credit == credit_limit;
    assign gain               = credit_return[core] & ~at_limit;
    assign credit_error[core] = credit_return[core] & at_limit;

    always_comb begin
      if (cfg_load_credits) begin
        credit_next = cfg_credits;
      end else if (pop) begin
        credit_next = credit + 4'(gain) - 4'd1;
      end else begin
        credit_next = credit + 4'(gain);
      end
    end

    // flags kept in flops to shorten the arbiter and push paths
    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr  <= '0;
        read_ptr   <= '0;
        count      <= '0;
        credit     <= 4'd0;
        has_entry  <= 1'b0;
        has_credit <= 1'b0;
        full       <= 1'b0;
      end else begin
        if (push[core]) begin
          write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
        end
        count      <= count_next;
        credit     <= credit_next;
        has_entry  <= count_next != '0;
        has_credit <= credit_next != 4'd0;
        full       <= count_next == FULL_COUNT;
      end
    end

    assign queue_full[core] = full;
    assign request[core]    = has_entry & has_credit;
    assign queue_head[core] = head;
  end

  // C5: round robin from the core after the last winner
  // start_mask holds the cores above the last winner. Every grant bit looks
  // at the requests below it through its own OR tree, not a carry chain.
  logic [CORES-1:0]       start_mask;
  logic [CORES-1:0]       request_high;
  logic                   high_any;
  logic [CORES-1:0]       grant_high;
  logic [CORES-1:0]       grant_low;
  logic [CORES-1:0]       mask_next;
  logic                   granted;
  logic [3:0]             grant_core;
  logic [ENTRY_WIDTH-1:0] grant_entry;

  assign request_high = request & start_mask;
  assign high_any     = |request_high;
  assign granted      = |request;

  for (genvar core = 0; core < CORES; core++) begin : g_grant
    localparam logic [CORES-1:0] BELOW = CORES'((CORES + 1)'(1) << core) - CORES'(1);

    assign grant_high[core] = request_high[core] & ~(|(request_high & BELOW));
    assign grant_low[core]  = request[core] & ~(|(request & BELOW));
    assign mask_next[core]  = |(grant & BELOW);
  end

  assign grant = high_any ? grant_high : grant_low;

  always_comb begin
    grant_core  = 4'd0;
    grant_entry = '0;
    for (int core = 0; core < CORES; core++) begin
      if (grant[core]) begin
        grant_core  = grant_core | 4'(core);
        grant_entry = grant_entry | queue_head[core];
      end
    end
  end

  // C6: descriptor register
  logic                   desc_valid_q;
  logic [3:0]             desc_core_q;
  logic [ENTRY_WIDTH-1:0] desc_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_mask   <= '1;
      desc_valid_q <= 1'b0;
      desc_core_q  <= 4'd0;
      desc_entry_q <= '0;
    end else begin
      desc_valid_q <= granted;
      if (granted) begin
        start_mask   <= mask_next;
        desc_core_q  <= grant_core;
        desc_entry_q <= grant_entry;
      end
    end
  end

  assign qm_desc_valid = desc_valid_q;
  assign qm_desc_core  = desc_core_q;
  assign qm_desc_data  = {{(64 - ENTRY_WIDTH){1'b0}}, desc_entry_q};

  // credit errors, reported one a cycle
  logic [4:0] error_total;
  logic [7:0] error_backlog;
  logic [8:0] error_backlog_next;
  logic       error_pulse;

  always_comb begin
    error_total = 5'd0;
    for (int core = 0; core < CORES; core++) begin
      error_total = error_total + 5'(credit_error[core]);
    end
  end

  assign error_backlog_next = 9'(error_backlog) + 9'(error_total) - 9'(error_backlog != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_backlog <= 8'd0;
      error_pulse   <= 1'b0;
    end else begin
      error_pulse   <= error_backlog != 8'd0;
      error_backlog <= error_backlog_next[8] ? 8'hFF : error_backlog_next[7:0];
    end
  end

  assign ev_credit_error = error_pulse;

endmodule
