module rrb_tb_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import rrb_tb_pkg::*;

  localparam int ALLOW_ERROR  = 1;
  localparam int EXPECT_ERROR = 2;

  ahb_item_t current;
  int        state = 0;
  bit        error_seen = 0;
  int        reset_edges = 0;
  bit        armed = 0;

  function automatic void drive(ahb_item_t item);
    hsel   <= 1'b1;
    haddr  <= item.addr;
    htrans <= 2'b10;
    hwrite <= item.write;
    hsize  <= 3'(item.size);
    hburst <= 3'd0;
    hprot  <= 4'b0011;
  endfunction

  function automatic void finish_transfer();
    string what;
    bit    error;
    error = (hresp === 1'b1);
    what = $sformatf("%s 0x%03h", current.write ? "write" : "read", current.addr);
    if (error && !error_seen) fail($sformatf("%s: ERROR response of one cycle", what));
    ahb_last_error = error;
    ahb_last_data = hrdata;
    if ((current.flags & EXPECT_ERROR) != 0) begin
      if (!error) fail($sformatf("%s: OKAY where ERROR is due", what));
    end else if (error) begin
      if ((current.flags & ALLOW_ERROR) == 0) fail($sformatf("%s: ERROR response", what));
    end else if (hresp !== 1'b0) begin
      fail($sformatf("%s: response is unknown", what));
    end else if (!current.write && (current.flags & 8) == 0) begin
      if ((hrdata & current.mask) !== (current.data & current.mask)) begin
        fail($sformatf("%s: got %08h, want %08h (mask %08h)", what, hrdata, current.data,
                       current.mask));
      end
    end
    ahb_done++;
  endfunction

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      // the slave answers ready and OKAY while the fabric is in reset
      reset_edges++;
      if (started && reset_edges >= 2 && (hready !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("fabric in reset: hreadyout %b, hresp %b", hready, hresp));
      end
      fabric_edges = 0;
      if (state != 0) ahb_done++;
      state = 0;
      // an access timed for the first edge after the release is driven in reset
      if (ahb_queue.size() != 0 && ahb_queue[0].at_edge == 1) begin
        drive(ahb_queue[0]);
        armed = 1;
      end else begin
        hsel   <= 1'b0;
        haddr  <= '0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
        hsize  <= 3'd2;
        hburst <= 3'd0;
        hprot  <= 4'b0011;
        hwdata <= '0;
        armed = 0;
      end
    end else begin
      reset_edges = 0;
      if (fabric_edges < 1000000) fabric_edges++;
      if (armed) begin
        current = ahb_queue.pop_front();
        state = 1;
        armed = 0;
      end
      case (state)
        1: begin
          if (hready === 1'b1) begin
            hsel   <= 1'b0;
            htrans <= 2'b00;
            hwdata <= current.write ? current.data : 32'h0;
            error_seen = 0;
            state = 2;
          end
        end
        2: begin
          if (hready === 1'b1) begin
            finish_transfer();
            state = 0;
          end else if (hresp === 1'b1) begin
            error_seen = 1;
          end
        end
        default: ;
      endcase

      // a timed access has its address phase sampled at its edge after the release
      if (state == 0 && ahb_queue.size() != 0
          && (ahb_queue[0].at_edge == 0 || fabric_edges >= ahb_queue[0].at_edge - 1)) begin
        current = ahb_queue.pop_front();
        if (current.at_edge != 0 && fabric_edges != current.at_edge - 1) begin
          fail($sformatf("access to 0x%03h missed edge %0d after the fabric reset", current.addr,
                         current.at_edge));
        end
        drive(current);
        state = 1;
      end
    end
  end

endmodule
