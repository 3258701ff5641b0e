// Three-stage synchronizer
module sync_3ff #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1_q;
  logic [WIDTH-1:0] stage_2_q;
  logic [WIDTH-1:0] stage_3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1_q <= RESET_VALUE;
      stage_2_q <= RESET_VALUE;
      stage_3_q <= RESET_VALUE;
    end else begin
      stage_1_q <= d;
      stage_2_q <= stage_1_q;
      stage_3_q <= stage_2_q;
    end
  end

  assign q = stage_3_q;

endmodule
