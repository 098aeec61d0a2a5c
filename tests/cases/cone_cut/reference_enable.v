module reference(clk, enable, count__q, count__d);
  input clk;
  input enable;
  input [1:0] count__q;
  output [1:0] count__d;
endmodule
