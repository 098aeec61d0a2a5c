module rrb_sram_rf #(
  parameter int WORDS = 128,
  parameter int AW    = $clog2(WORDS)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ren,
  input  logic [AW-1:0] raddr,
  output logic [63:0]   rdata,
  output logic          rcollide,
  input  logic          wen,
  input  logic [AW-1:0] waddr,
  input  logic [63:0]   wdata,
  input  logic [63:0]   wmask
);

  logic        ren_gated;
  logic        wen_gated;
  logic [63:0] mem_rdata;

  assign ren_gated = ren & ~scan_en;
  assign wen_gated = wen & ~scan_en;

  generate
    if (WORDS == 128) begin : g_128
      fakeregfile_128x64 u_mem (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren_gated),
        .raddr_in  (raddr),
        .rdata_out (mem_rdata),
        .wen_in    (wen_gated),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
      );
    end else begin : g_64
      fakeregfile_64x64 u_mem (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren_gated),
        .raddr_in  (raddr),
        .rdata_out (mem_rdata),
        .wen_in    (wen_gated),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
      );
    end
  endgenerate

  // read of the word being written: the macro's data is undefined, so the
  // written bits come from a bypass register and a partial write is flagged
  logic        hit_q;
  logic [63:0] bypass_data_q;
  logic [63:0] bypass_mask_q;

  always_ff @(posedge clk) begin
    hit_q         <= ren_gated & wen_gated & (raddr == waddr);
    bypass_data_q <= wdata;
    bypass_mask_q <= wmask;
  end

  assign rdata    = hit_q ? ((bypass_data_q & bypass_mask_q) | (mem_rdata & ~bypass_mask_q)) : mem_rdata;
  assign rcollide = hit_q & ~(&bypass_mask_q);

endmodule
