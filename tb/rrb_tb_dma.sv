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
  input  logic         rd_error,
  input  logic         ingress_beat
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

  // beats of every request taken, in response order, and the requests
  expected_beat_t expected [$];
  read_item_t     issued [$];
  read_item_t     offering;
  bit             requesting = 0;
  int             offering_beats = 0;
  longint         request_taken_at = -1;
  int             beat_number = 0;
  bit             want_last = 1'b1;
  int unsigned    random_state = 32'h8765_4321;
  bit             offered = 0;
  logic [276:0]   offered_beat;

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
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
    read_item_t current;
    logic [255:0] mask;
    logic [255:0] data;
    current = issued[0];
    want_last = 1'b1;
    if (expected.size() == 0) begin
      fail($sformatf("%s: beat after the last one", describe(current)));
      return;
    end
    want = expected.pop_front();
    want_last = want.last;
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

  // end of the oldest response: beats it still owed are dropped
  function automatic void end_response();
    read_item_t done;
    int missing;
    done = issued.pop_front();
    missing = 0;
    while (!want_last && expected.size() != 0) begin
      want_last = expected.pop_front().last;
      missing++;
    end
    if (missing != 0) begin
      fail($sformatf("%s: last beat with %0d beats missing", describe(done), missing));
    end
    if (!done.raw) read_done[done.record] = 1'b1;
    beat_number = 0;
  endfunction

  // readout rate of the messages measured at ingress
  function automatic void measure_beat();
    int window;
    if (issued[0].raw) return;
    window = send_window[rec_last_send(issued[0].record)];
    if (window == 0) return;
    if (read_bits[window] == 0) read_window_first[window] = cycle;
    read_window_last[window] = cycle;
    read_bits[window] += 8 * longint'(rd_bytes);
    read_beats[window]++;
    if (ingress_beat) read_overlap[window]++;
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
      requesting = 0;
      request_taken_at = -1;
      beat_number = 0;
      read_busy = 0;
      hold_kind = 0;
      dma_holding = 0;
      expected.delete();
      issued.delete();
    end else begin
      // a beat that was offered and not taken stays as it was
      if (offered && {rd_valid, rd_data, rd_last, rd_offset, rd_bytes, rd_error} !== offered_beat) begin
        fail("readout beat changed or withdrawn before it was taken");
      end
      offered = (rd_valid === 1'b1 && !rd_ready);
      offered_beat = {rd_valid, rd_data, rd_last, rd_offset, rd_bytes, rd_error};

      // response beats, in request order
      if (rd_valid === 1'b1 && rd_ready) begin
        if (issued.size() == 0) begin
          fail("readout beat with no request outstanding");
        end else begin
          check_beat();
          measure_beat();
          if (rd_last === 1'b1) end_response();
        end
      end else if (started && rd_valid !== 1'b0 && rd_valid !== 1'b1) begin
        fail("dma_rd_valid is unknown");
      end else if (rd_valid === 1'b1 && issued.size() != 0 && !issued[0].raw
                   && send_window[rec_last_send(issued[0].record)] != 0) begin
        read_stalls[send_window[rec_last_send(issued[0].record)]]++;
      end

      // request handshake
      if (requesting && req_ready === 1'b1) begin
        // a request placed after the one before it
        if (offering.distance != 0) begin
          note($sformatf("%s taken %0d cycles after the request before it, %0d beats of earlier responses to come",
                         describe(offering), cycle - request_taken_at, expected.size() - offering_beats));
          if (cycle - request_taken_at != longint'(offering.distance)) begin
            fail($sformatf("%s taken %0d cycles after the request before it, want %0d",
                           describe(offering), cycle - request_taken_at, offering.distance));
          end
        end
        req_valid <= 1'b0;
        requesting = 0;
        request_taken_at = cycle;
        issued.push_back(offering);
      end

      // next request, up to dma_depth outstanding
      if (!requesting && issued.size() < dma_depth && read_queue.size() != 0) begin
        read_item_t item;
        item = read_queue[0];
        if (!item.raw && rec_dead(item.record)) begin
          void'(read_queue.pop_front());
        end else if (barrier_passed(item.barrier) && (item.raw || received[item.record])
                     && (hold_kind != 1 || hold_due())
                     && (item.distance == 0 || cycle >= request_taken_at + item.distance - 1)) begin
          void'(read_queue.pop_front());
          if (hold_kind == 1) hold_kind = 0;
          if (!item.raw) item.handle = rec_desc(item.record)[29:0];
          offering = item;
          offering_beats = expected.size();
          build_expected(item);
          offering_beats = expected.size() - offering_beats;
          req_valid <= 1'b1;
          req_ctx   <= item.handle[7:0];
          req_gen   <= item.handle[9:8];
          req_tail  <= item.handle[17:10];
          req_len   <= item.handle[29:18];
          requesting = 1;
        end
      end
      read_busy = requesting || issued.size() != 0;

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
