// Pixel read-modify-write of one lane. A contribution is accepted at E0, its pixel is read at E1, the read data is
// registered at E2 (in the lane, at the bank pins), the sum at E3, and the write port takes the sum at E4. The three
// contributions ahead of it may still be in flight on the same pixel, so their sums are forwarded. The two and three
// ahead are resolved a cycle early into one pre-selected value, which leaves the one-cycle loop with the sum register,
// a 2:1 select, the add and the saturation.
module saft_pixel_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pick_valid,
  input  logic        pick_first,
  input  logic [9:0]  pick_address,
  input  logic [15:0] pick_sample,
  input  logic [7:0]  pick_weight,
  input  logic        drain_read,
  input  logic [9:0]  drain_address,
  output logic        bank_read_enable,
  output logic [9:0]  bank_read_address,
  input  logic [31:0] bank_data,
  output logic        bank_write_enable,
  output logic [9:0]  bank_write_address,
  output logic [31:0] bank_write_data,
  output logic        active,
  output logic        pending
);

  // E0: accept
  logic        accept_valid;
  logic        accept_read;
  logic        accept_first;
  logic [9:0]  accept_address;
  logic [15:0] accept_sample;
  logic [7:0]  accept_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_read <= 1'b0;
    end else begin
      accept_valid <= pick_valid;
      // A first contribution never uses its word, so only the drain can read for it.
      accept_read <= (pick_valid && !pick_first) || drain_read;
    end
  end

  // The drain only reads while no contribution is in flight.
  always_ff @(posedge clk) begin
    accept_first <= pick_first;
    accept_address <= drain_read ? drain_address : pick_address;
    accept_sample <= pick_sample;
    accept_weight <= pick_weight;
  end

  assign bank_read_enable = accept_read;
  assign bank_read_address = accept_address;

  // E1: read issued, product
  logic        read_valid;
  logic        read_first;
  logic [9:0]  read_address;
  logic [23:0] read_product;
  logic signed [23:0] product;

  assign product = $signed(accept_sample) * $signed({1'b0, accept_weight});

  logic        read_landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      read_valid <= accept_valid;
      read_landing <= accept_read;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= accept_first;
    read_address <= accept_address;
    read_product <= product;
  end

  // E2: forwarding resolved
  logic        data_valid;
  logic [9:0]  data_address;
  logic [23:0] data_product;
  logic        data_near;
  logic        data_forward;
  logic [31:0] data_forward_sum;
  logic        sum_valid;
  logic [9:0]  sum_address;
  logic [31:0] sum;
  logic        held_valid;
  logic [9:0]  held_address;
  logic [31:0] held_sum;
  logic        match_near;
  logic        match_second;
  logic        match_third;

  assign match_near = data_valid && read_address == data_address;
  assign match_second = sum_valid && read_address == sum_address;
  assign match_third = held_valid && read_address == held_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= read_valid;
  end

  // A first contribution adds to zero, so it takes neither the bank nor a forwarded sum. Its bank word was not read
  // and holds whatever the last read left.
  always_ff @(posedge clk) begin
    data_address <= read_address;
    data_product <= read_product;
    data_near <= match_near && !read_first;
    data_forward <= read_first || match_second || match_third;
    if (read_first)
      data_forward_sum <= '0;
    else if (match_second)
      data_forward_sum <= sum;
    else
      data_forward_sum <= held_sum;
  end

  // E3: sum loop
  logic [31:0] base;
  logic [31:0] ahead;
  logic [32:0] total;

  assign ahead = data_forward ? data_forward_sum : bank_data;
  assign base = data_near ? sum : ahead;
  assign total = {base[31], base} + {{9{data_product[23]}}, data_product};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= data_valid;
  end

  always_ff @(posedge clk) begin
    sum_address <= data_address;
    if (total[32] != total[31])
      sum <= {total[32], {31{total[31]}}};
    else
      sum <= total[31:0];
  end

  // E4: write, and keep the sum for the read that meets it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    held_address <= sum_address;
    held_sum <= sum;
  end

  assign bank_write_enable = sum_valid;
  assign bank_write_address = sum_address;
  assign bank_write_data = sum;

  assign active = accept_valid || read_valid || data_valid || sum_valid;

  // Lane clock enable. A drain read has no valid past E0, so read_landing keeps the clock for the edge that
  // registers its word, and held_valid keeps it until no stale held sum can be matched.
  assign pending = accept_valid || accept_read || read_valid || read_landing || data_valid || sum_valid
                   || held_valid;

endmodule
