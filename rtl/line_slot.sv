// ============================================================================
// line_slot.sv   one line slot: two macros, input and capture registers
// ============================================================================

module line_slot
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,

  // Granted access (RD1 and W3 registers load from these)
  input  logic                  read,
  input  logic                  write,
  input  logic [ADDR_BITS-1:0]  address,
  input  logic [WORD_BITS-1:0]  write_data,

  // Captured read data (RD2)
  output logic                  read_valid,
  output logic [WORD_BITS-1:0]  read_data,

  // Memory BIST
  input  logic                  bist_request,
  input  logic                  bist_active,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [ADDR_BITS-1:0]  bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic [1:0]            fail
);

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic                 access_q;
  logic                 write_q;
  logic                 read_q;
  logic [ADDR_BITS-1:0] address_q;
  logic [WORD_BITS-1:0] data_q;
  logic                 functional;

  // The macro allows no access in the cycle before A_BIST_EN changes.
  // bist_request rises a cycle ahead of bist_active, so functional accesses
  // stop one cycle earlier than the BIST port takes over.
  assign functional = ~(bist_request | bist_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      access_q <= (read | write) & functional;
      write_q  <= write & functional;
      read_q   <= read & functional;
    end
  end

  always_ff @(posedge clk) begin
    if (read | write) begin
      address_q <= address;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  // ==========================================================================
  // BIST input registers
  // ==========================================================================

  logic                 bist_enable_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic                 bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_men_q    <= 1'b0;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
    end else begin
      bist_enable_q <= bist_active;
      bist_men_q    <= bist_men;
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] dout_wide;
  logic [31:0] dout_narrow;

  sram_512x64 u_wide (
    .clk             (clk),
    .enable          (access_q),
    .write           (write_q),
    .read            (read_q),
    .address         (address_q),
    .write_data      (data_q[63:0]),
    .read_data       (dout_wide),
    .bist_enable     (bist_enable_q),
    .bist_access     (bist_men_q),
    .bist_write      (bist_wen_q),
    .bist_read       (bist_ren_q),
    .bist_address    (bist_addr_q),
    .bist_write_data ({64{bist_data_q}})
  );

  sram_512x32 u_narrow (
    .clk             (clk),
    .enable          (access_q),
    .write           (write_q),
    .read            (read_q),
    .address         (address_q),
    .write_data      (data_q[95:64]),
    .read_data       (dout_narrow),
    .bist_enable     (bist_enable_q),
    .bist_access     (bist_men_q),
    .bist_write      (bist_wen_q),
    .bist_read       (bist_ren_q),
    .bist_address    (bist_addr_q),
    .bist_write_data ({32{bist_data_q}})
  );

  // ==========================================================================
  // Capture registers (RD2)
  // ==========================================================================

  logic macro_read;
  logic bist_read;
  logic bist_capture;
  logic capture_clk;

  // The capture register is the only load on the macro outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read   <= 1'b0;
      bist_read    <= 1'b0;
      bist_capture <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      macro_read   <= read_q;
      bist_read    <= bist_enable_q & bist_men_q & bist_ren_q;
      bist_capture <= bist_read;
      read_valid   <= macro_read;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (macro_read | bist_read),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= {dout_narrow, dout_wide};
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic [2:0] expect_pipe;
  logic       wide_error;
  logic       narrow_error;

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[1:0], bist_expect};
  end

  assign wide_error   = |(read_data[63:0] ^ {64{expect_pipe[2]}});
  assign narrow_error = |(read_data[95:64] ^ {32{expect_pipe[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (bist_clear) begin
      fail <= '0;
    end else if (bist_capture) begin
      fail <= fail | {narrow_error, wide_error};
    end
  end

endmodule
