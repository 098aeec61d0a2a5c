module rrb_tb_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic meta_ready,
  input  logic pay_ready,
  input  logic req_ready,
  input  logic rd_valid,
  input  logic desc_valid,
  input  logic hreadyout
);

  timeunit 1ns;
  timeprecision 1ps;

  import rrb_tb_pkg::*;

  int reset_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // no port takes a transfer while the core is in reset
    if (!rst_n) begin
      // an edge in the time step of the assertion does not count
      if ($realtime > core_fall_time) reset_edges++;
      release_edges = 0;
      meta_ready_edge = 0;
      req_ready_edge = 0;
      if (reset_edges >= 2 && started) begin
        if (meta_ready !== 1'b0 || pay_ready !== 1'b0 || req_ready !== 1'b0
            || rd_valid !== 1'b0 || desc_valid !== 1'b0) begin
          fail($sformatf("core in reset: ready %b%b%b, valid %b%b", meta_ready, pay_ready,
                         req_ready, rd_valid, desc_valid));
        end
      end
    end else begin
      reset_edges = 0;
      if (release_edges < 1000000) release_edges++;
      if (meta_ready_edge == 0 && meta_ready === 1'b1) meta_ready_edge = release_edges;
      if (req_ready_edge == 0 && req_ready === 1'b1) req_ready_edge = release_edges;
      if (bubble_on && meta_ready !== 1'b1) bubble_count++;
      if (started) begin
        if ($isunknown({meta_ready, pay_ready, req_ready, rd_valid, desc_valid, hreadyout})) begin
          fail("a ready or valid output is unknown");
        end
      end
    end

    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

endmodule
