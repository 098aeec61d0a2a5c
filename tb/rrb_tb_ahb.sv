module rrb_tb_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import rrb_tb_pkg::*;

  // a settings transfer that started this many hclk edges ago is taken as
  // finished when an access is not tagged with its wait-state class
  localparam int SETTINGS_WINDOW = 40;

  ahb_item_t   address_item;
  bit          address_on = 0;
  bit          address_in_error = 0;
  ahb_item_t   data_item;
  bit          data_on = 0;
  bit          data_core_down = 0;
  bit          armed = 0;
  bit          inserted = 0;
  bit          core_down = 0;
  longint      edge_count = 0;
  longint      next_at = 0;
  longint      sample_at = 0;
  longint      core_end = -100;
  longint      core_fall = -100;
  int          core_fall_late = 0;
  realtime     last_edge_time = -1.0;
  int          data_held = 0;
  longint      settings_at [$];
  int unsigned random_state = 32'h6A09_E667;

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'hC2B2_AE35);
  end

  function automatic int draw_gap();
    if (int'(next_random() % 100) < gap_zero_percent || gap_max == 0) return 0;
    return 1 + int'(next_random() % 32'(gap_max));
  endfunction

  function automatic bit core_side(logic [11:0] addr);
    return addr[11:10] == 2'b01 || (addr[11:2] >= 10'h004 && addr[11:2] <= 10'h00C);
  endfunction

  function automatic bit settings_register(logic [11:0] addr);
    return addr[11:2] <= 10'h002;
  endfunction

  function automatic string describe(ahb_item_t item);
    string text;
    text = "";
    if (item.other) text = "second subordinate: ";
    if (item.write) text = {text, "write"};
    else text = {text, "read"};
    return $sformatf("%s 0x%03h", text, item.addr);
  endfunction

  function automatic void drive(ahb_item_t item);
    hsel   <= !item.other;
    haddr  <= item.addr;
    htrans <= 2'b10;
    hwrite <= item.write;
    hsize  <= 3'(item.size);
    hburst <= 3'd0;
    hprot  <= 4'b0011;
    if (item.other) other_waits.push_back(item.waits);
  endfunction

  function automatic void drive_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
  endfunction

  function automatic ahb_item_t inserted_item();
    ahb_item_t item;
    item.write = next_random() % 2 == 0;
    item.addr = 12'(next_random()) & 12'hFFC;
    item.data = next_random();
    item.mask = '1;
    item.flags = 0;
    item.size = 2;
    item.at_edge = 0;
    item.other = 1;
    item.gap = -1;
    item.waits = -1;
    item.wait_class = WAIT_AUTO;
    item.counted = 0;
    item.error_seen = 0;
    return item;
  endfunction

  bit period_failed = 0;

  function automatic void check_waits();
    int    waits;
    int    kind;
    int    wait_class;
    int    ahead;
    int    period;
    int    row;
    int    least;
    int    most;
    bit    after;
    string what;
    string handshake;
    waits = int'(edge_count - sample_at) - 1;
    what = describe(data_item);
    if (!core_side(data_item.addr)) begin
      if (waits != 0) fail($sformatf("%s: %0d wait states, want 0", what, waits));
      return;
    end
    kind = data_item.addr[10] ? 1 : 0;
    ahead = 0;
    foreach (settings_at[index]) begin
      if (sample_at - settings_at[index] < SETTINGS_WINDOW) ahead++;
    end
    if (ahead > 2) ahead = 2;
    after = sample_at - core_end < 2;
    wait_class = data_item.wait_class;
    waits_note(kind, wait_class, waits);

    period = period_index();
    if (period < 0) begin
      if (!period_failed) begin
        fail($sformatf("%s: the interface gives no wait states at clk %.3f ns", what, clk_period_ns));
      end
      period_failed = 1;
      return;
    end

    // an untagged access is held to the slowest class that it can be in
    case (wait_class)
      WAIT_IDLE: row = 0;
      WAIT_AFTER: row = 1;
      WAIT_SETTINGS: row = 2;
      WAIT_TWO: row = 3;
      default: row = (ahead == 0) ? (after ? 1 : 0) : ahead + 1;
    endcase
    least = (wait_class == WAIT_AUTO) ? WAITS_LEAST[period][kind][0] : WAITS_LEAST[period][kind][row];
    most = WAITS_MOST[period][kind][row];
    if (waits < least || waits > most) begin
      handshake = "handshake idle";
      if (after) handshake = "right after a core-side access";
      fail($sformatf("%s: %0d wait states, want %0d to %0d at clk %.3f ns (class %0d, %0d settings transfers ahead, %s)",
                     what, waits, least, most, clk_period_ns, wait_class, ahead, handshake));
    end
  endfunction

  // A transfer sampled at edge 1 or 2 after hrst_n rises is held to edge 3
  // and then performed as one sampled there, where the release has started
  // a settings transfer at the same edge.
  function automatic void check_held(bit error);
    int    waits;
    int    least;
    int    most;
    int    period;
    string what;
    waits = int'(edge_count - sample_at) - 1;
    what = describe(data_item);
    held_count++;
    least = 3 - data_held;
    most = least;
    if (core_side(data_item.addr) && error) begin
      least = 4 - data_held;
      most = least;
    end else if (core_side(data_item.addr)) begin
      period = period_index();
      if (period < 0) return;
      least = 2 - data_held + WAITS_LEAST[period][data_item.addr[10]][2];
      most = 2 - data_held + WAITS_MOST[period][data_item.addr[10]][2];
    end
    if (waits < least || waits > most) begin
      fail($sformatf("%s held from edge %0d after the fabric reset: %0d wait states, want %0d to %0d",
                     what, data_held, waits, least, most));
    end
  endfunction

  // An access that finds the core down ends with ERROR at once. One in
  // progress when the core reset comes ends with ERROR two hclk edges after
  // the first edge that sees rst_n low.
  function automatic void check_error();
    int    waits;
    int    want;
    string what;
    waits = int'(edge_count - sample_at) - 1;
    what = describe(data_item);
    if (core_fall >= sample_at - 1) begin
      want = int'(core_fall - sample_at) + 3;
      error_count[1]++;
    end else begin
      want = 1;
      error_count[0]++;
    end
    // rst_n pulled low at an hclk edge can be taken by the block at that
    // edge and by the manager at the next, or the other way round
    if (waits != want && !(want > 1 && waits == want + core_fall_late)) begin
      if (want == 1) begin
        fail($sformatf("%s: ERROR after %0d wait states, want 1 with the core down at the address phase",
                       what, waits));
      end else begin
        fail($sformatf("%s: ERROR after %0d wait states, want %0d with rst_n seen low %0d edges after the address phase",
                       what, waits, want, core_fall - sample_at));
      end
    end
  endfunction

  function automatic void finish_transfer();
    string what;
    bit    error;
    error = (hresp === 1'b1);
    what = describe(data_item);
    if (error && !data_item.error_seen) fail($sformatf("%s: ERROR response of one cycle", what));
    if (data_item.other) begin
      if (hresp !== 1'b0) begin
        fail($sformatf("%s: response %b", what, hresp));
      end else if (!data_item.write && hrdata !== other_data(data_item.addr)) begin
        fail($sformatf("%s: got %08h, want %08h", what, hrdata, other_data(data_item.addr)));
      end
      if (data_item.counted) ahb_done++;
      return;
    end
    ahb_last_error = error;
    ahb_last_data = hrdata;
    if ((data_item.flags & AHB_EXPECT_ERROR) != 0) begin
      if (!error) fail($sformatf("%s: OKAY where ERROR is due", what));
    end else if (error) begin
      if ((data_item.flags & AHB_ALLOW_ERROR) == 0) fail($sformatf("%s: ERROR response", what));
    end else if (hresp !== 1'b0) begin
      fail($sformatf("%s: response is unknown", what));
    end else if (!data_item.write && (data_item.flags & AHB_NO_CHECK) == 0) begin
      if ((hrdata & data_item.mask) !== (data_item.data & data_item.mask)) begin
        fail($sformatf("%s: got %08h, want %08h (mask %08h)", what, hrdata, data_item.data,
                       data_item.mask));
      end
    end

    // an OKAY access that met a core reset is not timed
    if (data_held != 0) begin
      check_held(error);
    end else if (error && core_side(data_item.addr)) begin
      check_error();
    end else if (!error && hresp === 1'b0 && !data_core_down && sample_at > 0) begin
      check_waits();
    end
    if (!error && data_item.write && settings_register(data_item.addr)) begin
      settings_at.push_back(edge_count);
    end
    if (core_side(data_item.addr)) core_end = edge_count;
    ahb_done++;
  endfunction

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      fabric_edges = 0;
      if (address_on && address_item.counted) ahb_done++;
      if (data_on && data_item.counted) ahb_done++;
      address_on = 0;
      data_on = 0;
      inserted = 0;
      other_waits.delete();
      // an access timed for the first edge after the release is driven in reset
      if (ahb_queue.size() != 0 && ahb_queue[0].at_edge == 1) begin
        drive(ahb_queue[0]);
        armed = 1;
      end else begin
        hsel   <= 1'b0;
        haddr  <= '0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
        hsize  <= 3'd2;
        hburst <= 3'd0;
        hprot  <= 4'b0011;
        hwdata <= '0;
        armed = 0;
      end
    end else begin
      edge_count++;
      if (fabric_edges < 1000000) fabric_edges++;

      // the end of either reset starts a settings transfer
      if (fabric_edges == 2) settings_at.push_back(edge_count);
      if (rst_n !== 1'b1) begin
        if (!core_down) begin
          core_fall = edge_count;
          core_fall_late = (core_fall_time == last_edge_time) ? -1 : (core_fall_time == $realtime) ? 1 : 0;
        end
        core_down = 1;
        data_core_down = 1;
      end else if (core_down) begin
        core_down = 0;
        settings_at.push_back(edge_count);
      end
      while (settings_at.size() != 0 && edge_count - settings_at[0] > SETTINGS_WINDOW) begin
        void'(settings_at.pop_front());
      end

      if (armed) begin
        address_item = ahb_queue.pop_front();
        address_on = 1;
        address_in_error = 0;
        armed = 0;
      end

      // data phase
      if (data_on) begin
        if (hready === 1'b1) begin
          finish_transfer();
          data_on = 0;
        end else if (hresp === 1'b1 && !data_item.error_seen) begin
          // first cycle of an ERROR response: the manager may cancel the
          // transfer that it presents
          data_item.error_seen = 1;
          if (address_on && (address_item.flags & AHB_CANCEL) != 0) begin
            drive_idle();
            address_on = 0;
            if (address_item.counted) ahb_done++;
            next_at = edge_count + 1;
          end else if (address_on) begin
            address_in_error = 1;
          end
        end
      end

      // address phase
      if (address_on && hready === 1'b1) begin
        if ((address_item.flags & AHB_CANCEL) != 0) begin
          fail($sformatf("%s: sampled where the manager cancels it after an ERROR",
                         describe(address_item)));
        end
        if ((address_item.flags & AHB_OVER_ERROR) != 0 && !address_in_error) begin
          fail($sformatf("%s: not presented in the first cycle of an ERROR response",
                         describe(address_item)));
        end
        data_item = address_item;
        data_item.error_seen = 0;
        data_on = 1;
        data_core_down = (rst_n !== 1'b1);
        data_held = (!data_item.other && fabric_edges <= 2) ? fabric_edges : 0;
        sample_at = edge_count;
        hwdata <= data_item.write ? data_item.data : next_random();
        address_on = 0;
        next_at = edge_count;
        if (ahb_queue.size() != 0) begin
          next_at += (ahb_queue[0].gap >= 0) ? ahb_queue[0].gap : draw_gap();
        end
      end

      // next address phase
      if (!address_on && ahb_queue.size() != 0) begin
        ahb_item_t next;
        bit        go;
        next = ahb_queue[0];
        if (next.at_edge != 0) begin
          // a timed access has its address phase sampled at its edge after the release
          go = fabric_edges >= next.at_edge - 1;
        end else if ((next.flags & AHB_AFTER_ERROR) != 0) begin
          go = !data_on || data_item.error_seen;
          if (!data_on) fail($sformatf("%s: no ERROR response to follow", describe(next)));
        end else begin
          go = edge_count >= next_at;
        end
        if (go) begin
          if (other_percent != 0 && next.gap < 0 && next.at_edge == 0
              && (next.flags & AHB_AFTER_ERROR) == 0 && !inserted
              && int'(next_random() % 100) < other_percent) begin
            address_item = inserted_item();
            inserted = 1;
          end else begin
            address_item = ahb_queue.pop_front();
            inserted = 0;
            if (next.at_edge != 0 && fabric_edges != next.at_edge - 1) begin
              fail($sformatf("access to 0x%03h missed edge %0d after the fabric reset", next.addr,
                             next.at_edge));
            end
          end
          drive(address_item);
          address_on = 1;
          address_in_error = 0;
        end
      end
      if (!address_on) drive_idle();
      last_edge_time = $realtime;
    end
  end

endmodule
