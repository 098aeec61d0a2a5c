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

  // scan controls the reset from the pin
  assign rst = scan_mode ? ~rst_n_in : ~stage2_n;

endmodule
