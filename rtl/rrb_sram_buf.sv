module rrb_sram_buf (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // a shift must leave the memory as it was
  logic ce_gated;
  logic we_gated;

  assign ce_gated = ce & ~scan_en;
  assign we_gated = we & ~scan_en;

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we_gated),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
