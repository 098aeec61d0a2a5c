module rrb_sram_steer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // a shift must leave the steering table as it was
  logic ce_gated;
  logic we_gated;

  assign ce_gated = ce & ~scan_en;
  assign we_gated = we & ~scan_en;

  fakeram7_256x32 u_mem (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we_gated),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
