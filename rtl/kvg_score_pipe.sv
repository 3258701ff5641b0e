// Score feedthrough
module kvg_score_pipe (
  input  logic         clk,
  input  logic [575:0] score_in,
  output logic [575:0] score_out
);

  logic [575:0] stage_1_q;
  logic [575:0] stage_2_q;
  logic [575:0] stage_3_q;

  always_ff @(posedge clk) begin
    stage_1_q <= score_in;
    stage_2_q <= stage_1_q;
    stage_3_q <= stage_2_q;
  end

  assign score_out = stage_3_q;

endmodule
