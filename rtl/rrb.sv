module rrb #(
  parameter int CQ_DEPTH = 5
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hrst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ing_meta_valid,
  output logic         ing_meta_ready,
  input  logic [127:0] ing_meta_data,
  input  logic         ing_pay_valid,
  output logic         ing_pay_ready,
  input  logic [255:0] ing_pay_data,
  input  logic         ing_pay_last,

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

  output logic         qm_desc_valid,
  output logic [3:0]   qm_desc_core,
  output logic [63:0]  qm_desc_data,
  input  logic [15:0]  qm_credit,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // domain resets
  logic rst;
  logic hrst;

  rrb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  rrb_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hrst_n),
    .scan_mode (scan_mode),
    .rst       (hrst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // settings from control
  logic       cfg_ready;
  logic       cfg_enable;
  logic [7:0] cfg_threshold;
  logic [3:0] cfg_credits;
  logic       cfg_load_credits;

  // loop to write path, links and completion
  logic         dec_valid;
  logic         dec_keep;
  logic [7:0]   dec_seg;
  logic [3:0]   dec_beats;
  logic         dq_almost_full;
  logic         lnk_we;
  logic [7:0]   lnk_seg;
  logic [7:0]   lnk_prev;
  logic [3:0]   lnk_idx;
  logic         cmp_valid;
  logic [23:0]  cmp_conn;
  logic [29:0]  cmp_handle;
  logic         skid_busy;

  // context state and frees
  logic [255:0] ctx_valid;
  logic [255:0] ctx_complete;
  logic [511:0] ctx_gen;
  logic         ro_free_ctx_valid;
  logic [7:0]   ro_free_ctx;
  logic         ro_free_seg_valid;
  logic [7:0]   ro_free_seg;
  logic [255:0] landed;
  logic         free_init_done;

  // reclaim walk
  logic         rc_link_req;
  logic [7:0]   rc_link_seg;
  logic         rc_link_gnt;
  logic         rc_link_rvalid;
  logic [7:0]   rc_link_prev;

  // steering access
  logic         st_slot_req;
  logic         st_slot_c3;
  logic         st_write;
  logic [7:0]   st_addr;
  logic [3:0]   st_wdata;
  logic [3:0]   st_rdata;
  logic         st_done;

  // counter events
  logic ev_refused_set;
  logic ev_refused_seg;
  logic ev_duplicate;
  logic ev_malformed;
  logic ev_reclaim;
  logic ev_len_mismatch;
  logic ev_credit_error;
  logic ev_read_error;
  logic ev_completed;

  rrb_loop u_loop (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ing_meta_valid    (ing_meta_valid),
    .ing_meta_ready    (ing_meta_ready),
    .ing_meta_data     (ing_meta_data),
    .cfg_ready         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .dq_almost_full    (dq_almost_full),
    .skid_busy         (skid_busy),
    .st_slot_req       (st_slot_req),
    .st_slot_c3        (st_slot_c3),
    .dec_valid         (dec_valid),
    .dec_keep          (dec_keep),
    .dec_seg           (dec_seg),
    .dec_beats         (dec_beats),
    .lnk_we            (lnk_we),
    .lnk_seg           (lnk_seg),
    .lnk_prev          (lnk_prev),
    .lnk_idx           (lnk_idx),
    .cmp_valid         (cmp_valid),
    .cmp_conn          (cmp_conn),
    .cmp_handle        (cmp_handle),
    .ctx_valid         (ctx_valid),
    .ctx_complete      (ctx_complete),
    .ctx_gen           (ctx_gen),
    .ro_free_ctx_valid (ro_free_ctx_valid),
    .ro_free_ctx       (ro_free_ctx),
    .ro_free_seg_valid (ro_free_seg_valid),
    .ro_free_seg       (ro_free_seg),
    .landed            (landed),
    .rc_link_req       (rc_link_req),
    .rc_link_seg       (rc_link_seg),
    .rc_link_gnt       (rc_link_gnt),
    .rc_link_rvalid    (rc_link_rvalid),
    .rc_link_prev      (rc_link_prev),
    .free_init_done    (free_init_done),
    .ev_refused_set    (ev_refused_set),
    .ev_refused_seg    (ev_refused_seg),
    .ev_duplicate      (ev_duplicate),
    .ev_malformed      (ev_malformed),
    .ev_reclaim        (ev_reclaim)
  );

  rrb_datapath u_datapath (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_ready         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .free_init_done    (free_init_done),
    .ing_pay_valid     (ing_pay_valid),
    .ing_pay_ready     (ing_pay_ready),
    .ing_pay_data      (ing_pay_data),
    .ing_pay_last      (ing_pay_last),
    .dec_valid         (dec_valid),
    .dec_keep          (dec_keep),
    .dec_seg           (dec_seg),
    .dec_beats         (dec_beats),
    .dq_almost_full    (dq_almost_full),
    .landed            (landed),
    .lnk_we            (lnk_we),
    .lnk_seg           (lnk_seg),
    .lnk_prev          (lnk_prev),
    .lnk_idx           (lnk_idx),
    .rc_link_req       (rc_link_req),
    .rc_link_seg       (rc_link_seg),
    .rc_link_gnt       (rc_link_gnt),
    .rc_link_rvalid    (rc_link_rvalid),
    .rc_link_prev      (rc_link_prev),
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
    .ro_free_ctx_valid (ro_free_ctx_valid),
    .ro_free_ctx       (ro_free_ctx),
    .ro_free_seg_valid (ro_free_seg_valid),
    .ro_free_seg       (ro_free_seg),
    .ev_len_mismatch   (ev_len_mismatch),
    .ev_read_error     (ev_read_error)
  );

  rrb_completion #(
    .CQ_DEPTH (CQ_DEPTH)
  ) u_completion (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cmp_valid        (cmp_valid),
    .cmp_conn         (cmp_conn),
    .cmp_handle       (cmp_handle),
    .skid_busy        (skid_busy),
    .qm_desc_valid    (qm_desc_valid),
    .qm_desc_core     (qm_desc_core),
    .qm_desc_data     (qm_desc_data),
    .qm_credit        (qm_credit),
    .cfg_credits      (cfg_credits),
    .cfg_load_credits (cfg_load_credits),
    .st_slot_c3       (st_slot_c3),
    .st_write         (st_write),
    .st_addr          (st_addr),
    .st_wdata         (st_wdata),
    .st_rdata         (st_rdata),
    .st_done          (st_done),
    .ev_credit_error  (ev_credit_error),
    .ev_completed     (ev_completed)
  );

  rrb_ctrl u_ctrl (
    .hclk             (hclk),
    .hrst_n           (hrst_n),
    .hrst             (hrst),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .cfg_ready        (cfg_ready),
    .cfg_enable       (cfg_enable),
    .cfg_threshold    (cfg_threshold),
    .cfg_credits      (cfg_credits),
    .cfg_load_credits (cfg_load_credits),
    .st_slot_req      (st_slot_req),
    .st_write         (st_write),
    .st_addr          (st_addr),
    .st_wdata         (st_wdata),
    .st_rdata         (st_rdata),
    .st_done          (st_done),
    .free_init_done   (free_init_done),
    .ev_refused_set   (ev_refused_set),
    .ev_refused_seg   (ev_refused_seg),
    .ev_duplicate     (ev_duplicate),
    .ev_malformed     (ev_malformed),
    .ev_reclaim       (ev_reclaim),
    .ev_len_mismatch  (ev_len_mismatch),
    .ev_credit_error  (ev_credit_error),
    .ev_read_error    (ev_read_error),
    .ev_completed     (ev_completed)
  );

endmodule
