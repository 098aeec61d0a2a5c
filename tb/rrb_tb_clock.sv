module rrb_tb_clock #(
  parameter string PLUSARG    = "",
  parameter real   DEFAULT_NS = 1.25,
  parameter real   PHASE_NS   = 0.0
) (
  output logic clk
);

  timeunit 1ns;
  timeprecision 100fs;

  real period_ns;
  int  period_ps;
  real low_ns;
  real high_ns;

  // The period is applied to the picosecond, with halves that differ by at
  // most 1 ps, so that a period of 1.111 ns is not rounded up to 1.112 ns.
  initial begin
    period_ns = DEFAULT_NS;
    if (PLUSARG != "") begin
      if (!$value$plusargs({PLUSARG, "=%f"}, period_ns)) period_ns = DEFAULT_NS;
    end
    period_ps = int'(period_ns * 1000.0);
    low_ns = real'(period_ps / 2) / 1000.0;
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    #(PHASE_NS);
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

endmodule
