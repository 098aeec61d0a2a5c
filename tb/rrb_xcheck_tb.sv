module rrb_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 0.625;
  localparam realtime HCLK_HALF = 1.0;
  localparam int RESET_CLK_CYCLES = 13;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam logic [23:0] CONN = 24'h5A_3C_17;
  localparam logic [31:0] CALL = 32'h0BAD_CAFE;
  localparam logic [3:0] CORE = 4'd9;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic [7:0]   scan_out;

  logic         ing_meta_valid = 1'b0;
  logic         ing_meta_ready;
  logic [127:0] ing_meta_data = '0;
  logic         ing_pay_valid = 1'b0;
  logic         ing_pay_ready;
  logic [255:0] ing_pay_data = '0;
  logic         ing_pay_last = 1'b0;

  logic         dma_req_valid = 1'b0;
  logic         dma_req_ready;
  logic [29:0]  dma_req_handle = '0;
  logic         dma_rd_valid;
  logic [255:0] dma_rd_data;
  logic         dma_rd_last;
  logic [11:0]  dma_rd_offset;
  logic [5:0]   dma_rd_bytes;
  logic         dma_rd_error;

  logic         qm_desc_valid;
  logic [3:0]   qm_desc_core;
  logic [63:0]  qm_desc_data;
  logic [15:0]  qm_credit = '0;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  rrb dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hrst_n         (hrst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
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
    .dma_req_ctx    (dma_req_handle[7:0]),
    .dma_req_gen    (dma_req_handle[9:8]),
    .dma_req_tail   (dma_req_handle[17:10]),
    .dma_req_len    (dma_req_handle[29:18]),
    .dma_rd_valid   (dma_rd_valid),
    .dma_rd_ready   (1'b1),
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
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  rrb_check_ahb u_bus (
    .hclk   (hclk),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  int failures = 0;

  function automatic void fail(string text);
    $display("%0.3f ns: %s", $realtime, text);
    failures++;
  endfunction

  // control outputs, on both edges of their clock once the first reset has acted
  bit armed = 1'b0;
  int unknown_reports = 0;

  function automatic void check(string name, logic value);
    if (armed && $isunknown(value)) begin
      if (unknown_reports < 20) fail($sformatf("%s unknown", name));
      unknown_reports++;
    end
  endfunction

  always @(clk) begin
    check("ing_meta_ready", ing_meta_ready);
    check("ing_pay_ready", ing_pay_ready);
    check("dma_req_ready", dma_req_ready);
    check("dma_rd_valid", dma_rd_valid);
    check("dma_rd_last", dma_rd_last);
    check("dma_rd_error", dma_rd_error);
    check("qm_desc_valid", qm_desc_valid);
  end

  always @(hclk) begin
    check("ahb_hreadyout", ahb_hreadyout);
    check("ahb_hresp", ahb_hresp);
  end

  // resets held for exactly their minimum length in both clocks
  task automatic reset(bit core, bit fabric);
    int clk_edges = 0;
    int hclk_edges = 0;
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (fabric) hrst_n = 1'b0;
    fork
      while (clk_edges < RESET_CLK_CYCLES) begin
        @(posedge clk);
        clk_edges++;
      end
      while (hclk_edges < RESET_HCLK_CYCLES) begin
        @(posedge hclk);
        hclk_edges++;
      end
    join
    armed  = 1'b1;
    rst_n  = 1'b1;
    hrst_n = 1'b1;
  endtask

  // queue-manager side: the descriptor of the one message
  logic [63:0] descriptor;
  int descriptors = 0;

  always @(posedge clk) begin
    if (qm_desc_valid === 1'b1) begin
      descriptor <= qm_desc_data;
      descriptors <= descriptors + 1;
      if (qm_desc_core !== CORE) fail($sformatf("descriptor for core %h", qm_desc_core));
    end
  end

  int last_beats = 0;
  int error_beats = 0;

  always @(posedge clk) begin
    if (dma_rd_valid === 1'b1 && dma_rd_last === 1'b1) begin
      last_beats <= last_beats + 1;
      if (dma_rd_error === 1'b1) error_beats <= error_beats + 1;
    end
  end

  task automatic wait_clk(input int limit, ref int counter, input int target, input string what);
    int cycles = 0;
    while (counter < target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (counter < target) fail($sformatf("no %s after %0d cycles", what, limit));
  endtask

  // one message of one 32-byte packet
  task automatic send_packet();
    @(negedge clk);
    ing_meta_valid = 1'b1;
    ing_meta_data = '0;
    ing_meta_data[23:0] = CONN;
    ing_meta_data[55:24] = CALL;
    ing_meta_data[59:56] = 4'd0;
    ing_meta_data[67:60] = 8'd31;
    ing_meta_data[80:69] = 12'd31;
    ing_pay_valid = 1'b1;
    ing_pay_data = {8{CALL}};
    ing_pay_last = 1'b1;
    fork
      begin
        int cycles = 0;
        while (ing_meta_ready !== 1'b1 && cycles < 200) begin
          @(negedge clk);
          cycles++;
        end
        @(negedge clk);
        ing_meta_valid = 1'b0;
        ing_meta_data = '0;
      end
      begin
        int cycles = 0;
        while (ing_pay_ready !== 1'b1 && cycles < 200) begin
          @(negedge clk);
          cycles++;
        end
        @(negedge clk);
        ing_pay_valid = 1'b0;
        ing_pay_data = '0;
        ing_pay_last = 1'b0;
      end
    join
  endtask

  task automatic request(logic [29:0] handle);
    int cycles = 0;
    @(negedge clk);
    dma_req_valid = 1'b1;
    dma_req_handle = handle;
    while (dma_req_ready !== 1'b1 && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    dma_req_valid = 1'b0;
    dma_req_handle = '0;
  endtask

  task automatic traffic(string when);
    logic [31:0] value;
    int before_descriptors = descriptors;
    int before_last = last_beats;
    int before_errors = error_beats;
    u_bus.wait_ready();
    u_bus.write(12'h000, 32'd1);
    u_bus.write(12'h400 + 12'({CONN[7:0] ^ CONN[15:8] ^ CONN[23:16], 2'b00}), 32'(CORE));
    u_bus.read(12'h000, value);
    if (value[0] !== 1'b1) fail($sformatf("CTRL reads %h %s", value, when));
    send_packet();
    wait_clk(200, descriptors, before_descriptors + 1, $sformatf("descriptor %s", when));
    request(descriptor[29:0]);
    wait_clk(200, last_beats, before_last + 1, $sformatf("readout %s", when));
    request(descriptor[29:0]);
    wait_clk(200, error_beats, before_errors + 1, $sformatf("error beat %s", when));
    u_bus.read(12'h030, value);
    $display("%s: descriptor %h, completed %0d", when, descriptor, value);
  endtask

  initial begin
    reset(1'b1, 1'b1);
    traffic("after both resets");
    reset(1'b1, 1'b0);
    traffic("after the core reset");
    reset(1'b0, 1'b1);
    traffic("after the fabric reset");
    repeat (20) @(posedge hclk);

    failures += u_bus.failures;
    if (unknown_reports > 0) $display("%0d unknown control outputs", unknown_reports);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d faults", failures);
      $error("unknown control output or stalled run");
    end
    $finish;
  end

  initial begin
    #20us;
    fail("time-out");
    $display("XCHECK FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
