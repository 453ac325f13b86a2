// Single-port 64x64 SRAM macro with byte enables, BIST tied off
module sram_64x64 (
  input         clk,
  input         chip_enable,
  input         write_enable,
  input  [5:0]  address,
  input  [63:0] write_data,
  input  [7:0]  byte_enable,
  output [63:0] read_data
);

  // byte enables to the bit mask
  wire [63:0] bit_mask;

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_mask
      assign bit_mask[8*byte_index +: 8] = {8{byte_enable[byte_index]}};
    end
  endgenerate

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (chip_enable),
    .A_WEN       (chip_enable & write_enable),
    .A_REN       (chip_enable & ~write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({6{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

endmodule
