module rrb_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int STEER_ENTRIES = 16;
  localparam realtime CLK_HALF = 0.625;
  localparam realtime HCLK_HALF = 1.0;
  localparam realtime SHIFT_HALF = 5.0;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hrst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         ing_meta_ready;
  logic         ing_pay_ready;
  logic         dma_req_ready;
  logic         dma_rd_valid;
  logic [255:0] dma_rd_data;
  logic         dma_rd_last;
  logic [11:0]  dma_rd_offset;
  logic [5:0]   dma_rd_bytes;
  logic         dma_rd_error;
  logic         qm_desc_valid;
  logic [3:0]   qm_desc_core;
  logic [63:0]  qm_desc_data;

  rrb dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hrst_n         (hrst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing_meta_valid (1'b0),
    .ing_meta_ready (ing_meta_ready),
    .ing_meta_data  (128'd0),
    .ing_pay_valid  (1'b0),
    .ing_pay_ready  (ing_pay_ready),
    .ing_pay_data   (256'd0),
    .ing_pay_last   (1'b0),
    .dma_req_valid  (1'b0),
    .dma_req_ready  (dma_req_ready),
    .dma_req_ctx    (8'd0),
    .dma_req_gen    (2'd0),
    .dma_req_tail   (8'd0),
    .dma_req_len    (12'd0),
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

  rrb_scan_memories u_memories ();

  int failures = 0;

  function automatic void fail(string text);
    $display("%0.3f ns: %s", $realtime, text);
    failures++;
  endfunction

  // mission clocks, stopped low for the shift
  bit clocks_run = 1'b0;

  initial begin
    forever begin
      #(CLK_HALF);
      if (clocks_run) clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(HCLK_HALF);
      if (clocks_run) hclk = ~hclk;
    end
  end

  task automatic stop_clocks();
    while (clk !== 1'b0 || hclk !== 1'b0) #0.01;
    clocks_run = 1'b0;
    #(SHIFT_HALF);
  endtask

  // both resets for 38 clk and 24 hclk cycles, then wait for the core side
  task automatic mission_reset();
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    rst_n      = 1'b0;
    hrst_n     = 1'b0;
    clocks_run = 1'b1;
    #(24.0 * 2 * HCLK_HALF);
    rst_n  = 1'b1;
    hrst_n = 1'b1;
    u_bus.wait_ready();
  endtask

  // steering entries spread over the table
  function automatic logic [11:0] steer_address(int entry);
    return 12'h400 + 12'(((entry * 37 + 11) % 256) * 4);
  endfunction

  function automatic logic [3:0] steer_core(int entry);
    return 4'((entry * 7 + 3) % 16);
  endfunction

  task automatic check_steering(string when);
    logic [31:0] rdata;
    int wrong = 0;
    for (int entry = 0; entry < STEER_ENTRIES; entry++) begin
      u_bus.read(steer_address(entry), rdata);
      if (rdata[3:0] !== steer_core(entry)) begin
        fail($sformatf("steering 0x%03h %s: read %h, wrote %h", steer_address(entry), when,
                       rdata[3:0], steer_core(entry)));
        wrong++;
      end
    end
    $display("steering table %s: %0d of %0d entries read back", when, STEER_ENTRIES - wrong,
             STEER_ENTRIES);
  endtask

  // shift streams, one bit a cycle for each chain
  int max_length = 4096;
  int pattern_bits = 64;
  string load_file = "";
  bit stream_in [CHAINS][];
  logic stream_out [CHAINS][];
  logic [7:0] load_words [];

  function automatic bit pattern_bit(int chain, int position);
    logic [31:0] state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    for (int step = 0; step <= position; step++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    end
    return state[0];
  endfunction

  // one rising edge of both clocks, scan inputs set and outputs sampled before it
  task automatic shift_cycle(input logic [7:0] inputs, output logic [7:0] outputs);
    scan_in = inputs;
    #(SHIFT_HALF);
    outputs = scan_out;
    clk  = 1'b1;
    hclk = 1'b1;
    #(SHIFT_HALF);
    clk  = 1'b0;
    hclk = 1'b0;
  endtask

  task automatic shift_and_measure();
    int total = 2 * max_length + pattern_bits;
    logic [7:0] inputs;
    logic [7:0] outputs;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_in[chain] = new[total];
      stream_out[chain] = new[total];
      for (int cycle = 0; cycle < total; cycle++) begin
        stream_in[chain][cycle] = (cycle >= max_length && cycle < max_length + pattern_bits)
                                  ? pattern_bit(chain, cycle - max_length) : 1'b0;
      end
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) inputs[chain] = stream_in[chain][cycle];
      shift_cycle(inputs, outputs);
      for (int chain = 0; chain < CHAINS; chain++) stream_out[chain][cycle] = outputs[chain];
    end

    // The output sampled before edge t holds the input of edge t - length,
    // inverted or not along the whole chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = 0;
      bit inverted = 0;
      for (int length = 1; length <= max_length && found == 0; length++) begin
        logic polarity = stream_out[chain][max_length + length] ^ stream_in[chain][max_length];
        bit match = (polarity === 1'b0 || polarity === 1'b1);
        for (int cycle = max_length; cycle < total - length && match; cycle++) begin
          if (stream_out[chain][cycle + length] !== (stream_in[chain][cycle] ^ polarity)) match = 0;
        end
        if (match) begin
          found = length;
          inverted = polarity;
        end
      end
      if (found == 0) begin
        fail($sformatf("chain %0d: pattern not found within %0d flops", chain, max_length));
        $display("chain %0d: broken", chain);
      end else begin
        $display("chain %0d: length %0d, %s", chain, found, inverted ? "inverted" : "equal");
      end
    end
  endtask

  // leave every scan flop at 0, so that the first capture writes no memory
  task automatic shift_load();
    logic [7:0] outputs;
    load_words = new[max_length];
    foreach (load_words[cycle]) load_words[cycle] = '0;
    if (load_file != "") $readmemb(load_file, load_words);
    for (int cycle = 0; cycle < max_length; cycle++) shift_cycle(load_words[cycle], outputs);
  endtask

  initial begin
    int changed;
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("load=%s", load_file));

    // mission mode: write the steering entries and read them back
    mission_reset();
    for (int entry = 0; entry < STEER_ENTRIES; entry++) begin
      u_bus.write(steer_address(entry), 32'(steer_core(entry)));
    end
    check_steering("before the shift");
    repeat (4) @(negedge clk);
    u_memories.snapshot();

    // shift: both clocks at 10 ns
    stop_clocks();
    scan_mode = 1'b1;
    #(SHIFT_HALF);
    scan_en = 1'b1;
    #(SHIFT_HALF);
    shift_and_measure();
    shift_load();

    changed = u_memories.compare();
    $display("memories compared: %0d, words changed: %0d", u_memories.COUNT, changed);
    if (changed != 0) fail("the shift changed memory contents");

    // back to mission mode through both resets
    rst_n  = 1'b0;
    hrst_n = 1'b0;
    #(SHIFT_HALF);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #(SHIFT_HALF);
    mission_reset();
    check_steering("after the shift");

    failures += u_bus.failures;
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d faults", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
