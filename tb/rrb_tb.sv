module rrb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rrb_tb_pkg::*;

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

  // bus as the manager sees it, and the second subordinate
  logic         bus_hready;
  logic         bus_hresp;
  logic [31:0]  bus_hrdata;
  logic         other_hreadyout;
  logic [31:0]  other_hrdata;

  logic [7:0]   scan_out;

  // outputs of the second model
  logic [7:0]   plain_scan_out;
  logic         plain_ing_meta_ready;
  logic         plain_ing_pay_ready;
  logic         plain_dma_req_ready;
  logic         plain_dma_rd_valid;
  logic [255:0] plain_dma_rd_data;
  logic         plain_dma_rd_last;
  logic [11:0]  plain_dma_rd_offset;
  logic [5:0]   plain_dma_rd_bytes;
  logic         plain_dma_rd_error;
  logic         plain_qm_desc_valid;
  logic [3:0]   plain_qm_desc_core;
  logic [63:0]  plain_qm_desc_data;
  logic         plain_ahb_hreadyout;
  logic         plain_ahb_hresp;
  logic [31:0]  plain_ahb_hrdata;

  // clocks: the edges of clk fall on whole picoseconds and those of hclk
  // half a picosecond off them, so that no edges of the two coincide
  rrb_tb_clock #(.PLUSARG("period_ns"), .DEFAULT_NS(1.25), .PHASE_NS(0.0)) u_clk (.clk(clk));
  rrb_tb_clock #(.PLUSARG(""), .DEFAULT_NS(2.0), .PHASE_NS(0.3705), .PHASE_PLUSARG("hclk_offset_ps")) u_hclk (.clk(hclk));

  // messages keep their times in picoseconds
  initial $timeformat(-12, 0, "", 0);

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
    .ahb_hready     (bus_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  // second model: the loop before the restructuring, on the same inputs
  rrb_plain plain (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hrst_n         (hrst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (plain_scan_out),
    .ing_meta_valid (ing_meta_valid),
    .ing_meta_ready (plain_ing_meta_ready),
    .ing_meta_data  (ing_meta_data),
    .ing_pay_valid  (ing_pay_valid),
    .ing_pay_ready  (plain_ing_pay_ready),
    .ing_pay_data   (ing_pay_data),
    .ing_pay_last   (ing_pay_last),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (plain_dma_req_ready),
    .dma_req_ctx    (dma_req_ctx),
    .dma_req_gen    (dma_req_gen),
    .dma_req_tail   (dma_req_tail),
    .dma_req_len    (dma_req_len),
    .dma_rd_valid   (plain_dma_rd_valid),
    .dma_rd_ready   (dma_rd_ready),
    .dma_rd_data    (plain_dma_rd_data),
    .dma_rd_last    (plain_dma_rd_last),
    .dma_rd_offset  (plain_dma_rd_offset),
    .dma_rd_bytes   (plain_dma_rd_bytes),
    .dma_rd_error   (plain_dma_rd_error),
    .qm_desc_valid  (plain_qm_desc_valid),
    .qm_desc_core   (plain_qm_desc_core),
    .qm_desc_data   (plain_qm_desc_data),
    .qm_credit      (qm_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (bus_hready),
    .ahb_hreadyout  (plain_ahb_hreadyout),
    .ahb_hresp      (plain_ahb_hresp),
    .ahb_hrdata     (plain_ahb_hrdata)
  );

  // interconnect: the subordinate whose data phase is in progress drives
  // ready, response and read data, and none gives a ready OKAY
  localparam int OWNER_NONE  = 0;
  localparam int OWNER_BLOCK = 1;
  localparam int OWNER_OTHER = 2;

  int owner = OWNER_NONE;
  int fabric_reset_edges = 0;

  assign bus_hready = (owner == OWNER_BLOCK) ? ahb_hreadyout
                    : (owner == OWNER_OTHER) ? other_hreadyout : 1'b1;
  assign bus_hresp  = (owner == OWNER_BLOCK) ? ahb_hresp : 1'b0;
  assign bus_hrdata = (owner == OWNER_BLOCK) ? ahb_hrdata
                    : (owner == OWNER_OTHER) ? other_hrdata : 32'h0;

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      owner <= OWNER_NONE;
      // the block answers ready and OKAY while the fabric is in reset
      fabric_reset_edges++;
      if (started && fabric_reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("fabric in reset: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      fabric_reset_edges = 0;
      if (started && owner != OWNER_BLOCK && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("no data phase of the block: hreadyout %b, hresp %b", ahb_hreadyout,
                       ahb_hresp));
      end
      if (bus_hready === 1'b1) begin
        if (ahb_htrans[1] !== 1'b1) owner <= OWNER_NONE;
        else owner <= ahb_hsel ? OWNER_BLOCK : OWNER_OTHER;
      end
    end
  end

  // second subordinate: OKAY after drawn or forced wait states
  int          other_left = 0;
  int unsigned other_random = 32'hBB67_AE85;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) other_random = other_random ^ (32'(seed) * 32'h27D4_EB2F);
  end

  function automatic int other_draw();
    other_random = xorshift(other_random);
    if (other_random % 2 == 0 || other_waits_max == 0) return 0;
    return 1 + int'((other_random >> 1) % 32'(other_waits_max));
  endfunction

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      other_hreadyout <= 1'b1;
      other_hrdata <= '0;
      other_left = 0;
    end else if (bus_hready === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hsel === 1'b0) begin
      other_left = (other_waits.size() != 0) ? other_waits.pop_front() : -1;
      if (other_left < 0) other_left = other_draw();
      other_hreadyout <= (other_left == 0);
      other_hrdata <= other_data(ahb_haddr);
    end else if (other_left > 0) begin
      other_left--;
      if (other_left == 0) other_hreadyout <= 1'b1;
    end
  end

  // both designs' outputs are compared in every cycle, valid or not, from
  // the first cycle after both resets have held their minimum length, at the
  // falling edge once every input has settled. dma_rd_data has no reset, so
  // from a random start it is compared from the first beat on.
  bit compare_on = 0;
  bit rd_data_on = 0;

  always @(posedge clk or posedge hclk) begin
    if (rst_n === 1'b1 && hrst_n === 1'b1) compare_on <= 1'b1;
  end

  task automatic compare_port(string port, logic [255:0] dut_value, logic [255:0] plain_value);
    if (dut_value !== plain_value) begin
      fail($sformatf("cycle %0d: %s is %0h, the second model's is %0h", cycle, port, dut_value,
                     plain_value));
      finish_run();
    end
  endtask

  always @(negedge clk) begin
    if (compare_on) begin
      // scan_out is defined in shift only (Interface, Ports): on a
      // netlist with stitched chains it carries each chain's last flop in
      // mission mode too, so it is not compared here
      compare_port("ing_meta_ready", 256'(ing_meta_ready), 256'(plain_ing_meta_ready));
      compare_port("ing_pay_ready", 256'(ing_pay_ready), 256'(plain_ing_pay_ready));
      compare_port("dma_req_ready", 256'(dma_req_ready), 256'(plain_dma_req_ready));
      compare_port("dma_rd_valid", 256'(dma_rd_valid), 256'(plain_dma_rd_valid));
      if (dma_rd_valid === 1'b1) rd_data_on = 1'b1;
      if (rd_data_on) compare_port("dma_rd_data", dma_rd_data, plain_dma_rd_data);
      compare_port("dma_rd_last", 256'(dma_rd_last), 256'(plain_dma_rd_last));
      compare_port("dma_rd_offset", 256'(dma_rd_offset), 256'(plain_dma_rd_offset));
      compare_port("dma_rd_bytes", 256'(dma_rd_bytes), 256'(plain_dma_rd_bytes));
      compare_port("dma_rd_error", 256'(dma_rd_error), 256'(plain_dma_rd_error));
      compare_port("qm_desc_valid", 256'(qm_desc_valid), 256'(plain_qm_desc_valid));
      compare_port("qm_desc_core", 256'(qm_desc_core), 256'(plain_qm_desc_core));
      compare_port("qm_desc_data", 256'(qm_desc_data), 256'(plain_qm_desc_data));
      compared_cycles++;
    end
  end

  always @(negedge hclk) begin
    if (compare_on) begin
      compare_port("ahb_hreadyout", 256'(ahb_hreadyout), 256'(plain_ahb_hreadyout));
      compare_port("ahb_hresp", 256'(ahb_hresp), 256'(plain_ahb_hresp));
      compare_port("ahb_hrdata", 256'(ahb_hrdata), 256'(plain_ahb_hrdata));
    end
  end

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
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (dma_req_valid),
    .req_ready    (dma_req_ready),
    .req_ctx      (dma_req_ctx),
    .req_gen      (dma_req_gen),
    .req_tail     (dma_req_tail),
    .req_len      (dma_req_len),
    .rd_valid     (dma_rd_valid),
    .rd_ready     (dma_rd_ready),
    .rd_data      (dma_rd_data),
    .rd_last      (dma_rd_last),
    .rd_offset    (dma_rd_offset),
    .rd_bytes     (dma_rd_bytes),
    .rd_error     (dma_rd_error),
    .ingress_beat (ing_pay_valid & ing_pay_ready)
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
    .rst_n  (rst_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hburst (ahb_hburst),
    .hprot  (ahb_hprot),
    .hwdata (ahb_hwdata),
    .hready (bus_hready),
    .hresp  (bus_hresp),
    .hrdata (bus_hrdata)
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
