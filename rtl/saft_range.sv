// Exact range bin of one lane, floor(sqrt(D + r^2)), four cycles from the issue
module saft_range (
  input  logic        clk,
  input  logic [15:0] range_offset,
  input  logic [6:0]  row,
  output logic [7:0]  bin,
  output logic        bin_valid
);

  import saft_pkg::*;

  // Anything at or above this radicand lands past the last bin, so the root is taken on 15 bits only.
  localparam logic [16:0] RADICAND_LIMIT = 17'(BINS * BINS);

  // One digit of the root: the remainder takes the next two radicand bits and the trial root 4q + 1 is subtracted
  // when it fits. The remainder never exceeds twice the root, so ten bits hold it.
  function automatic logic [17:0] root_digit(input logic [9:0] remainder, input logic [7:0] root,
                                             input logic [1:0] pair);
    logic [11:0] widened;
    logic [11:0] trial;
    widened = {remainder, pair};
    trial = widened - {2'b00, root, 2'b01};
    if (trial[11])
      return {root[6:0], 1'b0, widened[9:0]};
    return {root[6:0], 1'b1, trial[9:0]};
  endfunction

  // Radicand
  logic [16:0] radicand;
  logic [14:0] radicand_q;
  logic        in_range_q;

  assign radicand = 17'(range_offset) + 17'(row * row);

  always_ff @(posedge clk) begin
    radicand_q <= radicand[14:0];
    in_range_q <= radicand < RADICAND_LIMIT;
  end

  // Digits 1 to 3
  logic [17:0] digit_1;
  logic [17:0] digit_2;
  logic [17:0] digit_3;
  logic [2:0]  root_a;
  logic [3:0]  remainder_a;
  logic [9:0]  rest_a;
  logic        in_range_a;

  assign digit_1 = root_digit(10'd0, 8'd0, {1'b0, radicand_q[14]});
  assign digit_2 = root_digit(digit_1[9:0], digit_1[17:10], radicand_q[13:12]);
  assign digit_3 = root_digit(digit_2[9:0], digit_2[17:10], radicand_q[11:10]);

  always_ff @(posedge clk) begin
    root_a <= digit_3[12:10];
    remainder_a <= digit_3[3:0];
    rest_a <= radicand_q[9:0];
    in_range_a <= in_range_q;
  end

  // Digits 4 to 6
  logic [17:0] digit_4;
  logic [17:0] digit_5;
  logic [17:0] digit_6;
  logic [5:0]  root_b;
  logic [6:0]  remainder_b;
  logic [3:0]  rest_b;
  logic        in_range_b;

  assign digit_4 = root_digit(10'(remainder_a), 8'(root_a), rest_a[9:8]);
  assign digit_5 = root_digit(digit_4[9:0], digit_4[17:10], rest_a[7:6]);
  assign digit_6 = root_digit(digit_5[9:0], digit_5[17:10], rest_a[5:4]);

  always_ff @(posedge clk) begin
    root_b <= digit_6[15:10];
    remainder_b <= digit_6[6:0];
    rest_b <= rest_a[3:0];
    in_range_b <= in_range_a;
  end

  // Digits 7 and 8
  logic [17:0] digit_7;
  logic [17:0] digit_8;

  assign digit_7 = root_digit(10'(remainder_b), 8'(root_b), rest_b[3:2]);
  assign digit_8 = root_digit(digit_7[9:0], digit_7[17:10], rest_b[1:0]);

  always_ff @(posedge clk) begin
    bin <= digit_8[17:10];
    bin_valid <= in_range_b;
  end

endmodule
