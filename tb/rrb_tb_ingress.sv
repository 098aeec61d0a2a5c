module rrb_tb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  output logic         meta_valid,
  input  logic         meta_ready,
  output logic [127:0] meta_data,
  output logic         pay_valid,
  input  logic         pay_ready,
  output logic [255:0] pay_data,
  output logic         pay_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import rrb_tb_pkg::*;

  localparam int MEASURE_META = 2;
  localparam int MEASURE_PAY  = 4;

  longint last_accept = -1000;
  int     race_active = 0;
  int     race_seen   = 0;
  int     race_window = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'h9E3779B1);
  end

  // payload beats of an accepted packet
  function automatic void queue_beats(meta_item_t item);
    int pay_len;
    int beats;
    beat_item_t beat;
    pay_len = int'(item.word[67:60]) + 1;
    beats = (pay_len + 31) / 32;
    for (int number = 0; number < beats; number++) begin
      beat.send = int'(item.word[96:81]);
      beat.beat = number;
      beat.bytes = (number == beats - 1) ? pay_len - 32 * number : 32;
      case (item.last_mode)
        1:       beat.last = 1'b0;
        2:       beat.last = (number == item.last_beat);
        default: beat.last = (number == beats - 1);
      endcase
      beat.eligible = cycle + item.skew;
      beat.flags = item.flags;
      beat.window = item.window;
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void accept(meta_item_t item);
    int send;
    send = int'(item.word[96:81]);
    meta_accepted++;
    meta_accepted_at[item.order] = cycle;
    send_cycle[send] = cycle;
    last_accept = cycle;
    if ((item.flags & MEASURE_META) != 0) begin
      if (meta_words[item.window] == 0) meta_window_first[item.window] = cycle;
      meta_window_last[item.window] = cycle;
      meta_words[item.window]++;
    end
    queue_beats(item);

    // reclaim race bookkeeping
    if (item.race != 0 && item.trigger) begin
      race_active = item.race;
      race_seen = 0;
      race_window = race_size[item.race];
      if (race_window == 0) begin
        resolve_race(race_active, 0);
        race_active = 0;
      end
    end else if (item.race != 0 && item.race == race_active) begin
      race_seen++;
      if (race_seen == race_window) begin
        resolve_race(race_active, race_seen);
        race_active = 0;
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid  <= 1'b0;
      meta_data   <= '0;
      pay_valid   <= 1'b0;
      pay_data    <= '0;
      pay_last    <= 1'b0;
      race_active = 0;
    end else begin
      // a low ready after the trigger marks the reclaim slot
      if (race_active != 0 && meta_ready !== 1'b1) begin
        resolve_race(race_active, race_seen);
        race_active = 0;
      end

      // metadata
      if (meta_valid && meta_ready === 1'b1) begin
        accept(meta_queue.pop_front());
        meta_valid <= 1'b0;
      end
      if (!(meta_valid && meta_ready !== 1'b1)) begin
        if (meta_queue.size() != 0 && cycle >= last_accept + meta_queue[0].gap) begin
          meta_valid <= 1'b1;
          meta_data  <= meta_queue[0].word;
        end else begin
          meta_valid <= 1'b0;
        end
      end

      // payload
      if (pay_valid && pay_ready === 1'b1) begin
        beat_item_t done;
        done = beat_queue.pop_front();
        if ((done.flags & MEASURE_PAY) != 0) begin
          if (pay_bits[done.window] == 0) pay_window_first[done.window] = cycle;
          pay_window_last[done.window] = cycle;
          pay_bits[done.window] += 8 * done.bytes;
        end
        pay_valid <= 1'b0;
      end
      if (!(pay_valid && pay_ready !== 1'b1)) begin
        if (beat_queue.size() != 0 && cycle >= beat_queue[0].eligible
            && (pay_percent >= 100 || int'(next_random() % 100) < pay_percent)) begin
          pay_valid <= 1'b1;
          pay_data  <= payload_beat(beat_queue[0].send, beat_queue[0].beat);
          pay_last  <= beat_queue[0].last;
        end else begin
          pay_valid <= 1'b0;
        end
      end
    end
  end

endmodule
