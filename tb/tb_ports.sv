// ============================================================================
// tb_ports.sv   core-side ports of the design under test
// ============================================================================

`timescale 1ns/1ps

interface tb_ports (
  input logic clk_core,
  input logic HCLK
);

  longint      cycle;
  logic        armed;
  logic        rst_core_n;
  logic        HRESETn;

  logic [95:0] in_data;
  logic        in_valid;
  logic        in_sol;
  logic        in_sof;
  logic        in_ready;

  logic [23:0] panel_data [3];
  logic        panel_valid [3];
  logic        panel_de [3];
  logic        panel_hsync [3];
  logic        panel_vsync [3];
  logic [23:0] panel_freq_word [3];
  logic        panel_freq_update [3];

  logic        scan_enable;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_enable;
  logic        bist_done;
  logic        bist_fail;

endinterface
