module rrb_lookup (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        c0_read,
  input  logic [55:0] c0_key,
  output logic [6:0]  c0_hash,

  input  logic [55:0] c1_key,
  output logic [1:0]  c1_tag_equal,

  input  logic        tag_we,
  input  logic        tag_way,
  input  logic [6:0]  tag_set,
  input  logic [55:0] tag_key
);

  // set index
  always_comb begin
    c0_hash = 7'd0;
    for (int i = 0; i < 8; i++) begin
      c0_hash = c0_hash ^ c0_key[7*i +: 7];
    end
  end

  // one table per way
  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [63:0] rdata;

    rrb_sram_rf #(
      .WORDS (128)
    ) u_tags (
      .clk      (clk),
      .scan_en  (scan_en),
      .ren      (c0_read),
      .raddr    (c0_hash),
      .rdata    (rdata),
      .rcollide (),
      .wen      (tag_we & (tag_way == 1'(w))),
      .waddr    (tag_set),
      .wdata    ({8'd0, tag_key}),
      .wmask    ({64{1'b1}})
    );

    assign c1_tag_equal[w] = (rdata[55:0] == c1_key);
  end

endmodule
