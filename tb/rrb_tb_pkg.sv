package rrb_tb_pkg;

  // operation codes, shared with model/case_writer.py
  localparam logic [7:0] OP_HEADER         = 8'hA5;
  localparam logic [7:0] OP_META           = 8'h01;
  localparam logic [7:0] OP_QUIET          = 8'h02;
  localparam logic [7:0] OP_WAIT           = 8'h03;
  localparam logic [7:0] OP_READ           = 8'h04;
  localparam logic [7:0] OP_READ_RAW       = 8'h05;
  localparam logic [7:0] OP_WAIT_READ      = 8'h06;
  localparam logic [7:0] OP_WAIT_DESC      = 8'h07;
  localparam logic [7:0] OP_AHB_WRITE      = 8'h08;
  localparam logic [7:0] OP_AHB_READ       = 8'h09;
  localparam logic [7:0] OP_RESET          = 8'h0A;
  localparam logic [7:0] OP_RACE           = 8'h0B;
  localparam logic [7:0] OP_ALT            = 8'h0C;
  localparam logic [7:0] OP_CREDIT_MODE    = 8'h0D;
  localparam logic [7:0] OP_CREDIT_PULSE   = 8'h0E;
  localparam logic [7:0] OP_CREDIT_LOAD    = 8'h0F;
  localparam logic [7:0] OP_DMA_MODE       = 8'h10;
  localparam logic [7:0] OP_PAY_MODE       = 8'h11;
  localparam logic [7:0] OP_FIGURES        = 8'h13;
  localparam logic [7:0] OP_LOSSY          = 8'h14;
  localparam logic [7:0] OP_EXPECT_READY   = 8'h15;
  localparam logic [7:0] OP_COUNT_ACCEPTED = 8'h16;
  localparam logic [7:0] OP_NOT_RECEIVED   = 8'h17;
  localparam logic [7:0] OP_POLL           = 8'h18;
  localparam logic [7:0] OP_REPORT         = 8'h19;
  localparam logic [7:0] OP_WAIT_NS        = 8'h1A;
  localparam logic [7:0] OP_AHB_SYNC       = 8'h1B;
  localparam logic [7:0] OP_DMA_SYNC       = 8'h1C;
  localparam logic [7:0] OP_MARK           = 8'h1D;
  localparam logic [7:0] OP_META_SYNC      = 8'h1E;
  localparam logic [7:0] OP_END            = 8'h1F;
  localparam logic [7:0] OP_BUBBLES        = 8'h20;
  localparam logic [7:0] OP_EXPECT_RISE    = 8'h21;
  localparam logic [7:0] OP_AHB_AT         = 8'h22;
  localparam logic [7:0] OP_DMA_HOLD       = 8'h23;

  localparam int OPS_MAX     = 65536;
  localparam int RECORDS_MAX = 16384;
  localparam int SENDS_MAX   = 65536;
  localparam int PRINT_LIMIT = 30;

  typedef logic [255:0] op_t;
  typedef logic [511:0] record_t;

  typedef struct {
    logic [127:0] word;
    int           skew;
    int           gap;
    int           last_mode;
    int           last_beat;
    int           flags;
    int           window;
    int           race;
    bit           trigger;
    int           order;
  } meta_item_t;

  typedef struct {
    int  send;
    int  beat;
    int  bytes;
    bit  last;
    longint eligible;
    int  flags;
    int  window;
  } beat_item_t;

  typedef struct {
    bit          raw;
    int          record;
    logic [29:0] handle;
    int          barrier;
    int          distance;
  } read_item_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int          flags;
    int          size;
    int          at_edge;
  } ahb_item_t;

  // verdict
  int unsigned errors = 0;
  int unsigned printed = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("[%0t] MISMATCH %s", $time, message);
      printed++;
    end
  endfunction

  // clk cycles in which the ports of both designs were compared
  longint compared_cycles = 0;

  task automatic finish_run();
    note($sformatf("second model: ports compared in %0d cycles", compared_cycles));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
