module rrb_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [2:0]   wr_pair,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,

  input  logic         rd_valid,
  input  logic [2:0]   rd_pair,
  input  logic [7:0]   rd_row,
  output logic [255:0] rd_data
);

  // Bank port registers. The write and the read chosen in a cycle reach the
  // banks in the next one, so the write data crosses the strip from a flop.
  // Both move together, so the staging queue's choice against the read
  // still holds.
  logic         port_gclk;
  logic [7:0]   write_here_q;
  logic [7:0]   read_here_q;
  logic [7:0]   wr_row_q;
  logic [7:0]   rd_row_q;
  logic [255:0] wr_data_q;

  rrb_icg u_port_icg (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    wr_row_q  <= wr_row;
    wr_data_q <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_here_q <= '0;
      read_here_q  <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        write_here_q[p] <= wr_valid & (wr_pair == 3'(p));
        read_here_q[p]  <= rd_valid & (rd_pair == 3'(p));
      end
    end
    rd_row_q <= rd_row;
  end

  logic [7:0]   read_sel;
  logic [255:0] pair_data [8];

  // bank pairs, one port shared by read and write
  for (genvar p = 0; p < 8; p++) begin : g_pair
    logic         write_here;
    logic         read_here;
    logic [7:0]   row;
    logic [255:0] bank_data;

    assign write_here = write_here_q[p];
    assign read_here  = read_here_q[p];
    assign row        = write_here ? wr_row_q : rd_row_q;

    rrb_sram_buf u_low (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (write_here | read_here),
      .we      (write_here),
      .addr    (row),
      .wdata   (wr_data_q[127:0]),
      .rdata   (bank_data[127:0])
    );

    rrb_sram_buf u_high (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (write_here | read_here),
      .we      (write_here),
      .addr    (row),
      .wdata   (wr_data_q[255:128]),
      .rdata   (bank_data[255:128])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        read_sel[p] <= 1'b0;
      end else begin
        read_sel[p] <= read_here;
      end
    end

    assign pair_data[p] = bank_data & {256{read_sel[p]}};
  end

  // gather chains, pairs 0 and 7 at the ends of the strip
  logic [255:0] chain_west [4];
  logic [255:0] chain_east [4];

  assign chain_west[0] = pair_data[0];
  assign chain_east[0] = pair_data[7];

  for (genvar i = 1; i < 4; i++) begin : g_chain
    assign chain_west[i] = chain_west[i-1] | pair_data[i];
    assign chain_east[i] = chain_east[i-1] | pair_data[7-i];
  end

  assign rd_data = chain_west[3] | chain_east[3];

endmodule
