module rrb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  // asynchronous assertion, release after two edges
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan controls the reset from the pin. The select is a kit cell so that
  // synthesis adds no consensus term, which would keep the pin on the
  // reset tree's timing paths in mission mode.
  logic scan_mode_n;
  logic rst_pin;
  logic rst_sync;

  assign scan_mode_n = ~scan_mode;
  assign rst_pin     = ~rst_n_in;
  assign rst_sync    = ~stage2_n;

  AO22x1_ASAP7_75t_L u_select (
    .A1 (scan_mode),
    .A2 (rst_pin),
    .B1 (scan_mode_n),
    .B2 (rst_sync),
    .Y  (rst)
  );

endmodule
