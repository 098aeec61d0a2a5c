module rrb_tb_clock #(
  parameter string PLUSARG       = "",
  parameter real   DEFAULT_NS    = 1.25,
  parameter real   PHASE_NS      = 0.0,
  parameter string PHASE_PLUSARG = ""
) (
  output logic clk
);

  timeunit 1ns;
  timeprecision 100fs;

  real period_ns;
  int  period_ps;
  real low_ns;
  real high_ns;
  real phase_ps;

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

    // A clock with whole-picosecond halves never meets one offset by half a
    // picosecond, so any other offset is refused.
    phase_ps = PHASE_NS * 1000.0;
    if (PHASE_PLUSARG != "") begin
      if (!$value$plusargs({PHASE_PLUSARG, "=%f"}, phase_ps)) phase_ps = PHASE_NS * 1000.0;
      if (phase_ps < 0.0 || longint'(phase_ps * 10.0) % 10 != 5
          || real'(longint'(phase_ps * 10.0)) != phase_ps * 10.0) begin
        rrb_tb_pkg::fail($sformatf("%s %.1f ps is not a whole picosecond and a half", PHASE_PLUSARG, phase_ps));
      end
      rrb_tb_pkg::note($sformatf("+%s=%.1f", PHASE_PLUSARG, phase_ps));
    end

    clk = 1'b0;
    #(phase_ps / 1000.0);
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

endmodule
