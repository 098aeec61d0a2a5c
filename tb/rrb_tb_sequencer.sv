module rrb_tb_sequencer (
  input  logic clk,
  input  logic hclk,
  output logic rst_n,
  output logic hrst_n,
  input  logic meta_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import rrb_tb_pkg::*;

  localparam int WAIT_LIMIT = 200000;

  op_t   ops [OPS_MAX];
  string test;
  int    op_count;
  int    pending_race = 0;
  int    pending_race_left = 0;
  string mark_text = "";

  // waits

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit drained(int records_before, bit reading);
    if (meta_queue.size() != 0 || beat_queue.size() != 0) return 0;
    if (!reading && (read_queue.size() != 0 || read_busy)) return 0;
    for (int number = 0; number < records_before; number++) begin
      if (!received[number] && !rec_dead(number) && !rec_lossy(number)) return 0;
    end
    return 1;
  endfunction

  function automatic string outstanding(int records_before);
    string text;
    int missing;
    missing = 0;
    for (int number = 0; number < records_before; number++) begin
      if (!received[number] && !rec_dead(number) && !rec_lossy(number)) begin
        if (missing < 4) text = {text, $sformatf(" %0d", number)};
        missing++;
      end
    end
    return $sformatf("%0d metadata words, %0d beats, %0d readouts%s, %0d descriptors missing%s",
                     meta_queue.size(), beat_queue.size(), read_queue.size(),
                     read_busy ? " and requests outstanding" : "", missing, text);
  endfunction

  // with reading set, readouts may still run
  task automatic quiet(int extra, int records_before, bit reading, int pc);
    int waited;
    waited = 0;
    while (!drained(records_before, reading)) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("op %0d: no quiet after %0d cycles: %s", pc, WAIT_LIMIT,
                       outstanding(records_before)));
        finish_run();
      end
    end
    wait_clk(extra);
  endtask

  task automatic wait_flag(string what, int number, bit want_read, int pc);
    int waited;
    waited = 0;
    while (!rec_dead(number) && !(want_read ? read_done[number] : received[number])) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("op %0d: %s of record %0d never came", pc, what, number));
        finish_run();
      end
    end
  endtask

  // bus

  task automatic ahb(bit write, logic [11:0] addr, logic [31:0] data, logic [31:0] mask,
                     int flags, bit block, int size = 2, int at_edge = 0, int gap = -1,
                     int wait_class = WAIT_AUTO, bit other = 0, int waits = -1);
    ahb_item_t item;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.mask = mask;
    item.flags = flags;
    item.size = size;
    item.at_edge = at_edge;
    item.other = other;
    item.gap = gap;
    item.waits = waits;
    item.wait_class = wait_class;
    item.counted = 1;
    item.error_seen = 0;
    ahb_queue.push_back(item);
    ahb_pushed++;
    if (block) ahb_sync();
  endtask

  task automatic ahb_sync();
    int waited;
    waited = 0;
    while (ahb_done != ahb_pushed) begin
      @(posedge hclk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("bus transfer never ends");
        finish_run();
      end
    end
  endtask

  task automatic poll(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, int tries, int pc);
    for (int attempt = 0; attempt < tries; attempt++) begin
      ahb(1'b0, addr, want, mask, 1 | 8, 1'b1);
      if (!ahb_last_error && (ahb_last_data & mask) == (want & mask)) return;
      repeat (8) @(posedge hclk);
    end
    fail($sformatf("op %0d: 0x%03h never read %08h (last %08h)", pc, addr, want, ahb_last_data));
  endtask

  // resets

  task automatic core_reset_assert(int records_before);
    core_fall_time = $realtime;
    rst_n = 1'b0;
    for (int number = 0; number < records_before; number++) begin
      if (!received[number] && !rec_dead(number)) begin
        if (!rec_lossy(number) && !rec_open(number)) begin
          fail($sformatf("record %0d not received before a core reset", number));
        end
        skipped[number] = 1'b1;
      end
    end
    meta_queue.delete();
    beat_queue.delete();
    read_queue.delete();
    meta_accepted = meta_pushed;
    credit_loaded = 0;
    for (int core = 0; core < 16; core++) begin
      credit_count[core] = 0;
      credit_limit[core] = 0;
      while (core_queue[core].size() != 0 && rec_dead(core_queue[core][0])) begin
        void'(core_queue[core].pop_front());
      end
    end
  endtask

  // figures

  task automatic figures(bit as_notes);
    real    bits;
    real    words;
    real    pay_ns;
    real    meta_ns;
    real    read_bits_all;
    real    read_ns;
    int     beats;
    int     overlap;
    int     stalls;
    bits = 0.0;
    words = 0.0;
    pay_ns = 0.0;
    meta_ns = 0.0;
    read_bits_all = 0.0;
    read_ns = 0.0;
    beats = 0;
    overlap = 0;
    stalls = 0;
    for (int window = 1; window < 256; window++) begin
      if (read_bits[window] != 0) begin
        read_bits_all += real'(read_bits[window]);
        read_ns += real'(read_window_last[window] - read_window_first[window] + 1) * clk_period_ns;
        beats += read_beats[window];
        overlap += read_overlap[window];
        stalls += read_stalls[window];
      end
      if (pay_bits[window] != 0) begin
        bits += real'(pay_bits[window]);
        pay_ns += real'(pay_window_last[window] - pay_window_first[window] + 1) * clk_period_ns;
      end
      if (meta_words[window] != 0) begin
        words += real'(meta_words[window]);
        meta_ns += real'(meta_window_last[window] - meta_window_first[window] + 1) * clk_period_ns;
      end
    end
    if (as_notes) begin
      note($sformatf("largest latency %0d cycles over %0d descriptors", latency_max, latency_count));
    end else begin
      if (pay_ns > 0.0) $display("FIGURE ingress_gbps %.1f", bits / pay_ns);
      if (meta_ns > 0.0) $display("FIGURE meta_mpps %.1f", 1000.0 * words / meta_ns);
      if (latency_count > 0) $display("FIGURE desc_latency_cycles %0d", latency_max);
      if (read_ns > 0.0) $display("FIGURE readout_gbps %.1f", read_bits_all / read_ns);
    end
    note($sformatf("measured %0.0f payload bits in %.1f ns, %0.0f metadata words in %.1f ns, %0d latencies",
                   bits, pay_ns, words, meta_ns, latency_count));
    note($sformatf("measured %0.0f readout bits in %.1f ns, %0d beats, %0d of them with an ingress beat in the same cycle, %0d cycles with a beat offered and not taken",
                   read_bits_all, read_ns, beats, overlap, stalls));
  endtask

  // operations

  task automatic execute(op_t word, inout int pc);
    logic [7:0]  code;
    logic [7:0]  flags;
    int          a1;
    int          a2;
    int          a3;
    logic [31:0] a4;
    logic [31:0] a5;
    logic [127:0] data;
    code  = word[255:248];
    flags = word[247:240];
    a1    = int'(word[239:224]);
    a2    = int'(word[223:208]);
    a3    = int'(word[207:192]);
    a4    = word[191:160];
    a5    = word[159:128];
    data  = word[127:0];

    case (code)
      OP_META: begin
        meta_item_t item;
        item.word = data;
        item.skew = a1;
        item.gap = a2;
        item.last_mode = a3;
        item.last_beat = int'(a4[15:0]);
        item.window = int'(a4[23:16]);
        item.flags = int'(flags);
        item.race = 0;
        item.trigger = 1'b0;
        if (pending_race_left != 0) begin
          item.race = pending_race;
          item.trigger = (pending_race_left == race_size[pending_race] + 1);
          pending_race_left--;
        end
        item.order = meta_pushed;
        if ((item.flags & MEASURED_PAYLOAD) != 0) send_window[int'(data[96:81])] = item.window;
        meta_pushed++;
        meta_queue.push_back(item);
      end

      OP_QUIET: quiet(a1, int'(a4), flags[0], pc);

      OP_WAIT: wait_clk(a1);

      OP_WAIT_NS: #(real'(a4) / 1000.0);

      OP_READ, OP_READ_RAW: begin
        read_item_t item;
        item.raw = (code == OP_READ_RAW);
        item.record = a1;
        item.handle = data[29:0];
        item.barrier = meta_pushed;
        item.distance = a2;
        read_queue.push_back(item);
      end

      OP_WAIT_READ: begin
        wait_flag("readout", a1, 1'b1, pc);
        wait_clk(4);
      end

      OP_WAIT_DESC: wait_flag("descriptor", a1, 1'b0, pc);

      OP_NOT_RECEIVED: begin
        wait_clk(a2);
        if (received[a1]) fail($sformatf("op %0d: record %0d came while it must wait", pc, a1));
      end

      OP_AHB_WRITE: ahb(1'b1, a4[11:0], data[31:0], '1, int'(flags), (flags & 4) == 0, int'(a5[2:0]), 0,
                        a1 - 1, a2);

      OP_AHB_READ: ahb(1'b0, a4[11:0], data[31:0], a5, int'(flags), (flags & 4) == 0, 2, 0, a1 - 1, a2);

      OP_AHB_OTHER: ahb(flags[0], a4[11:0], data[31:0], '1, 0, (flags & 4) == 0, 2, 0, a1 - 1,
                        WAIT_AUTO, 1'b1, a2 - 1);

      OP_AHB_MODE: begin
        gap_zero_percent = a1;
        gap_max = a2;
        other_percent = a3;
        other_waits_max = int'(a4);
      end

      OP_AHB_SYNC: ahb_sync();

      OP_POLL: poll(a4[11:0], data[31:0], a5, a1, pc);

      OP_RESET: begin
        if (a1 == 0) begin
          if ((flags & 1) != 0) core_reset_assert(int'(a4));
          if ((flags & 2) != 0) hrst_n = 1'b0;
        end else begin
          if ((flags & 1) != 0) rst_n = 1'b1;
          if ((flags & 2) != 0) hrst_n = 1'b1;
        end
      end

      OP_RACE: begin
        pending_race = a1;
        race_size[a1] = a2;
        pending_race_left = a2 + 1;
      end

      OP_ALT: begin
        int waited;
        waited = 0;
        while (race_alt[a1] < 0) begin
          @(posedge clk);
          waited++;
          if (waited > WAIT_LIMIT) begin
            fail($sformatf("race %0d never decided", a1));
            finish_run();
          end
        end
        if (race_alt[a1] != a2) pc += a3;
      end

      OP_CREDIT_MODE: begin
        for (int core = 0; core < 16; core++) begin
          if (((withhold_mask >> core) & 1) != 0 && ((a1 >> core) & 1) == 0) begin
            for (int owed = credit_count[core] + credit_due[core].size(); owed < credit_limit[core];
                 owed++) begin
              credit_due[core].push_back(cycle + 1);
            end
          end
        end
        withhold_mask = a1;
        credit_delay = a2;
      end

      OP_CREDIT_PULSE: begin
        @(posedge clk);
        credit_pulse_request = a1;
        @(posedge clk);
      end

      OP_CREDIT_LOAD: begin
        for (int core = 0; core < 16; core++) begin
          credit_count[core] = a1;
          credit_limit[core] = a1;
          credit_due[core].delete();
        end
        credit_loaded = 1;
      end

      OP_DMA_MODE: begin
        dma_percent = a1;
        dma_depth = (a2 == 0) ? 1 : a2;
      end

      OP_PAY_MODE: pay_percent = a1;

      OP_FIGURES: figures(a1 != 0);

      OP_LOSSY: ;

      OP_EXPECT_READY: begin
        for (int count = 0; count < a2; count++) begin
          @(posedge clk);
          if (meta_ready !== a1[0]) begin
            fail($sformatf("op %0d: ing_meta_ready is %b, want %0d", pc, meta_ready, a1));
            break;
          end
        end
      end

      OP_COUNT_ACCEPTED: begin
        if ((a3 & 1) != 0) begin
          accepted_mark = meta_accepted;
        end else if (meta_accepted - accepted_mark < a1 || meta_accepted - accepted_mark > a2) begin
          fail($sformatf("op %0d: %0d metadata words accepted, want %0d to %0d", pc,
                         meta_accepted - accepted_mark, a1, a2));
        end
      end

      OP_REPORT: begin
        real rate;
        real formula;
        rate = real'(a5) / real'(a4);
        formula = real'(data[31:0]) / 1.0e6;
        note($sformatf("random keys: L = %.2f, %0d of %0d first packets refused (%.1f %%), formula 1 - exp(-L)(1 + L) gives %.1f %%",
                       real'(a1) / 100.0, a5, a4, 100.0 * rate, 100.0 * formula));
      end

      OP_DMA_SYNC: begin
        int waited;
        waited = 0;
        while (read_queue.size() != 0 || read_busy) begin
          @(posedge clk);
          waited++;
          if (waited > WAIT_LIMIT) begin
            fail($sformatf("op %0d: readouts never end", pc));
            finish_run();
          end
        end
      end

      OP_META_SYNC: begin
        int waited;
        waited = 0;
        while (meta_queue.size() != 0) begin
          @(posedge clk);
          waited++;
          if (waited > WAIT_LIMIT) begin
            fail($sformatf("op %0d: metadata never taken", pc));
            finish_run();
          end
        end
        wait_clk(a1);
      end

      OP_MARK: begin
        mark_text = {mark_text, string'(data)};
        if ((flags & 1) == 0) begin
          note($sformatf("op %0d: %s", pc, mark_text));
          mark_text = "";
        end
      end

      OP_DMA_HOLD: begin
        int waited;
        hold_kind = a1;
        hold_delay = a2;
        hold_anchor = meta_pushed + a3;
        waited = 0;
        while (a1 == 2 && !dma_holding) begin
          @(posedge clk);
          waited++;
          if (waited > WAIT_LIMIT) begin
            fail($sformatf("op %0d: the last readout beat is never offered", pc));
            finish_run();
          end
        end
      end

      OP_BUBBLES: begin
        if (a1 == 0) begin
          bubble_count = 0;
          bubble_on = 1;
        end else begin
          bubble_on = 0;
          if (bubble_count != a2) begin
            fail($sformatf("op %0d: ing_meta_ready low in %0d cycles, want %0d (one per slot)", pc,
                           bubble_count, a2));
          end
        end
      end

      OP_EXPECT_RISE: begin
        int waited;
        waited = 0;
        while ((meta_ready_edge == 0 && a1 != 0) || (req_ready_edge == 0 && a2 != 0)) begin
          @(posedge clk);
          waited++;
          if (waited > 1000) break;
        end
        if (a1 != 0 && meta_ready_edge != a1) begin
          fail($sformatf("op %0d: ing_meta_ready first high at clk edge %0d after rst_n rose, want %0d",
                         pc, meta_ready_edge, a1));
        end
        if (a2 != 0 && req_ready_edge != a2) begin
          fail($sformatf("op %0d: dma_req_ready first high at clk edge %0d after rst_n rose, want %0d",
                         pc, req_ready_edge, a2));
        end
      end

      OP_AHB_AT: ahb((flags & 16) != 0, a4[11:0], data[31:0], a5, int'(flags) & 15, 1'b0, 2, a3);

      OP_END: ;

      default: fail($sformatf("op %0d: unknown operation %02h", pc, code));
    endcase
  endtask

  initial begin
    string ops_file;
    string records_file;
    op_t   header;
    real   reset_ns;
    int    pc;

    rst_n = 1'b0;
    hrst_n = 1'b0;
    for (int race = 0; race < 256; race++) race_alt[race] = -1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.25;
    ops_file = {"tests/cases/", test, ".ops.hex"};
    records_file = {"tests/cases/", test, ".rec.hex"};
    ops[0] = '0;
    $readmemh(ops_file, ops);
    header = ops[0];
    if (header[255:248] !== OP_HEADER) begin
      fail($sformatf("cannot read %s", ops_file));
      finish_run();
    end
    $readmemh(records_file, records);
    op_count = int'(header[191:160]);
    record_count = int'(header[159:128]);
    reset_ns = real'(header[239:224]) / 10.0;
    watchdog_cycles = longint'(header[31:0]);
    for (int number = 0; number < record_count; number++) begin
      if ($isunknown(records[number])) begin
        fail($sformatf("cannot read record %0d of %s", number, records_file));
        finish_run();
      end
      core_queue[rec_core(number)].push_back(number);
    end
    note($sformatf("test %s: %0d operations, %0d descriptors, clk %.3f ns", test, op_count,
                   record_count, clk_period_ns));

    // both resets at their minimum length from power-up
    #(reset_ns);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    wait_clk(4);
    started = 1;

    pc = 1;
    while (pc <= op_count) begin
      if ($isunknown(ops[pc])) begin
        fail($sformatf("operation %0d of %s is unreadable", pc, ops_file));
        break;
      end
      execute(ops[pc], pc);
      pc++;
    end

    // end of the case
    ahb_sync();
    waits_report();
    for (int number = 0; number < record_count; number++) begin
      if (!received[number] && !rec_dead(number) && !rec_lossy(number)) begin
        fail($sformatf("record %0d was never received", number));
      end
    end
    note($sformatf("cycles %0d", cycle));
    finish_run();
  end

endmodule
