module rrb_ctrl (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hrst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        cfg_ready,
  output logic        cfg_enable,
  output logic [7:0]  cfg_threshold,
  output logic [3:0]  cfg_credits,
  output logic        cfg_load_credits,

  output logic        st_slot_req,
  output logic        st_write,
  output logic [7:0]  st_addr,
  output logic [3:0]  st_wdata,
  input  logic [3:0]  st_rdata,
  input  logic        st_done,

  input  logic        free_init_done,
  input  logic        ev_refused_set,
  input  logic        ev_refused_seg,
  input  logic        ev_duplicate,
  input  logic        ev_malformed,
  input  logic        ev_reclaim,
  input  logic        ev_len_mismatch,
  input  logic        ev_credit_error,
  input  logic        ev_read_error,
  input  logic        ev_completed
);

  localparam logic [1:0] OP_SETTINGS = 2'd0;
  localparam logic [1:0] OP_COUNTER  = 2'd1;
  localparam logic [1:0] OP_STEER    = 2'd2;

  localparam int COUNTERS      = 9;
  localparam int COUNTER_FIRST = 4;

  localparam logic [7:0] THRESHOLD_RESET = 8'h10;
  localparam logic [3:0] CREDITS_RESET   = 4'd4;

  // command: op, write, word address, settings or steering data
  localparam int CMD_WIDTH = 24;

  // other domain's reset and core status, as levels
  // These synchronizers keep sampling through their own domain's reset, so
  // the first cycle after a reset already sees the other side's state.
  logic core_rst_h;
  logic fabric_rst_c;
  logic cfg_ready_h;
  logic free_init_done_h;

  rrb_sync2 u_core_rst_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_rst_h)
  );

  rrb_sync2 u_fabric_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (hrst),
    .q   (fabric_rst_c)
  );

  rrb_sync2 #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   ({free_init_done, cfg_ready}),
    .q   ({free_init_done_h, cfg_ready_h})
  );

  // crossing
  logic                 link_valid;
  logic                 link_ready;
  logic [CMD_WIDTH-1:0] link_data;
  logic                 link_done;
  logic [31:0]          link_resp;
  logic                 cmd_valid;
  logic [CMD_WIDTH-1:0] cmd_data;
  logic                 cmd_done;
  logic [31:0]          cmd_resp;

  rrb_handshake #(
    .REQ_WIDTH  (CMD_WIDTH),
    .RESP_WIDTH (32)
  ) u_link (
    .src_clk      (hclk),
    .src_rst      (hrst),
    .src_peer_rst (core_rst_h),
    .src_valid    (link_valid),
    .src_ready    (link_ready),
    .src_data     (link_data),
    .src_done     (link_done),
    .src_resp     (link_resp),
    .dst_clk      (clk),
    .dst_rst      (rst),
    .dst_peer_rst (fabric_rst_c),
    .dst_valid    (cmd_valid),
    .dst_data     (cmd_data),
    .dst_done     (cmd_done),
    .dst_resp     (cmd_resp)
  );

  // address phase decode
  logic       addr_phase;
  logic       held_access;
  logic       request;
  logic       request_write;
  logic       low_page;
  logic [3:0] word;
  logic       is_ctrl;
  logic       is_thresh;
  logic       is_credits;
  logic       is_status;
  logic       is_counter;
  logic       is_steer;
  logic       is_core;
  logic       core_down;
  logic       access_write;
  logic       access_steer;
  logic [7:0] access_addr;

  // A held access decodes from its captured address phase.
  assign addr_phase    = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign request       = addr_phase | held_access;
  assign request_write = held_access ? access_write : ahb_hwrite;
  assign low_page      = held_access ? ~access_steer & (access_addr[7:4] == 4'd0) : ahb_haddr[11:6] == 6'd0;
  assign word          = held_access ? access_addr[3:0] : ahb_haddr[5:2];
  assign is_steer      = held_access ? access_steer : ahb_haddr[11:10] == 2'b01;
  assign is_ctrl       = low_page & (word == 4'd0);
  assign is_thresh     = low_page & (word == 4'd1);
  assign is_credits    = low_page & (word == 4'd2);
  assign is_status     = low_page & (word == 4'd3);
  assign is_counter    = low_page & (word >= 4'd4) & (word <= 4'd12);
  assign is_core       = is_counter | is_steer;
  assign core_down     = core_rst_h | ~cfg_ready_h;

  // fabric registers
  logic       reg_enable;
  logic [7:0] reg_threshold;
  logic [3:0] reg_credits;
  logic       write_ctrl;
  logic       write_thresh;
  logic       write_credits;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      reg_enable    <= 1'b0;
      reg_threshold <= THRESHOLD_RESET;
      reg_credits   <= CREDITS_RESET;
    end else begin
      if (write_ctrl) begin
        reg_enable <= ahb_hwdata[0];
      end
      if (write_thresh) begin
        reg_threshold <= ahb_hwdata[7:0];
      end
      if (write_credits) begin
        reg_credits <= ahb_hwdata[3:0];
      end
    end
  end

  // read data, with the write in its data phase forwarded
  logic        enable_next;
  logic [7:0]  threshold_next;
  logic [3:0]  credits_next;
  logic [31:0] read_value;

  assign enable_next    = write_ctrl ? ahb_hwdata[0] : reg_enable;
  assign threshold_next = write_thresh ? ahb_hwdata[7:0] : reg_threshold;
  assign credits_next   = write_credits ? ahb_hwdata[3:0] : reg_credits;

  always_comb begin
    read_value = 32'd0;
    if (is_ctrl) begin
      read_value[0] = enable_next;
    end
    if (is_thresh) begin
      read_value[15:0] = {8'hFF, threshold_next};
    end
    if (is_credits) begin
      read_value[3:0] = credits_next;
    end
    if (is_status) begin
      read_value[1:0] = {free_init_done_h, cfg_ready_h};
    end
  end

  // bus state
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        access_pending;
  logic        access_sent;
  logic        settings_dirty;
  logic        send_settings;
  logic        send_access;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
      hrdata_q       <= 32'd0;
      access_pending <= 1'b0;
      access_sent    <= 1'b0;
      write_ctrl     <= 1'b0;
      write_thresh   <= 1'b0;
      write_credits  <= 1'b0;
    end else begin
      write_ctrl    <= 1'b0;
      write_thresh  <= 1'b0;
      write_credits <= 1'b0;
      if (!hreadyout_q && hresp_q) begin
        // error response, second cycle next
        hreadyout_q <= 1'b1;
      end else if (access_pending) begin
        if (core_rst_h) begin
          access_pending <= 1'b0;
          hresp_q        <= 1'b1;
        end else if (link_done && access_sent) begin
          access_pending <= 1'b0;
          hreadyout_q    <= 1'b1;
          hrdata_q       <= access_write ? 32'd0 : link_resp;
        end else if (send_access) begin
          access_sent <= 1'b1;
        end
      end else begin
        hresp_q  <= 1'b0;
        hrdata_q <= 32'd0;
        if (request) begin
          if (is_core) begin
            hreadyout_q <= 1'b0;
            if (core_down) begin
              hresp_q <= 1'b1;
            end else begin
              access_pending <= 1'b1;
              access_sent    <= 1'b0;
            end
          end else if (!request_write) begin
            hrdata_q <= read_value;
          end else begin
            write_ctrl    <= is_ctrl;
            write_thresh  <= is_thresh;
            write_credits <= is_credits;
          end
        end
      end
    end
  end

  // Every address phase is captured, for a core-side access and for one held
  // through the fabric reset release. A page above the steering table keeps a
  // word bit above the low page set, so that it decodes as unmapped when held.
  always_ff @(posedge hclk) begin
    if (addr_phase && hreadyout_q) begin
      access_write <= ahb_hwrite;
      access_steer <= is_steer;
      access_addr  <= {ahb_haddr[9] | ahb_haddr[11], ahb_haddr[8:2]};
    end
  end

  // The fabric leaves reset two edges after hrst_n rises, and the master may
  // start a transfer at either. Such an address phase is held with wait states
  // and performed at the first edge out of reset. The flop clears from the
  // pin, as the synchronizer does, so that it already samples at edge 1.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      held_access <= 1'b0;
    end else begin
      held_access <= hrst & (held_access | addr_phase);
    end
  end

  assign ahb_hreadyout = hreadyout_q & ~held_access;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // settings go after every write and after either reset
  always_ff @(posedge hclk) begin
    if (hrst || core_rst_h) begin
      settings_dirty <= 1'b1;
    end else if (write_ctrl || write_thresh || write_credits) begin
      settings_dirty <= 1'b1;
    end else if (send_settings) begin
      settings_dirty <= 1'b0;
    end
  end

  // pending settings go before a waiting access
  assign send_settings = settings_dirty & link_ready;
  assign send_access   = access_pending & ~access_sent & ~settings_dirty & link_ready;
  assign link_valid    = send_settings | send_access;

  // the master holds hwdata through the wait states of a write
  always_comb begin
    if (settings_dirty) begin
      link_data = {OP_SETTINGS, 1'b0, 8'd0, reg_enable, reg_threshold, reg_credits};
    end else begin
      link_data = {access_steer ? OP_STEER : OP_COUNTER, access_write, access_addr, 9'd0, ahb_hwdata[3:0]};
    end
  end

  // core side of the crossing
  logic       link_clear_c;
  logic [1:0] cmd_op;
  logic       cmd_write;
  logic [7:0] cmd_addr;
  logic [3:0] cmd_word;
  logic       cmd_enable;
  logic [7:0] cmd_threshold;
  logic [3:0] cmd_credits;
  logic       steer_pending;
  logic       slot_req;

  assign link_clear_c   = rst | fabric_rst_c;
  assign cmd_op         = cmd_data[23:22];
  assign cmd_write      = cmd_data[21];
  assign cmd_addr       = cmd_data[20:13];
  assign cmd_word       = cmd_data[16:13];
  assign cmd_enable     = cmd_data[12];
  assign cmd_threshold  = cmd_data[11:4];
  assign cmd_credits    = cmd_data[3:0];

  always_ff @(posedge clk) begin
    if (link_clear_c) begin
      steer_pending <= 1'b0;
      slot_req      <= 1'b0;
    end else begin
      slot_req <= cmd_valid && cmd_op == OP_STEER;
      if (cmd_valid && cmd_op == OP_STEER) begin
        steer_pending <= 1'b1;
      end else if (st_done) begin
        steer_pending <= 1'b0;
      end
    end
  end

  assign st_slot_req = slot_req;
  assign st_write    = steer_pending & cmd_write;
  assign st_addr     = cmd_addr;
  assign st_wdata    = cmd_data[3:0];

  // settings copy
  logic       ready_q;
  logic       enable_q;
  logic [7:0] threshold_q;
  logic [3:0] credits_q;
  logic       credits_loaded;
  logic       load_credits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q        <= 1'b0;
      enable_q       <= 1'b0;
      threshold_q    <= THRESHOLD_RESET;
      credits_q      <= CREDITS_RESET;
      credits_loaded <= 1'b0;
      load_credits_q <= 1'b0;
    end else begin
      load_credits_q <= 1'b0;
      if (cmd_valid && cmd_op == OP_SETTINGS) begin
        ready_q     <= 1'b1;
        enable_q    <= cmd_enable;
        threshold_q <= cmd_threshold;
        credits_q   <= cmd_credits;
        if (cmd_enable && !credits_loaded) begin
          credits_loaded <= 1'b1;
          load_credits_q <= 1'b1;
        end
      end
    end
  end

  assign cfg_ready        = ready_q;
  assign cfg_enable       = enable_q;
  assign cfg_threshold    = threshold_q;
  assign cfg_credits      = credits_q;
  assign cfg_load_credits = load_credits_q;

  // event counters
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] events_q;
  logic [31:0]         counter [COUNTERS];

  assign events = {ev_completed, ev_read_error, ev_credit_error, ev_len_mismatch, ev_reclaim,
                   ev_malformed, ev_duplicate, ev_refused_seg, ev_refused_set};

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        count_enable;
    logic        count_clk;
    logic [31:0] count;

    // saturate at all ones
    assign count_enable = rst | (events_q[index] & ~(&count));

    rrb_icg u_icg (
      .clk     (clk),
      .enable  (count_enable),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // response
  logic [31:0] counter_value;

  always_comb begin
    counter_value = 32'd0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (cmd_word == 4'(COUNTER_FIRST + index)) begin
        counter_value = counter[index];
      end
    end
  end

  assign cmd_done = (cmd_valid & (cmd_op != OP_STEER)) | (steer_pending & st_done);
  assign cmd_resp = steer_pending ? {28'd0, st_rdata} : counter_value;

endmodule
