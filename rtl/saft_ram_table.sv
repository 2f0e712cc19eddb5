// Warp-table memory: single-port 512x32 macro

module saft_ram_table (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic memory_enable;
  logic read_enable;
  logic write_enable;

  assign memory_enable = ~scan_mode;
  assign read_enable = enable & ~write;
  assign write_enable = enable & write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
