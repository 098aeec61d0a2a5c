module rrb_check_ahb (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  initial begin
    idle();
  end

  function automatic void idle();
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;
  endfunction

  // single transfers, driven and sampled on the falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    while (hready !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    while (hready !== 1'b1 && waits < 1000) begin
      @(negedge hclk);
      waits++;
    end
    rdata = hrdata;
    error = hresp;
    if (waits >= 1000) begin
      $display("%0.3f ns: bus: no response at 0x%03h", $realtime, address);
      failures++;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0) begin
      $display("%0.3f ns: bus: write 0x%03h answered %b", $realtime, address, error);
      failures++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    transfer(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      $display("%0.3f ns: bus: read 0x%03h answered %b", $realtime, address, error);
      failures++;
    end
  endtask

  // STATUS: core side ready and free list filled
  task automatic wait_ready();
    logic [31:0] status = '0;
    int polls = 0;
    while (status[1:0] !== 2'b11 && polls < 200) begin
      read(12'h00C, status);
      polls++;
    end
    if (status[1:0] !== 2'b11) begin
      $display("%0.3f ns: core side not ready, STATUS %h", $realtime, status);
      failures++;
    end
  endtask

endmodule
