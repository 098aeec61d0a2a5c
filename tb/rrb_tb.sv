module rrb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hrst_n;

  logic         ing_meta_valid;
  logic         ing_meta_ready;
  logic [127:0] ing_meta_data;
  logic         ing_pay_valid;
  logic         ing_pay_ready;
  logic [255:0] ing_pay_data;
  logic         ing_pay_last;

  logic         dma_req_valid;
  logic         dma_req_ready;
  logic [7:0]   dma_req_ctx;
  logic [1:0]   dma_req_gen;
  logic [7:0]   dma_req_tail;
  logic [11:0]  dma_req_len;
  logic         dma_rd_valid;
  logic         dma_rd_ready;
  logic [255:0] dma_rd_data;
  logic         dma_rd_last;
  logic [11:0]  dma_rd_offset;
  logic [5:0]   dma_rd_bytes;
  logic         dma_rd_error;

  logic         qm_desc_valid;
  logic [3:0]   qm_desc_core;
  logic [63:0]  qm_desc_data;
  logic [15:0]  qm_credit;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [7:0]   scan_out;

  // clocks: hclk is offset so that no edges coincide
  rrb_tb_clock #(.PLUSARG("period_ns"), .DEFAULT_NS(1.25), .PHASE_NS(0.0)) u_clk (.clk(clk));
  rrb_tb_clock #(.PLUSARG(""), .DEFAULT_NS(2.0), .PHASE_NS(0.37)) u_hclk (.clk(hclk));

  rrb dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hrst_n         (hrst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .ing_meta_valid (ing_meta_valid),
    .ing_meta_ready (ing_meta_ready),
    .ing_meta_data  (ing_meta_data),
    .ing_pay_valid  (ing_pay_valid),
    .ing_pay_ready  (ing_pay_ready),
    .ing_pay_data   (ing_pay_data),
    .ing_pay_last   (ing_pay_last),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_ctx    (dma_req_ctx),
    .dma_req_gen    (dma_req_gen),
    .dma_req_tail   (dma_req_tail),
    .dma_req_len    (dma_req_len),
    .dma_rd_valid   (dma_rd_valid),
    .dma_rd_ready   (dma_rd_ready),
    .dma_rd_data    (dma_rd_data),
    .dma_rd_last    (dma_rd_last),
    .dma_rd_offset  (dma_rd_offset),
    .dma_rd_bytes   (dma_rd_bytes),
    .dma_rd_error   (dma_rd_error),
    .qm_desc_valid  (qm_desc_valid),
    .qm_desc_core   (qm_desc_core),
    .qm_desc_data   (qm_desc_data),
    .qm_credit      (qm_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  rrb_tb_sequencer u_sequencer (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hrst_n     (hrst_n),
    .meta_ready (ing_meta_ready)
  );

  // the transport, DMA and queue-manager sides reset with the core
  rrb_tb_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .meta_valid (ing_meta_valid),
    .meta_ready (ing_meta_ready),
    .meta_data  (ing_meta_data),
    .pay_valid  (ing_pay_valid),
    .pay_ready  (ing_pay_ready),
    .pay_data   (ing_pay_data),
    .pay_last   (ing_pay_last)
  );

  rrb_tb_dma u_dma (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (dma_req_valid),
    .req_ready (dma_req_ready),
    .req_ctx   (dma_req_ctx),
    .req_gen   (dma_req_gen),
    .req_tail  (dma_req_tail),
    .req_len   (dma_req_len),
    .rd_valid  (dma_rd_valid),
    .rd_ready  (dma_rd_ready),
    .rd_data   (dma_rd_data),
    .rd_last   (dma_rd_last),
    .rd_offset (dma_rd_offset),
    .rd_bytes  (dma_rd_bytes),
    .rd_error  (dma_rd_error)
  );

  rrb_tb_qm u_qm (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (qm_desc_valid),
    .desc_core  (qm_desc_core),
    .desc_data  (qm_desc_data),
    .credit     (qm_credit)
  );

  rrb_tb_ahb u_ahb (
    .hclk   (hclk),
    .hrst_n (hrst_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hburst (ahb_hburst),
    .hprot  (ahb_hprot),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  rrb_tb_monitor u_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .meta_ready (ing_meta_ready),
    .pay_ready  (ing_pay_ready),
    .req_ready  (dma_req_ready),
    .rd_valid   (dma_rd_valid),
    .desc_valid (qm_desc_valid),
    .hreadyout  (ahb_hreadyout)
  );

endmodule
