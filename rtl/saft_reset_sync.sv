// Reset synchronizer: asynchronous assertion, release on the second clock edge

module saft_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // Scan mode hands the raw reset to the flops so that the tester controls it
  assign rst_n = scan_mode ? arst_n : stage_last;

endmodule
