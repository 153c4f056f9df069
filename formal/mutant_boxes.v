// SRAM wrapper boxes for the mutant proofs

module spm_sram_256x64 (
  input         clk,
  input         chip_enable,
  input         write_enable,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);
endmodule

module spm_sram_256x128 (
  input          clk,
  input          chip_enable,
  input          write_enable,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
);
endmodule

module spm_sram_256x32 (
  input         clk,
  input         chip_enable,
  input         write_enable,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);
endmodule
