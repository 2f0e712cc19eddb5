// Two-flop synchronizer for one level signal

module saft_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= RESET_VALUE;
      stage_last <= RESET_VALUE;
    end else begin
      stage_first <= d;
      stage_last <= stage_first;
    end
  end

  assign q = stage_last;

endmodule
