module counter(clk, enable, count_out);
  input clk;
  input enable;
  output [1:0] count_out;
  wire _0_;
  wire _1_;
  wire _2_;
  wire [1:0] count_out;
  DFFHQNx1 \count[0]$_DFF_P_  (
    .QN(_0_),
    .CLK(clk),
    .D(_2_)
  );
  DFFHQNx1 \count[1]$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(_0_)
  );
  AND2x2 _3_ (
    .A(_0_),
    .B(enable),
    .Y(_2_)
  );
  INVx1 _4_ (
    .A(_1_),
    .Y(count_out[1])
  );
  INVx1 _5_ (
    .A(_0_),
    .Y(count_out[0])
  );
endmodule
