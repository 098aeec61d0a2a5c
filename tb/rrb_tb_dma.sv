module rrb_tb_dma (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [7:0]   req_ctx,
  output logic [1:0]   req_gen,
  output logic [7:0]   req_tail,
  output logic [11:0]  req_len,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [255:0] rd_data,
  input  logic         rd_last,
  input  logic [11:0]  rd_offset,
  input  logic [5:0]   rd_bytes,
  input  logic         rd_error
);

  timeunit 1ns;
  timeprecision 1ps;

  import rrb_tb_pkg::*;

  typedef struct {
    int  offset;
    int  bytes;
    int  send;
    int  beat;
    bit  last;
    bit  error;
  } expected_beat_t;

  expected_beat_t expected [$];
  read_item_t     current;
  int             state = 0;
  int             beat_number = 0;
  int unsigned    random_state = 32'h8765_4321;
  bit             offered = 0;
  logic [276:0]   offered_beat;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'h85EB_CA6B);
  end

  function automatic void build_expected(read_item_t item);
    expected_beat_t beat;
    int msg_len;
    int length;
    int index;
    expected.delete();
    if (item.raw) begin
      beat.offset = 0;
      beat.bytes = 0;
      beat.send = 0;
      beat.beat = 0;
      beat.last = 1'b1;
      beat.error = 1'b1;
      expected.push_back(beat);
      return;
    end
    msg_len = int'(rec_desc(item.record)[29:18]) + 1;
    for (int position = 0; position < rec_segments(item.record); position++) begin
      index = rec_index(item.record, position);
      length = packet_length(msg_len, index);
      for (int number = 0; number * 32 < length; number++) begin
        beat.offset = 256 * index + 32 * number;
        beat.bytes = (length - 32 * number < 32) ? length - 32 * number : 32;
        beat.send = rec_send(item.record, position);
        beat.beat = number;
        beat.last = 1'b0;
        beat.error = 1'b0;
        expected.push_back(beat);
      end
    end
    expected[expected.size() - 1].last = 1'b1;
  endfunction

  function automatic string describe(read_item_t item);
    if (item.raw) return $sformatf("raw request %08h", item.handle);
    return $sformatf("readout of record %0d (handle %08h)", item.record, item.handle);
  endfunction

  function automatic void check_beat();
    expected_beat_t want;
    logic [255:0] mask;
    logic [255:0] data;
    if (expected.size() == 0) begin
      fail($sformatf("%s: beat after the last one", describe(current)));
      return;
    end
    want = expected.pop_front();
    if (want.error) begin
      data = '0;
      mask = '1;
    end else begin
      data = payload_beat(want.send, want.beat);
      mask = byte_mask(want.bytes);
    end
    if (rd_error !== want.error || rd_last !== want.last || rd_offset !== 12'(want.offset)
        || rd_bytes !== 6'(want.bytes) || ((rd_data ^ data) & mask) !== '0) begin
      fail($sformatf("%s beat %0d: got error %b last %b offset %0d bytes %0d, want error %b last %b offset %0d bytes %0d%s",
                     describe(current), beat_number, rd_error, rd_last, rd_offset, rd_bytes,
                     want.error, want.last, want.offset, want.bytes,
                     (((rd_data ^ data) & mask) !== '0) ? ", data differs" : ""));
    end
    beat_number++;
  endfunction

  function automatic bit barrier_passed(int barrier);
    if (barrier == 0) return 1;
    if (meta_accepted < barrier) return 0;
    if (!meta_accepted_at.exists(barrier - 1)) return 1;
    return cycle >= meta_accepted_at[barrier - 1] + 8;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_ctx   <= '0;
      req_gen   <= '0;
      req_tail  <= '0;
      req_len   <= '0;
      rd_ready  <= 1'b0;
      offered   = 0;
      state     = 0;
      read_busy = 0;
      hold_kind = 0;
      dma_holding = 0;
      expected.delete();
    end else begin
      // a beat that was offered and not taken stays as it was
      if (offered && {rd_valid, rd_data, rd_last, rd_offset, rd_bytes, rd_error} !== offered_beat) begin
        fail("readout beat changed or withdrawn before it was taken");
      end
      offered = (rd_valid === 1'b1 && !rd_ready);
      offered_beat = {rd_valid, rd_data, rd_last, rd_offset, rd_bytes, rd_error};

      // response beats
      if (rd_valid === 1'b1 && rd_ready) begin
        if (state != 2) begin
          fail("readout beat with no request outstanding");
        end else begin
          check_beat();
          if (rd_last === 1'b1) begin
            if (expected.size() != 0) begin
              fail($sformatf("%s: last beat with %0d beats missing", describe(current),
                             expected.size()));
            end
            if (!current.raw) read_done[current.record] = 1'b1;
            state = 0;
            read_busy = 0;
          end
        end
      end else if (started && rd_valid !== 1'b0 && rd_valid !== 1'b1) begin
        fail("dma_rd_valid is unknown");
      end

      // request handshake
      if (state == 1 && req_ready === 1'b1) begin
        req_valid <= 1'b0;
        state = 2;
        beat_number = 0;
      end

      // next request
      if (state == 0 && read_queue.size() != 0) begin
        read_item_t item;
        item = read_queue[0];
        if (!item.raw && rec_dead(item.record)) begin
          void'(read_queue.pop_front());
        end else if (barrier_passed(item.barrier) && (item.raw || received[item.record])
                     && (hold_kind != 1 || hold_due())) begin
          void'(read_queue.pop_front());
          if (hold_kind == 1) hold_kind = 0;
          if (!item.raw) item.handle = rec_desc(item.record)[29:0];
          current = item;
          build_expected(item);
          req_valid <= 1'b1;
          req_ctx   <= item.handle[7:0];
          req_gen   <= item.handle[9:8];
          req_tail  <= item.handle[17:10];
          req_len   <= item.handle[29:18];
          state = 1;
          read_busy = 1;
        end
      end

      // the last beat waits while a hold is set
      dma_holding = hold_kind == 2 && read_busy && expected.size() == 1 && rd_valid === 1'b1;
      if (hold_kind == 2 && read_busy && expected.size() == 1) begin
        rd_ready <= hold_due();
        if (hold_due()) hold_kind = 0;
      end else begin
        rd_ready <= dma_percent >= 100 || int'(next_random() % 100) < dma_percent;
      end
    end
  end

endmodule
