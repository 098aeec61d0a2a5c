module rrb_handshake #(
  parameter int REQ_WIDTH  = 8,
  parameter int RESP_WIDTH = 8
) (
  input  logic                  src_clk,
  input  logic                  src_rst,
  input  logic                  src_peer_rst,
  input  logic                  src_valid,
  output logic                  src_ready,
  input  logic [REQ_WIDTH-1:0]  src_data,
  output logic                  src_done,
  output logic [RESP_WIDTH-1:0] src_resp,

  input  logic                  dst_clk,
  input  logic                  dst_rst,
  input  logic                  dst_peer_rst,
  output logic                  dst_valid,
  output logic [REQ_WIDTH-1:0]  dst_data,
  input  logic                  dst_done,
  input  logic [RESP_WIDTH-1:0] dst_resp
);

  logic                  src_clear;
  logic                  req;
  logic [REQ_WIDTH-1:0]  req_data;
  logic                  ack_synced;
  logic                  done;
  logic [RESP_WIDTH-1:0] resp_data;
  logic                  src_start;
  logic                  src_finish;

  logic                  dst_clear;
  logic                  req_synced;
  logic                  busy;
  logic                  ack;
  logic                  valid;
  logic [REQ_WIDTH-1:0]  cmd_data;
  logic [RESP_WIDTH-1:0] ack_data;
  logic                  dst_capture;
  logic                  dst_finish;

  // source side
  assign src_clear  = src_rst | src_peer_rst;
  assign src_ready  = ~src_clear & ~req & ~ack_synced;
  assign src_start  = src_valid & src_ready;
  assign src_finish = ~src_clear & req & ack_synced;

  rrb_sync2 u_ack_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (ack),
    .q   (ack_synced)
  );

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      req  <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= src_finish;
      if (src_start) begin
        req <= 1'b1;
      end else if (src_finish) begin
        req <= 1'b0;
      end
    end
  end

  // request data stays stable until the next request
  always_ff @(posedge src_clk) begin
    if (src_start) begin
      req_data <= src_data;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_finish) begin
      resp_data <= ack_data;
    end
  end

  assign src_done = done;
  assign src_resp = resp_data;

  // destination side
  assign dst_clear   = dst_rst | dst_peer_rst;
  assign dst_capture = ~dst_clear & req_synced & ~ack & ~busy;
  assign dst_finish  = ~dst_clear & busy & dst_done;

  rrb_sync2 u_req_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (req),
    .q   (req_synced)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      busy  <= 1'b0;
      ack   <= 1'b0;
      valid <= 1'b0;
    end else begin
      valid <= dst_capture;
      if (dst_capture) begin
        busy <= 1'b1;
      end else if (dst_finish) begin
        busy <= 1'b0;
      end
      if (dst_finish) begin
        ack <= 1'b1;
      end else if (!req_synced) begin
        ack <= 1'b0;
      end
    end
  end

  // response data stays stable until the next response
  always_ff @(posedge dst_clk) begin
    if (dst_capture) begin
      cmd_data <= req_data;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_finish) begin
      ack_data <= dst_resp;
    end
  end

  assign dst_valid = valid;
  assign dst_data  = cmd_data;

endmodule
