// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1_q;
  logic stage_2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1_q <= 1'b0;
      stage_2_q <= 1'b0;
    end else begin
      stage_1_q <= 1'b1;
      stage_2_q <= stage_1_q;
    end
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage_2_q;

endmodule
