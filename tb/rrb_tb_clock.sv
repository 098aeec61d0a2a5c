module rrb_tb_clock #(
  parameter string PLUSARG    = "",
  parameter real   DEFAULT_NS = 1.25,
  parameter real   PHASE_NS   = 0.0
) (
  output logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  real period_ns;

  initial begin
    period_ns = DEFAULT_NS;
    if (PLUSARG != "") begin
      if (!$value$plusargs({PLUSARG, "=%f"}, period_ns)) period_ns = DEFAULT_NS;
    end
    clk = 1'b0;
    #(PHASE_NS);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

endmodule
