// Irkut-SPM symbology position monitor

module spm
  import spm_pkg::*;
(
  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // pixel tap
  input  logic [95:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  // command port
  input  logic [63:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  // result port
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched after placement; the ports stand here so the RTL and the layout agree.
  assign scan_out = '0;

endmodule
