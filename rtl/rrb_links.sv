module rrb_links (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       lnk_we,
  input  logic [7:0] lnk_seg,
  input  logic [7:0] lnk_prev,
  input  logic [3:0] lnk_idx,

  input  logic       ro_req,
  input  logic [7:0] ro_seg,
  output logic       ro_gnt,
  output logic       ro_rvalid,
  output logic [7:0] ro_prev,
  output logic [3:0] ro_idx,

  input  logic       rc_link_req,
  input  logic [7:0] rc_link_seg,
  output logic       rc_link_gnt,
  output logic       rc_link_rvalid,
  output logic [7:0] rc_link_prev
);

  // a read of the word being written waits one cycle, because the other
  // slots of that word read back undefined
  logic ro_clash;
  logic rc_clash;
  logic rc_waited_q;

  assign ro_clash = lnk_we & (lnk_seg[7:2] == ro_seg[7:2]);
  assign rc_clash = lnk_we & (lnk_seg[7:2] == rc_link_seg[7:2]);

  // The readout reads first, but a walker read refused once goes ahead of
  // it, so a readout that reads every cycle cannot hold a reclaim walk.
  assign rc_link_gnt = rc_link_req & ~rc_clash & (rc_waited_q | ~ro_req);
  assign ro_gnt      = ro_req & ~ro_clash & ~rc_link_gnt;

  logic [5:0]  read_word;
  logic [63:0] read_data;
  logic [63:0] write_mask;
  logic        rcollide_unused;

  assign read_word  = rc_link_gnt ? rc_link_seg[7:2] : ro_seg[7:2];
  assign write_mask = 64'hffff << {lnk_seg[1:0], 4'd0};

  rrb_sram_rf #(
    .WORDS (64)
  ) u_mem (
    .clk      (clk),
    .scan_en  (scan_en),
    .ren      (ro_gnt | rc_link_gnt),
    .raddr    (read_word),
    .rdata    (read_data),
    .rcollide (rcollide_unused),
    .wen      (lnk_we),
    .waddr    (lnk_seg[7:2]),
    .wdata    ({4{lnk_prev, lnk_idx, 4'd0}}),
    .wmask    (write_mask)
  );

  // slot of the read in flight
  logic [1:0]  slot;
  logic [11:0] slot_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ro_rvalid      <= 1'b0;
      rc_link_rvalid <= 1'b0;
      rc_waited_q    <= 1'b0;
      slot           <= '0;
    end else begin
      ro_rvalid      <= ro_gnt;
      rc_link_rvalid <= rc_link_gnt;
      rc_waited_q    <= rc_link_req & ~rc_link_gnt;
      slot           <= rc_link_gnt ? rc_link_seg[1:0] : ro_seg[1:0];
    end
  end

  assign slot_data    = read_data[{slot, 4'd4} +: 12];
  assign ro_prev      = slot_data[11:4];
  assign ro_idx       = slot_data[3:0];
  assign rc_link_prev = slot_data[11:4];

endmodule
