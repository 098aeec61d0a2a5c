module rrb_release_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CLK_CYCLES = 13;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_THRESH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_STEER = 12'h400;
  localparam logic [23:0] CONN = 24'h3C_5A_81;
  localparam logic [3:0] CORE = 4'd6;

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

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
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
    .qm_credit      (16'd0),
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

  int failures = 0;

  function automatic void fail(string text);
    $display("%0.3f ns: %s", $realtime, text);
    failures++;
  endfunction

  // bus master, driving and sampling on the falling edge of hclk
  logic [31:0] read_data;
  logic        read_error;

  task automatic address_phase(bit write, logic [11:0] address);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
  endtask

  task automatic data_phase(bit write, logic [31:0] data, string what);
    int waits = 0;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= 1000) fail($sformatf("%s: no end of the data phase", what));
    read_data  = ahb_hrdata;
    read_error = ahb_hresp;
  endtask

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    address_phase(write, address);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    data_phase(write, data, $sformatf("0x%03h", address));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] want, string when);
    transfer(1'b0, address, 32'd0);
    if (read_error !== 1'b0 || read_data !== want) begin
      fail($sformatf("%s: 0x%03h reads %h (error %b), want %h", when, address, read_data,
                     read_error, want));
    end
  endtask

  task automatic wait_ready(string when);
    int polls = 0;
    read_data = '0;
    while (read_data[1:0] !== 2'b11 && polls < 200) begin
      transfer(1'b0, ADDR_STATUS, 32'd0);
      polls++;
    end
    if (read_data[1:0] !== 2'b11) fail($sformatf("%s: core side never ready", when));
  endtask

  // The reset is released at a falling edge of hclk, so the first rising edge
  // after the release is half a period later. The write's address phase is
  // sampled at rising edge sample_edge, then THRESH is read back.
  task automatic release_with_write(bit core, bit fabric, int sample_edge, logic [7:0] value, string when);
    @(negedge hclk);
    if (core) rst_n = 1'b1;
    if (fabric) hrst_n = 1'b1;
    repeat (sample_edge - 1) @(negedge hclk);
    if (ahb_hreadyout !== 1'b1) fail($sformatf("%s: hreadyout %b before the access", when, ahb_hreadyout));
    address_phase(1'b1, ADDR_THRESH);
    @(negedge hclk);
    data_phase(1'b1, {16'd0, 8'hFF, value}, when);
    if (read_error !== 1'b0) fail($sformatf("%s: write answered ERROR", when));
    expect_read(ADDR_THRESH, {16'd0, 8'hFF, value}, when);
  endtask

  // both resets held for at least their minimum length in both clocks
  task automatic hold_reset(bit core, bit fabric);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (fabric) hrst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
  endtask

  // one single-beat message, offered before ingress is ready
  localparam logic [31:0] CALL = 32'hC0DE_0001;
  logic [63:0] descriptor;
  int          descriptors = 0;
  int          last_beats = 0;

  // outputs are judged once the power-up reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (armed && qm_desc_valid === 1'b1) begin
      descriptor <= qm_desc_data;
      descriptors <= descriptors + 1;
      if (qm_desc_core !== CORE) fail($sformatf("descriptor for core %h", qm_desc_core));
    end
    if (armed && dma_rd_valid === 1'b1 && dma_rd_last === 1'b1) begin
      last_beats <= last_beats + 1;
      if (dma_rd_error !== 1'b0) fail("readout answered with the error beat");
      if (dma_rd_data[31:0] !== CALL) fail($sformatf("readout data %h", dma_rd_data[31:0]));
    end
  end

  task automatic offer_packet();
    @(negedge clk);
    ing_meta_valid = 1'b1;
    ing_meta_data = '0;
    ing_meta_data[23:0] = CONN;
    ing_meta_data[55:24] = CALL + 32'(descriptors);
    ing_meta_data[67:60] = 8'd31;
    ing_meta_data[80:69] = 12'd31;
    ing_pay_valid = 1'b1;
    ing_pay_data = {8{CALL}};
    ing_pay_last = 1'b1;
  endtask

  task automatic take_packet(string when);
    int cycles = 0;
    int earlier = descriptors;
    fork
      begin
        while (ing_meta_ready !== 1'b1 && cycles < 2000) begin
          @(negedge clk);
          cycles++;
        end
        @(negedge clk);
        ing_meta_valid = 1'b0;
      end
      begin
        while (ing_pay_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        ing_pay_valid = 1'b0;
        ing_pay_last = 1'b0;
      end
    join
    cycles = 0;
    while (descriptors == earlier && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    if (descriptors == earlier) fail($sformatf("%s: no descriptor for the first packet", when));
  endtask

  task automatic read_message(string when);
    int cycles = 0;
    int earlier = last_beats;
    @(negedge clk);
    dma_req_valid = 1'b1;
    dma_req_handle = descriptor[29:0];
    while (dma_req_ready !== 1'b1 && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    dma_req_valid = 1'b0;
    cycles = 0;
    while (last_beats == earlier && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    if (last_beats == earlier) fail($sformatf("%s: no readout for the first request", when));
  endtask

  task automatic enable(string when);
    wait_ready(when);
    transfer(1'b1, ADDR_STEER + 12'({CONN[7:0] ^ CONN[15:8] ^ CONN[23:16], 2'b00}), 32'(CORE));
    transfer(1'b1, ADDR_CTRL, 32'd1);
  endtask

  int    first_edge;
  string order;

  initial begin
    if (!$value$plusargs("edge=%d", first_edge)) first_edge = 1;
    if (!$value$plusargs("order=%s", order)) order = "together";

    // power-up from the simulator's start state
    hold_reset(1'b1, 1'b1);
    armed = 1'b1;
    if (order == "fabric_last") begin
      @(negedge clk);
      rst_n = 1'b1;
      repeat (20) @(posedge hclk);
      release_with_write(1'b0, 1'b1, first_edge, 8'h40 + 8'(first_edge), "power-up, hrst_n last");
    end else begin
      release_with_write(1'b1, 1'b1, first_edge, 8'h40 + 8'(first_edge), "power-up, both");
    end
    enable("power-up");

    // each reset again, with the write at each of the first three edges
    for (int number = 1; number <= 3; number++) begin
      hold_reset(1'b0, 1'b1);
      release_with_write(1'b0, 1'b1, number, 8'h50 + 8'(number), $sformatf("hrst_n, edge %0d", number));
      hold_reset(1'b1, 1'b1);
      release_with_write(1'b1, 1'b1, number, 8'h60 + 8'(number), $sformatf("both, edge %0d", number));
    end

    // the first packet and the first readout request taken after rst_n
    enable("core");
    hold_reset(1'b1, 1'b0);
    offer_packet();
    @(negedge clk);
    rst_n = 1'b1;
    take_packet("rst_n");
    read_message("rst_n");
    hold_reset(1'b1, 1'b1);
    offer_packet();
    @(negedge clk);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    enable("both");
    take_packet("both");
    read_message("both");

    $display("edge %0d, order %s: %0d descriptors, %0d readouts", first_edge, order, descriptors,
             last_beats);
    if (failures == 0) begin
      $display("RELEASE PASS");
    end else begin
      $display("RELEASE FAIL: %0d faults", failures);
      $error("a transfer after a reset was not performed");
    end
    $finish;
  end

  initial begin
    #40us;
    fail("time-out");
    $display("RELEASE FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
