module reference(clk, count__q, count__d);
  input clk;
  input [1:0] count__q;
  output [1:0] count__d;
endmodule
