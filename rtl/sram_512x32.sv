// ============================================================================
// sram_512x32.sv   512 by 32 single-port SRAM with BIST port
// ============================================================================

module sram_512x32 (
  input  logic        clk,

  // Functional port
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  // Full-word writes only, and the slow read timing (A_DLY high) that the
  // slow-corner clock-to-output figures assume
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
