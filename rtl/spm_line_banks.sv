// Line banks

module spm_line_banks
  import spm_pkg::*;
(
  input  logic                         clk_core,

  // capture writes
  input  logic                         capture_write_valid,
  input  logic [3:0]                   capture_write_bank,
  input  logic [7:0]                   capture_write_address,
  input  logic [63:0]                  capture_write_data,

  // slice reads
  input  logic [BANKS-1:0]             read_request,
  input  logic [BANKS-1:0][7:0]        read_address,
  output logic [BANKS-1:0]             read_grant,
  output logic [BANKS-1:0][63:0]       read_data
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic       write_hit;
    logic       chip_enable;
    logic [7:0] address;

    // A capture write wins its bank, and the slice's read waits a cycle.
    assign write_hit = capture_write_valid && (capture_write_bank == 4'(bank));
    assign read_grant[bank] = read_request[bank] && !write_hit;
    assign chip_enable = write_hit || read_request[bank];
    assign address = write_hit ? capture_write_address : read_address[bank];

    spm_sram_256x64 sram (
      .clk          (clk_core),
      .chip_enable  (chip_enable),
      .write_enable (write_hit),
      .address      (address),
      .write_data   (capture_write_data),
      .read_data    (read_data[bank])
    );
  end

endmodule
