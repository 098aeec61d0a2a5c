module rrb_tb_qm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic [3:0]  desc_core,
  input  logic [63:0] desc_data,
  output logic [15:0] credit
);

  timeunit 1ns;
  timeprecision 1ps;

  import rrb_tb_pkg::*;

  localparam int LATENCY_LIMIT = 7;

  typedef struct {
    int          core;
    logic [63:0] data;
    longint      at;
  } arrival_t;

  // a descriptor whose expectation hangs on an undecided race waits here
  arrival_t waiting [$];

  function automatic bit head_open(int core);
    while (core_queue[core].size() != 0 && rec_dead(core_queue[core][0])) begin
      void'(core_queue[core].pop_front());
    end
    return core_queue[core].size() != 0 && rec_open(core_queue[core][0]);
  endfunction

  function automatic void match(arrival_t arrival);
    int core;
    int number;
    int latency;
    core = arrival.core;
    if (core_queue[core].size() == 0) begin
      fail($sformatf("unexpected descriptor %016h for core %0d", arrival.data, core));
      return;
    end
    number = core_queue[core].pop_front();
    if (arrival.data !== rec_desc(number)) begin
      fail($sformatf("core %0d descriptor %016h, want record %0d %016h", core, arrival.data,
                     number, rec_desc(number)));
    end
    received[number] = 1'b1;
    received_at[number] = arrival.at;
    if (rec_latency(number)) begin
      latency = int'(arrival.at - send_cycle[rec_last_send(number)]);
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("record %0d: %0d cycles from metadata to descriptor", number, latency));
      end
    end
  endfunction

  function automatic void take_descriptor();
    arrival_t arrival;
    arrival.core = int'(desc_core);
    arrival.data = desc_data;
    arrival.at = cycle;
    if (!credit_loaded || credit_count[arrival.core] <= 0) begin
      fail($sformatf("descriptor %016h for core %0d without a credit", desc_data, arrival.core));
    end else begin
      credit_count[arrival.core]--;
    end
    if (((withhold_mask >> arrival.core) & 1) == 0) begin
      credit_due[arrival.core].push_back(cycle + credit_delay);
    end
    waiting.push_back(arrival);
  endfunction

  function automatic void match_waiting();
    int position;
    position = 0;
    while (position < waiting.size()) begin
      if (head_open(waiting[position].core)) begin
        if (cycle > waiting[position].at + 64) begin
          fail($sformatf("descriptor %016h waits on a race that is never decided",
                         waiting[position].data));
          waiting.delete(position);
        end else begin
          position++;
        end
      end else begin
        match(waiting[position]);
        waiting.delete(position);
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      for (int core = 0; core < 16; core++) credit_due[core].delete();
      credit_pulse_request = 0;
      waiting.delete();
    end else begin
      logic [15:0] pulses;
      pulses = '0;

      // descriptors of one core are matched in order, after any race is decided
      match_waiting();
      if (desc_valid === 1'b1) begin
        take_descriptor();
      end else if (started && desc_valid !== 1'b0) begin
        fail("qm_desc_valid is unknown");
      end

      // returns of the queue manager
      for (int core = 0; core < 16; core++) begin
        if (credit_due[core].size() != 0 && credit_due[core][0] <= cycle) begin
          void'(credit_due[core].pop_front());
          pulses[core] = 1'b1;
        end
      end
      pulses = pulses | 16'(credit_pulse_request);
      credit_pulse_request = 0;
      for (int core = 0; core < 16; core++) begin
        if (pulses[core] && credit_count[core] < credit_limit[core]) credit_count[core]++;
      end
      credit <= pulses;
    end
  end

endmodule
