module rrb_datapath (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cfg_ready,
  input  logic         cfg_enable,
  input  logic         free_init_done,

  input  logic         ing_pay_valid,
  input  logic [255:0] ing_pay_data,
  input  logic         ing_pay_last,
  output logic         ing_pay_ready,

  input  logic         dec_valid,
  input  logic         dec_keep,
  input  logic [7:0]   dec_seg,
  input  logic [3:0]   dec_beats,
  output logic         dq_almost_full,

  output logic [255:0] landed,

  input  logic         lnk_we,
  input  logic [7:0]   lnk_seg,
  input  logic [7:0]   lnk_prev,
  input  logic [3:0]   lnk_idx,

  input  logic         rc_link_req,
  input  logic [7:0]   rc_link_seg,
  output logic         rc_link_gnt,
  output logic         rc_link_rvalid,
  output logic [7:0]   rc_link_prev,

  input  logic         dma_req_valid,
  output logic         dma_req_ready,
  input  logic [7:0]   dma_req_ctx,
  input  logic [1:0]   dma_req_gen,
  input  logic [7:0]   dma_req_tail,
  input  logic [11:0]  dma_req_len,

  output logic         dma_rd_valid,
  input  logic         dma_rd_ready,
  output logic [255:0] dma_rd_data,
  output logic         dma_rd_last,
  output logic [11:0]  dma_rd_offset,
  output logic [5:0]   dma_rd_bytes,
  output logic         dma_rd_error,

  input  logic [255:0] ctx_valid,
  input  logic [255:0] ctx_complete,
  input  logic [511:0] ctx_gen,

  output logic         ro_free_ctx_valid,
  output logic [7:0]   ro_free_ctx,
  output logic         ro_free_seg_valid,
  output logic [7:0]   ro_free_seg,

  output logic         ev_len_mismatch,
  output logic         ev_read_error
);

  logic core_ready;

  assign core_ready = cfg_ready & free_init_done;

  // write path to buffer
  logic         wr_valid;
  logic [2:0]   wr_pair;
  logic [7:0]   wr_row;
  logic [255:0] wr_data;

  // readout to buffer and write path
  logic         rd_want;
  logic         rd_valid;
  logic [2:0]   rd_pair;
  logic [7:0]   rd_row;
  logic [255:0] rd_data;

  // staging queue state seen by the readout
  logic         landed_set;
  logic [7:0]   landed_set_seg;
  logic         stage_full;
  logic [2:0]   stage_head_pair;
  logic [3:0]   stage_valid;
  logic [31:0]  stage_seg;

  // readout chain walk
  logic         link_req;
  logic [7:0]   link_seg;
  logic         link_gnt;
  logic         link_rvalid;
  logic [7:0]   link_prev;
  logic [3:0]   link_idx;

  rrb_wpath u_wpath (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pay_enable      (core_ready),
    .ing_pay_valid   (ing_pay_valid),
    .ing_pay_data    (ing_pay_data),
    .ing_pay_last    (ing_pay_last),
    .ing_pay_ready   (ing_pay_ready),
    .dec_valid       (dec_valid),
    .dec_keep        (dec_keep),
    .dec_seg         (dec_seg),
    .dec_beats       (dec_beats),
    .dq_almost_full  (dq_almost_full),
    .landed          (landed),
    .landed_set      (landed_set),
    .landed_set_seg  (landed_set_seg),
    .rd_want         (rd_want),
    .rd_pair         (rd_pair),
    .stage_full      (stage_full),
    .stage_head_pair (stage_head_pair),
    .stage_valid     (stage_valid),
    .stage_seg       (stage_seg),
    .wr_valid        (wr_valid),
    .wr_pair         (wr_pair),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .ev_len_mismatch (ev_len_mismatch)
  );

  rrb_buffer u_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_pair  (wr_pair),
    .wr_row   (wr_row),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_pair  (rd_pair),
    .rd_row   (rd_row),
    .rd_data  (rd_data)
  );

  rrb_links u_links (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lnk_we         (lnk_we),
    .lnk_seg        (lnk_seg),
    .lnk_prev       (lnk_prev),
    .lnk_idx        (lnk_idx),
    .ro_req         (link_req),
    .ro_seg         (link_seg),
    .ro_gnt         (link_gnt),
    .ro_rvalid      (link_rvalid),
    .ro_prev        (link_prev),
    .ro_idx         (link_idx),
    .rc_link_req    (rc_link_req),
    .rc_link_seg    (rc_link_seg),
    .rc_link_gnt    (rc_link_gnt),
    .rc_link_rvalid (rc_link_rvalid),
    .rc_link_prev   (rc_link_prev)
  );

  rrb_readout u_readout (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .dma_req_valid     (dma_req_valid),
    .dma_req_ready     (dma_req_ready),
    .dma_req_ctx       (dma_req_ctx),
    .dma_req_gen       (dma_req_gen),
    .dma_req_tail      (dma_req_tail),
    .dma_req_len       (dma_req_len),
    .dma_rd_valid      (dma_rd_valid),
    .dma_rd_ready      (dma_rd_ready),
    .dma_rd_data       (dma_rd_data),
    .dma_rd_last       (dma_rd_last),
    .dma_rd_offset     (dma_rd_offset),
    .dma_rd_bytes      (dma_rd_bytes),
    .dma_rd_error      (dma_rd_error),
    .ctx_valid         (ctx_valid),
    .ctx_complete      (ctx_complete),
    .ctx_gen           (ctx_gen),
    .link_req          (link_req),
    .link_seg          (link_seg),
    .link_gnt          (link_gnt),
    .link_rvalid       (link_rvalid),
    .link_prev         (link_prev),
    .link_idx          (link_idx),
    .landed            (landed),
    .landed_set        (landed_set),
    .landed_set_seg    (landed_set_seg),
    .stage_full        (stage_full),
    .stage_head_pair   (stage_head_pair),
    .stage_valid       (stage_valid),
    .stage_seg         (stage_seg),
    .rd_want           (rd_want),
    .rd_valid          (rd_valid),
    .rd_pair           (rd_pair),
    .rd_row            (rd_row),
    .rd_data           (rd_data),
    .ro_free_ctx_valid (ro_free_ctx_valid),
    .ro_free_ctx       (ro_free_ctx),
    .ro_free_seg_valid (ro_free_seg_valid),
    .ro_free_seg       (ro_free_seg),
    .ev_read_error     (ev_read_error)
  );

endmodule
