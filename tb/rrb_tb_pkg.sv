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
  localparam logic [7:0] OP_AHB_MODE       = 8'h24;
  localparam logic [7:0] OP_AHB_OTHER      = 8'h25;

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

  // flags of a bus transfer, shared with model/case_writer.py
  localparam int AHB_ALLOW_ERROR  = 1;
  localparam int AHB_EXPECT_ERROR = 2;
  localparam int AHB_NO_CHECK     = 8;
  localparam int AHB_CANCEL       = 32;
  localparam int AHB_AFTER_ERROR  = 64;
  localparam int AHB_OVER_ERROR   = 128;

  // wait-state classes of a core-side access
  localparam int WAIT_AUTO     = 0;
  localparam int WAIT_IDLE     = 1;
  localparam int WAIT_AFTER    = 2;
  localparam int WAIT_SETTINGS = 3;
  localparam int WAIT_TWO      = 4;
  localparam int WAIT_CLASSES  = 5;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int          flags;
    int          size;
    int          at_edge;
    bit          other;
    int          gap;
    int          waits;
    int          wait_class;
    bit          counted;
    bit          error_seen;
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

  // IDLE gap before a queued transfer: 0 cycles in gap_zero_percent of the
  // draws, else 1 to gap_max. A transfer of the second subordinate goes
  // ahead of a queued one with a drawn gap in other_percent of the draws;
  // the second subordinate answers with 0 wait states in half of its
  // draws, else 1 to other_waits_max.
  int  gap_zero_percent = 50;
  int  gap_max = 3;
  int  other_percent = 0;
  int  other_waits_max = 4;

  // read data of the second subordinate
  function automatic logic [31:0] other_data(logic [11:0] addr);
    return {8'hA5, 12'(~addr), addr};
  endfunction

  // wait states forced by the manager for the second subordinate's next
  // transfers (-1: drawn)
  int  other_waits [$];

  // wait states of a core-side access against the Interface, Transfers in
  // sequence: [clk 1.25 ns, 1.111 ns][counter, steering][handshake idle,
  // right after a core-side access, one settings write ahead, two or three]
  localparam int WAITS_LEAST [2][2][4] = '{'{'{6, 7, 15, 22}, '{11, 12, 20, 27}},
                                           '{'{6, 7, 14, 20}, '{11, 12, 19, 25}}};
  localparam int WAITS_MOST  [2][2][4] = '{'{'{7, 8, 16, 24}, '{12, 13, 21, 29}},
                                           '{'{7, 8, 16, 23}, '{11, 12, 20, 28}}};

  // the period as the clock applies it, to the picosecond
  function automatic int period_index();
    case (int'(clk_period_ns * 1000.0))
      1250: return 0;
      1111: return 1;
      default: return -1;
    endcase
  endfunction

  // measured wait states of OKAY core-side accesses: [counter, steering] by class
  int  waits_min [2][WAIT_CLASSES];
  int  waits_max [2][WAIT_CLASSES];
  int  waits_count [2][WAIT_CLASSES];

  // transfers held after the fabric reset, and core-side ERROR responses
  // at once and after a core reset, each checked for its wait states
  int  held_count = 0;
  int  error_count [2];

  function automatic void waits_note(int kind, int wait_class, int waits);
    if (waits_count[kind][wait_class] == 0 || waits < waits_min[kind][wait_class]) begin
      waits_min[kind][wait_class] = waits;
    end
    if (waits_count[kind][wait_class] == 0 || waits > waits_max[kind][wait_class]) begin
      waits_max[kind][wait_class] = waits;
    end
    waits_count[kind][wait_class]++;
  endfunction

  function automatic void waits_report();
    string names [WAIT_CLASSES];
    string kinds [2];
    bit    any_tagged;
    kinds[0] = "counter";
    kinds[1] = "steering";
    names[WAIT_AUTO] = "untagged";
    names[WAIT_IDLE] = "idle handshake";
    names[WAIT_AFTER] = "after a core-side access";
    names[WAIT_SETTINGS] = "after one settings write";
    names[WAIT_TWO] = "after two or three settings writes";
    for (int kind = 0; kind < 2; kind++) begin
      for (int wait_class = 0; wait_class < WAIT_CLASSES; wait_class++) begin
        if (waits_count[kind][wait_class] != 0) begin
          note($sformatf("wait states, %s, %s: min %0d, max %0d over %0d accesses",
                         kinds[kind], names[wait_class],
                         waits_min[kind][wait_class], waits_max[kind][wait_class],
                         waits_count[kind][wait_class]));
        end
      end
    end

    if (held_count != 0) note($sformatf("wait states checked: %0d transfers held after the fabric reset", held_count));
    if (error_count[0] + error_count[1] != 0) begin
      note($sformatf("wait states checked: %0d ERROR responses at once, %0d after a core reset",
                     error_count[0], error_count[1]));
    end

    // which ends of each range of the interface this run reached
    if (period_index() < 0) return;
    any_tagged = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int wait_class = WAIT_IDLE; wait_class < WAIT_CLASSES; wait_class++) begin
        if (waits_count[kind][wait_class] != 0) any_tagged = 1;
      end
    end
    if (!any_tagged) return;
    for (int kind = 0; kind < 2; kind++) begin
      for (int wait_class = WAIT_IDLE; wait_class < WAIT_CLASSES; wait_class++) begin
        int    least;
        int    most;
        string least_text;
        string most_text;
        least = WAITS_LEAST[period_index()][kind][wait_class - WAIT_IDLE];
        most = WAITS_MOST[period_index()][kind][wait_class - WAIT_IDLE];
        least_text = "least not reached";
        most_text = "most not reached";
        if (waits_count[kind][wait_class] != 0 && waits_min[kind][wait_class] == least) begin
          least_text = "least reached";
        end
        if (waits_count[kind][wait_class] != 0 && waits_max[kind][wait_class] == most) begin
          most_text = "most reached";
        end
        note($sformatf("wait ends, %s, %s, clk %.3f ns: range %0d to %0d, %s, %s",
                       kinds[kind], names[wait_class], clk_period_ns, least, most,
                       least_text, most_text));
      end
    end
  endfunction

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

  // next state of the bench's xorshift draws
  function automatic int unsigned xorshift(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // payload of one beat of one packet
  function automatic logic [255:0] payload_beat(int send, int beat);
    logic [255:0] data;
    logic [31:0]  state;
    state = (32'(send) * 32'h9E3779B1) ^ (32'(beat) << 20) ^ 32'h5BD1E995;
    for (int word = 0; word < 8; word++) begin
      state = xorshift(state);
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