`ifdef VERILATOR
      // the simulator stops at the first $error, so the verdict goes first
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
`else
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
`endif
    end
    $finish(0);
  endtask

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // time base, counted in clk edges
  longint cycle = 0;
  bit     started = 0;
  longint watchdog_cycles = 0;
  real    clk_period_ns = 1.25;

  // time at which the bench last pulled rst_n low
  realtime core_fall_time = 0.0;

  // clk edges since rst_n rose (1 at the first), and the edge at which each
  // ready was first seen high
  int     release_edges = 0;
  int     meta_ready_edge = 0;
  int     req_ready_edge = 0;

  // hclk edges since hrst_n rose (1 at the first)
  int     fabric_edges = 0;

  // cycles with ing_meta_ready low
  bit     bubble_on = 0;
  int     bubble_count = 0;

  // records
  record_t records [RECORDS_MAX];
  int      record_count = 0;
  bit      received  [RECORDS_MAX];
  longint  received_at [RECORDS_MAX];
  bit      read_done [RECORDS_MAX];
  bit      skipped   [RECORDS_MAX];
  int      race_alt  [256];
  int      race_size [256];
  int      core_queue [16][$];

  // per packet
  longint  send_cycle [SENDS_MAX];

  // meta channel
  meta_item_t meta_queue [$];
  int  meta_pushed = 0;
  int  meta_accepted = 0;
  longint meta_accepted_at [int];
  int  accepted_mark = 0;

  // payload channel
  beat_item_t beat_queue [$];
  int  pay_percent = 100;

  // readout
  read_item_t read_queue [$];
  bit  read_busy = 0;
  int  dma_percent = 100;
  int  dma_depth = 1;

  // a held readout: the next request (kind 1) or the last beat of the
  // current one (kind 2) is taken exactly hold_delay cycles after the
  // handshake of metadata word hold_anchor
  int  hold_kind = 0;
  int  hold_delay = 0;
  int  hold_anchor = 0;
  bit  dma_holding = 0;

  // queue manager
  int  credit_count [16];
  int  credit_limit [16];
  bit  credit_loaded = 0;
  int  withhold_mask = 0;
  int  credit_delay = 2;
  int  credit_pulse_request = 0;
  longint credit_due [16][$];
  int  latency_max = 0;
  int  latency_count = 0;

  // bus
  ahb_item_t ahb_queue [$];
  int  ahb_done = 0;
  int  ahb_pushed = 0;
  logic [31:0] ahb_last_data;
  bit  ahb_last_error;

  // measurement windows
  longint meta_window_first [256];
  longint meta_window_last  [256];
  longint meta_words [256];
  longint pay_window_first  [256];
  longint pay_window_last [256];
  longint pay_bits   [256];
  longint read_window_first [256];
  longint read_window_last  [256];
  longint read_bits  [256];
  int     read_beats [256];
  int     read_overlap [256];
  int     read_stalls [256];

  // measured window of each packet whose payload is measured (0: none),
  // from flag 4 of its metadata operation
  localparam int MEASURED_PAYLOAD = 4;
  int      send_window [SENDS_MAX];

  // record fields
  function automatic logic [63:0] rec_desc(int number);
    return records[number][63:0];
  endfunction

  function automatic int rec_core(int number);
    return int'(records[number][67:64]);
  endfunction

  function automatic int rec_segments(int number);
    return int'(records[number][72:68]);
  endfunction

  function automatic int rec_last_send(int number);
    return int'(records[number][95:80]);
  endfunction

  function automatic int rec_race(int number);
    return int'(records[number][103:96]);
  endfunction

  function automatic int rec_alt(int number);
    return int'(records[number][111:104]);
  endfunction

  function automatic bit rec_latency(int number);
    return records[number][112];
  endfunction

  function automatic bit rec_lossy(int number);
    return records[number][113];
  endfunction

  function automatic int rec_index(int number, int position);
    return int'(records[number][128 + 20 * position + 16 +: 4]);
  endfunction

  function automatic int rec_send(int number, int position);
    return int'(records[number][128 + 20 * position +: 16]);
  endfunction

  // a record of an alternative that did not happen is dropped
  function automatic bit rec_dead(int number);
    int race;
    if (skipped[number]) return 1;
    race = rec_race(number);
    if (race != 0 && race_alt[race] >= 0 && race_alt[race] != rec_alt(number)) return 1;
    return 0;
  endfunction

  function automatic bit hold_due();
    if (!meta_accepted_at.exists(hold_anchor)) return 0;
    return cycle >= meta_accepted_at[hold_anchor] + hold_delay - 1;
  endfunction

  function automatic bit rec_open(int number);
    int race;
    race = rec_race(number);
    return race != 0 && race_alt[race] < 0;
  endfunction

  function automatic void resolve_race(int race, int position);
    race_alt[race] = position;
    note($sformatf("race %0d: reclaim slot after %0d window packets", race, position));
  endfunction

  // payload of one beat of one packet
  function automatic logic [255:0] payload_beat(int send, int beat);
    logic [255:0] data;
    logic [31:0]  state;
    state = (32'(send) * 32'h9E3779B1) ^ (32'(beat) << 20) ^ 32'h5BD1E995;
    for (int word = 0; word < 8; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data[32 * word +: 32] = state + 32'(word);
    end
    return data;
  endfunction

  function automatic logic [255:0] byte_mask(int bytes);
    logic [255:0] mask;
    mask = '0;
    for (int position = 0; position < 32; position++) begin
      if (position < bytes) mask[8 * position +: 8] = 8'hFF;
    end
    return mask;
  endfunction

  function automatic int packet_count(int msg_len);
    return ((msg_len - 1) >> 8) + 1;
  endfunction

  function automatic int packet_length(int msg_len, int index);
    int count;
    count = packet_count(msg_len);
    if (index < count - 1) return 256;
    return msg_len - 256 * (count - 1);
  endfunction

endpackage
